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
  lassign [eco_begin] held before

  # Put delay buffers before the drivers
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
    }
    lappend kept [get_nets [[$input getNet] getName]]
    set_dont_touch $kept
  }
  eco_end clock $held $before
}
