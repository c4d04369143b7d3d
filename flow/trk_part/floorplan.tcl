# Partition floorplan

# Sum the synthesized cell and macro areas
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the utilization once placed
# The growth factor stands for the buffers that placement adds to the netlist. The height is
# fixed, and the width takes the area.
set core_area [expr {($macro_area + $cell_area * $part_place_growth) / $part_utilization}]
set core_height [expr {$row_height * $part_core_rows}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
lassign $part_core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Partition: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# Lay out rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_kit_tracks

# Limit the routing layers
set_routing_layers -signal $part_signal_layers -clock $part_signal_layers
