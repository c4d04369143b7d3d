# Organdy-TRK power intent
upf_version 2.1
set_design_top organdy_trk

# Supply ports and nets
create_supply_port VDD
create_supply_port VDD_TRK
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_TRK
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_TRK -ports VDD_TRK
connect_supply_net VSS -ports VSS

# Supply sets
create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_TRK -function {power VDD_TRK} -function {ground VSS}

# Always-on top and switched partitions
create_power_domain PD_TOP -include_scope -supply {primary SS_AON}
create_power_domain PD_TRK -elements {u_part0 u_part1 u_part2 u_part3} -supply {primary SS_TRK}

# Power states
add_power_state SS_AON -state ON {-supply_expr {power == FULL_ON && ground == FULL_ON}}
add_power_state SS_TRK -state ON {-supply_expr {power == FULL_ON && ground == FULL_ON}}
add_power_state SS_TRK -state OFF {-supply_expr {power == OFF && ground == FULL_ON}}

# VDD_TRK is switched by an off-chip load switch, so the design holds no
# power switch. trk_pwr_req asks for the rail and trk_pwr_good reports it.

# Describe the clamps already in the RTL
# Every partition output passes a trk_clamp (sg13g2_and2_1) in the top,
# which holds it at 0 while u_pwrseq drives clamp_open low.
set_isolation iso_trk_outputs \
  -domain PD_TRK \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_supply_set SS_AON \
  -isolation_signal u_pwrseq/clamp_open \
  -isolation_sense low \
  -location parent

# Keep the inputs of the partitions on the always-on side
# Partition inputs are driven from always-on registers in the top, and a
# switched-off partition draws no current through them, so no input clamp
# is needed.
