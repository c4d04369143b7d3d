# Top clock balance ECO on the routed layout
#
# The tree stage balances the trunk's branches and leaf regions on global routes, whose estimate
# of the long runs differs from extraction by up to about 0.12 ns either way: the large gates'
# feeder comes out faster and some of the spine's region runs slower. Here the routed layout is
# extracted, and every leaf region of clk whose registers' mean ends earlier than the aim by more
# than the window gets delay buffers before its driver, placed beside it with every other cell
# held where it is; only the nets that they split are routed again. The aim is the partitions'
# registers, the latest of the four: their pins' arrival plus their views' insertion delay.
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/clock.spef
read_spef $out/clock.spef

set part_figure [branch_arrival partitions [concat $south_pins $north_pins] $part_slow_lib]
set eco_branches [dict create]
foreach net [concat $gated_nets $root_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] ne "FIRM"} {
      dict set eco_branches [$net getName] [list [leaf_register_pins $net] [$iterm getInst]]
    }
  }
}
set wanted [dict create]
set early 0
set late 0
dict for {name branch} $eco_branches {
  lassign $branch pins driver
  set figure [branch_arrival registers $pins $part_slow_lib]
  if {$part_figure - $figure > $top_trunk_window} {
    dict set wanted $name [expr {int(($part_figure - $figure) / $top_trunk_pad_step + 0.5)}]
    incr early
  } elseif {$figure - $part_figure > $top_trunk_window} {
    incr late
  }
}
puts [format "clock ECO: aim %.3f ns; of %d leaf regions %d end earlier and %d later than it by over %.2f ns" \
  $part_figure [dict size $eco_branches] $early $late $top_trunk_window]

if {[dict size $wanted] > 0} {
  # Hold every placed cell, and free the fillers' sites
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }

  # Put the delay buffers before the drivers, then place them and free the held cells
  global_route -start_incremental
  set pads 0
  dict for {name count} $wanted {
    set driver [lindex [dict get $eco_branches $name] 1]
    set input [clock_input $driver]
    lassign [$driver getLocation] x y
    # The trunk is held against repair; it is freed for the edit and held again after it
    set kept [list [get_cells [$driver getName]] [get_nets [[$input getNet] getName]]]
    unset_dont_touch $kept
    for {set i 0} {$i < $count} {incr i} {
      set pad [insert_buffer -buffer_cell $top_trunk_pad_cell \
        -load_pins [list [$driver getName]/[[$input getMTerm] getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clk_pad_eco -net_name clk_pad_eco]
      lappend kept [get_cells [get_property $pad name]]
      incr pads
    }
    lappend kept [get_nets [[$input getNet] getName]]
    set_dont_touch $kept
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Route again every net that meets a new cell
  set rerouted 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  global_route -end_incremental -congestion_report_file $out/congestion_clock.rpt
  puts "clock ECO: $pads delay buffers added, $rerouted nets routed again"
  filler_placement $filler_cells
  global_connect
  check_placement
  detailed_route -output_drc $out/clock_drc.rpt -verbose 1
  if {[check_antennas -report_file $out/antenna_clock.rpt] > 0} {
    repair_antennas $diode_cell -ratio_margin 10
    detailed_route -output_drc $out/clock_drc.rpt -verbose 1
  }
}
