# Top pin positions

# Ports whose names match, in bit order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Place pins one step apart along an edge, taking the layers in turn
# Each location is the centre of a pin 0.8 um deep that touches the edge.
proc place_pin_run {pins edge start step layers} {
  set die [[ord::get_db_block] getDieArea]
  set die_ux [ord::dbu_to_microns [$die xMax]]
  set die_uy [ord::dbu_to_microns [$die yMax]]
  set index 0
  foreach pin $pins {
    set position [expr {$start + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list 0.4 $position]; set size {0.8 0.2} }
      east  { set location [list [expr {$die_ux - 0.4}] $position]; set size {0.8 0.2} }
      south { set location [list $position 0.4]; set size {0.2 0.8} }
      north { set location [list $position [expr {$die_uy - 0.4}]]; set size {0.2 0.8} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Find the start of a run of pins centred on the spine, on the vertical tracks
# The spine lies between the partition columns, so its centre is the middle of the two inner
# partition edges.
proc spine_run_start {count step} {
  set west [[lindex $::partitions 0] getBBox]
  set east [[lindex $::partitions 1] getBBox]
  set centre [expr {([ord::dbu_to_microns [$west xMax]] + [ord::dbu_to_microns [$east xMin]]) / 2.0}]
  set start [expr {$centre - ($count - 1) * $step / 2.0}]
  set track [expr {round($start / $::site_width) * $::site_width}]
  if {abs($track - $start) > 0.001} {
    error [format "a run of %d pins centred on the spine at x = %.3f um starts off the tracks, at %.3f um" \
      $count $centre $start]
  }
  return $track
}

# Place the transmit bus in the channel mouths, bit for bit at the same height
# A tile's tx_out meets its east neighbour's tx_in, so both edges share these heights. Change
# them only together, and for every tile.
set tx_bottom [dict get $outline tx_bottom]
set tx_step 0.42
place_pin_run [ports_matching {tx_in_data* tx_in_valid}] west $tx_bottom $tx_step {Metal3 Metal5}
place_pin_run [ports_matching {tx_out_data* tx_out_valid}] east $tx_bottom $tx_step {Metal3 Metal5}

# Place the estimate stream above the transmit bus on the east edge
place_pin_run [ports_matching {est_*}] east [dict get $outline est_bottom] 0.42 {Metal3 Metal5}

# Place APB, its clock and reset, and the load switch below it
place_pin_run [concat [ports_matching {apb_*}] pclk presetn trk_pwr_req trk_pwr_good] east \
  [dict get $outline apb_bottom] 0.42 {Metal3 Metal5}

# Place the weights on the north edge over the spine
set pin_step [dict get $outline pin_step]
set north_pins [ports_matching {wgt_*}]
place_pin_run $north_pins north [spine_run_start [llength $north_pins] $pin_step] $pin_step {Metal2 Metal4}

# Place samples, clock, reset and scan on the south edge at the spine's end
set south_pins [concat [ports_matching {scan_in*}] scan_en test_mode [ports_matching {smp_data*}] \
  smp_valid clk rst_n [ports_matching {scan_out*}]]
place_pin_run $south_pins south [spine_run_start [llength $south_pins] $pin_step] $pin_step {Metal2 Metal4}
