# Top power grid

# Join the cells to VDD and the partitions to VDD_TRK
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_TRK -inst_pattern {.*} -pin_pattern {^VDD_TRK$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_TRK

# Build one mesh of each supply in the top's own TopMetal1 and TopMetal2
# The TopMetal2 straps are wide and dense, since the layer carries no signal and every partition
# draws its current from them through its TopMetal1 pins. TopMetal2 is the kit's last layer, so
# the chip can reach the block's supplies only at its edges: each horizontal TopMetal2 strap runs
# to the east and west edges and is a pin there, for the chip's straps to abut.
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 48.0 -spacing 12.0 -offset 10.0 \
  -nets {VDD VSS VDD_TRK}
add_pdn_stripe -grid top -layer TopMetal2 -width 8.0 -pitch 39.0 -spacing 5.0 -offset 6.0 \
  -nets {VDD_TRK VSS VDD} -extend_to_boundary
# Keep each rail's via stack two cuts wide
# A stack as wide as the strap closes Metal2 to Metal5 for ten tracks under every VDD and VSS
# strap, which overflowed global routing in the logic at the spine's centre. Two cuts carry a
# row's current with a drop of microvolts.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins from TopMetal2
define_pdn_grid -name partitions -macro -cells trk_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
