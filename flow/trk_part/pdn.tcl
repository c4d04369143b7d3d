# Partition power grid

# Join the cells and SRAMs to the switched rail
# Inside the partition the rail already bears the top's name, VDD_TRK, so that no rule at the
# top can take its pins for the always-on VDD.
add_global_connection -net VDD_TRK -pin_pattern {^VDD$} -power
add_global_connection -net VDD_TRK -pin_pattern {^VDD!$}
add_global_connection -net VDD_TRK -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD_TRK -ground VSS

# Build the cell grid of Metal1 rails and TopMetal1 straps, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The straps reach the partition's edge, so that the top's TopMetal2 straps meet them whole.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -spacing 21.0 -offset 10.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
