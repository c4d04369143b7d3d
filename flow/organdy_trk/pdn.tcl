# Top power grid

# Join the cells to VDD and the partitions to VDD_TRK
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_TRK -inst_pattern {.*} -pin_pattern {^VDD_TRK$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_TRK

# Build one mesh of each supply in the top's own TopMetal1 and TopMetal2
# The TopMetal2 straps are wide, since the layer carries no signal and every partition draws its
# current from them through its TopMetal1 pins. TopMetal2 is the kit's last layer, so
# the chip can reach the block's supplies only at its edges: each horizontal TopMetal2 strap runs
# to the east and west edges and is a pin there, for the chip's straps to abut.
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 48.0 -spacing 12.0 -offset 10.0 \
  -nets {VDD VSS VDD_TRK}
# Centre each group of TopMetal2 straps on the partitions' lanes
# A lane lies at the same offset from the bottom of an upright partition and from the top of a
# mirrored one, so every partition must put its lanes at the same height modulo the pitch.
proc part_lane_centre {partition} {
  set box [$partition getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  if {[$partition getOrient] in {MX R180}} {
    set centre [expr {$top - $::part_tm2_lane_offset}]
  } else {
    set centre [expr {$bottom + $::part_tm2_lane_offset}]
  }
  expr {fmod($centre, $::tm2_pitch)}
}
set group_centre [part_lane_centre [lindex $partitions 0]]
foreach partition $partitions {
  if {abs([part_lane_centre $partition] - $group_centre) > 0.01} {
    error "the TopMetal2 lanes of [$partition getName] lie at [part_lane_centre $partition] um modulo\
      $tm2_pitch, not at $group_centre um as in [[lindex $partitions 0] getName]"
  }
}
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set tm2_offset [expr {fmod($group_centre - $tm2_width - $tm2_spacing - $core_bottom + 2 * $tm2_pitch, $tm2_pitch)}]
puts [format "TopMetal2 groups centred at %.2f um modulo %.1f um, first strap %.2f um above the core" \
  $group_centre $tm2_pitch $tm2_offset]
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -spacing $tm2_spacing \
  -offset $tm2_offset -nets {VDD_TRK VSS VDD} -extend_to_boundary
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
