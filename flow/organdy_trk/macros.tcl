# Top partitions

# Find the partitions, u_part0 to u_part3 in order of name
set block [ord::get_db_block]
set partition_by_name {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trk_part"} {
    dict set partition_by_name [$inst getName] $inst
  }
}
set partitions {}
foreach name [lsort -dictionary [dict keys $partition_by_name]] {
  lappend partitions [dict get $partition_by_name $name]
}
if {[llength $partitions] != 4} {
  error "expected four trk_part instances, found [llength $partitions]"
}

# Put one partition in each corner, ports facing the spine
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set part_master [[lindex $partitions 0] getMaster]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set corners [list \
  [list $core_lx [expr {$core_uy - $part_height}] R0] \
  [list [expr {$core_ux - $part_width}] [expr {$core_uy - $part_height}] MY] \
  [list $core_lx $core_ly MX] \
  [list [expr {$core_ux - $part_width}] $core_ly R180]]
foreach partition $partitions corner $corners {
  lassign $corner x y orientation
  place_macro -macro_name [$partition getName] -location [list $x $y] -orientation $orientation -exact
}

# Keep cells clear of the partitions
cut_rows -halo_width_x $top_part_halo -halo_width_y $top_part_halo

# Report the partitions and the channel between their rows
foreach partition $partitions {
  set box [$partition getBBox]
  puts [format "%s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$partition getName] [$partition getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set channel [expr {$core_uy - $core_ly - 2 * $part_height}]
set spine [expr {$core_ux - $core_lx - 2 * $part_width}]
puts [format "Channel %.2f um high, spine %.2f um wide" $channel $spine]
if {abs($spine - [dict get $outline spine]) > 0.005} {
  error [format "spine of %.2f um, the outline's is %.2f um: the die or the partitions' abstract changed" \
    $spine [dict get $outline spine]]
}
if {$channel < $top_channel_min} {
  error [format "channel of %.2f um is under %.2f um" $channel $top_channel_min]
}
