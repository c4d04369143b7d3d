# Top clock balance ECO

# Extract the routed top
# The global routes misjudged some long runs of the trunk by up to 0.12 ns either way, so the leaf
# regions are balanced once more on the extracted routes.
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/clock.spef
read_spef $out/clock.spef

# Find the leaf regions that end early
# The partitions' registers, their pins' arrival plus their views' insertion delay, set the aim.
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

  # Put delay buffers before the drivers
  global_route -start_incremental
  set pads 0
  dict for {name count} $wanted {
    set driver [lindex [dict get $eco_branches $name] 1]
    set input [clock_input $driver]
    lassign [$driver getLocation] x y
    # Free the held trunk for the edit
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
