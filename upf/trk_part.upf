# trk_part power intent
upf_version 2.1
set_design_top trk_part

# Supply ports and nets
create_supply_port VDD_TRK -direction in
create_supply_port VSS -direction in
create_supply_net VDD_TRK
create_supply_net VSS
connect_supply_net VDD_TRK -ports VDD_TRK
connect_supply_net VSS -ports VSS

# One switched domain
create_supply_set ss_trk -function {power VDD_TRK} -function {ground VSS}
create_power_domain PD_TRK -include_scope -supply {primary ss_trk}

# Supply states
add_port_state VDD_TRK -state {on 1.2} -state {off off}
add_port_state VSS -state {on 0.0}
add_power_state ss_trk -state ON {-supply_expr {power == FULL_ON && ground == FULL_ON}}
add_power_state ss_trk -state OFF {-supply_expr {power == OFF && ground == FULL_ON}}

# No retention
# The partition's outputs are clamped in the top, and it restarts from reset after every power-up.
set_retention ret_trk -domain PD_TRK -no_retention
