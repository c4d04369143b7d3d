# Partition macros

# Find the two SRAMs
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_uy [ord::dbu_to_microns [$core yMax]]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x64_c2_bm_bist { set buffer_sram $inst }
    RM_IHPSG13_1P_256x32_c2_bm_bist { set history_sram $inst }
  }
}

# Put the sample buffer on the north edge, pins facing south
# The SRAMs' pins lie off the track grid whatever the offset, so they stay flush with the core.
# Its bottom edge sits on a row boundary, so that the rows below it are whole.
set buffer_height [ord::dbu_to_microns [[$buffer_sram getMaster] getHeight]]
set buffer_y [expr {$core_ly + $row_height * floor(($core_uy - $core_ly - $buffer_height) / $row_height)}]
place_macro -macro_name [$buffer_sram getName] -location [list $core_lx $buffer_y] -orientation R0 -exact

# Put the history SRAM on the south edge, flipped so that its pins face north
place_macro -macro_name [$history_sram getName] -location [list $core_lx $core_ly] -orientation MX -exact

# Keep cells clear of the SRAMs
# The wider margin in y is the pin side, where some 350 SRAM pins fan out into the logic.
cut_rows -halo_width_x [lindex $part_sram_halo 0] -halo_width_y [lindex $part_sram_halo 1]
foreach sram [list $buffer_sram $history_sram] {
  set box [$sram getBBox]
  puts [format "%s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$sram getName] [$sram getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
