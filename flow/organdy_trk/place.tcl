# Top placement

# Load the routing estimate that the placer shares with global routing
foreach {layer adjustment} $top_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Find the clamps, the AND cells that partition outputs drive
set clamps {}
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_and2_1" && [$load isInputSignal]} {
        lappend clamps [list $inst $iterm $partition]
      }
    }
  }
}
puts "Found [llength $clamps] clamps"

# Fix each clamp beside its partition pin, packed row by row away from the partition
# Each clamp goes into the row of its pin, and clamps that share a row line up away from the
# partition, so that no net between a partition and its clamp needs more than a short stub.
set core [$block getCoreArea]
set site_dbu [ord::microns_to_dbu $site_width]
set halo_dbu [ord::microns_to_dbu $top_part_halo]
set rows_by_y {}
foreach row [$block getRows] {
  dict lappend rows_by_y [lindex [$row getOrigin] 1] $row
}
set row_ys [lsort -integer [dict keys $rows_by_y]]
set row_dbu [ord::microns_to_dbu $row_height]
set next_free {}
foreach clamp [lsort -integer -index 3 [lmap clamp $clamps {
  lassign $clamp inst iterm partition
  set pin [$iterm getBBox]
  list $inst $iterm $partition [expr {([$pin yMin] + [$pin yMax]) / 2}]
}]] {
  lassign $clamp inst iterm partition pin_y
  set box [$partition getBBox]
  set faces_east [expr {[$partition getOrient] in {R0 MX}}]
  set width [[$inst getMaster] getWidth]
  set row_y [lindex $row_ys [expr {min(max(0, ($pin_y - [$core yMin]) / $row_dbu), [llength $row_ys] - 1)}]]
  set key [list [$partition getName] $row_y]
  if {![dict exists $next_free $key]} {
    if {$faces_east} {
      set start [expr {[$box xMax] + $halo_dbu}]
      set start [expr {[$core xMin] + $site_dbu * (($start - [$core xMin] + $site_dbu - 1) / $site_dbu)}]
    } else {
      set start [expr {[$box xMin] - $halo_dbu}]
      set start [expr {[$core xMin] + $site_dbu * (($start - [$core xMin]) / $site_dbu)}]
    }
    dict set next_free $key $start
  }
  set x [dict get $next_free $key]
  if {$faces_east} {
    dict set next_free $key [expr {$x + $width}]
  } else {
    set x [expr {$x - $width}]
    dict set next_free $key $x
  }
  set row [lindex [dict get $rows_by_y $row_y] 0]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
}

# Keep the nets between partitions and clamps as they are
# A buffer on such a net would sit in the always-on domain with a floating input while
# VDD_TRK is off. The clamp cells themselves stay free, since repair can buffer no net that a
# don't-touch cell drives, and the clamps' enable and output nets need buffers.
foreach clamp $clamps {
  lassign $clamp inst iterm
  set_dont_touch [get_nets [[$iterm getNet] getName]]
}

# Keep the channel's arms free of logic but for the port buffers at their mouths
# Logic left free gathers in the arms near the east ports, far from the always-on taps at the
# spine's ends, where it gave the block's worst supply drop.
set arm_ly [ord::dbu_to_microns [[[lindex $partitions 2] getBBox] yMax]]
set arm_uy [ord::dbu_to_microns [[[lindex $partitions 0] getBBox] yMin]]
set spine_lx [ord::dbu_to_microns [[[lindex $partitions 0] getBBox] xMax]]
set spine_ux [ord::dbu_to_microns [[[lindex $partitions 1] getBBox] xMin]]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
create_blockage -region [list [expr {$core_lx + $top_channel_mouth}] $arm_ly $spine_lx $arm_uy]

# Keep logic out of the channel's east end in the spine
# The transmit, estimate and APB buses turn off their pin heights there. With logic in the way,
# their band ran out of horizontal tracks by one to three on a few gcell edges within 210 um of
# the partitions' edge.
# The band stops short of the clock trunk's run up the spine, at the clk pin's x: the trunk's hub,
# its roots and the taps of the gates stand within three trunk buffers east of the run, with
# their delay buffers beside them. In a narrow spine the band would otherwise reach the run.
set bus_entry 240.0
set trunk_clearance 60.0
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [ord::dbu_to_microns [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]]
set entry_lx [expr {max($spine_ux - $bus_entry, $trunk_x + $trunk_clearance)}]
puts [format "Bus entry kept free of logic from x = %.2f um, %.2f um into the spine" $entry_lx [expr {$spine_ux - $entry_lx}]]
create_blockage -region [list $entry_lx $arm_ly [expr {$core_ux - $top_channel_mouth}] $arm_uy]

# Place by timing
global_placement -timing_driven -routability_driven -density $top_place_density

# Stitch the scan chains by location
stitch_scan_chains $out/scan_chains.txt

# Buffer the ports and build the scan enable's tree, then repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
build_scan_enable_tree scan_en
keep_port_buffers
estimate_parasitics -placement
repair_design

# Add the spare cell groups at the outline's pitch
# The pitch is set by the outcome that the spare check holds the outline to (flow/outlines.tcl):
# a share of the logic cells in spares and a reach from every logic cell to a group.
source [file join $flow_dir .. spares.tcl]
place_spare_groups [dict get $outline spare_pitch] clk

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the utilization and slack
report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_tns
