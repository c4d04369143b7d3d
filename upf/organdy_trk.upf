# Organdy-TRK power intent
upf_version 2.1
set_design_top organdy_trk

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_TRK -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_TRK
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_TRK -ports VDD_TRK
connect_supply_net VSS -ports VSS

# Supply sets
create_supply_set ss_aon -function {power VDD} -function {ground VSS}
create_supply_set ss_trk -function {power VDD_TRK} -function {ground VSS}

# Always-on top and switched partitions
create_power_domain PD_TOP -include_scope -supply {primary ss_aon}
create_power_domain PD_TRK -elements {u_part0 u_part1 u_part2 u_part3} -supply {primary ss_trk}

# Load switch of VDD_TRK
# The switch is off-chip, between the board's VDD and the VDD_TRK pins, so the design holds no
# power switch. The sequencer asks for the rail with trk_pwr_req, and the switch reports it
# settled on trk_pwr_good.

# Supply states
add_port_state VDD -state {on 1.2}
add_port_state VDD_TRK -state {on 1.2} -state {off off}
add_port_state VSS -state {on 0.0}
add_power_state ss_aon -state ON {-supply_expr {power == FULL_ON && ground == FULL_ON}}
add_power_state ss_trk -state ON {-supply_expr {power == FULL_ON && ground == FULL_ON}}
add_power_state ss_trk -state OFF {-supply_expr {power == OFF && ground == FULL_ON}}

# Clamps on the partition outputs
# The clamps are already in the RTL: one trk_clamp (sg13g2_and2_1) in the top on every partition
# output, scan outputs included, closed while the sequencer holds clamp_open low. Partition inputs
# come from always-on logic and need none.
set_isolation iso_trk -domain PD_TRK \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_supply_set ss_aon \
  -isolation_signal u_pwrseq/clamp_open \
  -isolation_sense low \
  -location parent
use_interface_cell clamp -domain PD_TRK -strategy iso_trk -lib_cells sg13g2_and2_1

# No retention
# The sequencer resets the partitions after every power-up.
set_retention ret_trk -domain PD_TRK -no_retention
