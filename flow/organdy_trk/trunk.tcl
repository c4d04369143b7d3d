# Top clock trunk

# Trunk settings
# They stand apart from the shared settings, which the partition's layout also reads.
set top_trunk_cell sg13g2_buf_16
set top_trunk_pitch 1000.0
set top_clock_layers Metal5-TopMetal1
set top_trunk_pad_cell sg13g2_buf_4
set top_trunk_pad_step 0.13
set top_trunk_pad_rounds 8
set top_trunk_window 0.1
# Two levels of leaves serve 64 sinks at the fanout limit of 8.
set top_trunk_region_sinks 64
set top_trunk_region_span 250.0
set top_trunk_reach 300.0
set top_leaf_cell sg13g2_buf_8
set top_region_cell sg13g2_buf_8

# Find a box's centre
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the spine and the channel from the partitions' outlines
proc trunk_regions {block partitions} {
  set die [$block getDieArea]
  set die_cx [expr {([$die xMin] + [$die xMax]) / 2}]
  set die_cy [expr {([$die yMin] + [$die yMax]) / 2}]
  set spine_lx [$die xMin]
  set spine_ux [$die xMax]
  set channel_ly [$die yMin]
  set channel_uy [$die yMax]
  foreach partition $partitions {
    set box [$partition getBBox]
    lassign [box_centre $box] cx cy
    if {$cx < $die_cx} {
      set spine_lx [expr {max($spine_lx, [$box xMax])}]
    } else {
      set spine_ux [expr {min($spine_ux, [$box xMin])}]
    }
    if {$cy < $die_cy} {
      set channel_ly [expr {max($channel_ly, [$box yMax])}]
    } else {
      set channel_uy [expr {min($channel_uy, [$box yMin])}]
    }
  }
  dict create spine_lx $spine_lx spine_ux $spine_ux channel_ly $channel_ly channel_uy $channel_uy
}

# Tell a clock sink's group
proc trunk_sink_group {iterm regions} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "trk_part"} {
    return partition
  }
  lassign [box_centre [$inst getBBox]] x y
  if {$x < [dict get $regions spine_lx]} {
    return west
  }
  if {$x > [dict get $regions spine_ux]} {
    return east
  }
  return spine
}

# Place a trunk buffer on the nearest site
# Inside a placement blockage it is held, with the blockage opened under it alone. Its name ends
# in _buf, since nets take the plain names and a netlist cannot give both the same name.
proc trunk_buffer {block master name x y} {
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set best $row
    break
  }
  if {$best eq ""} {
    error "trunk: no row under ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um for $name"
  }
  set box [$best getBBox]
  set site [$best getSpacing]
  set sx [expr {[$box xMin] + $site * (($x - [$master getWidth] / 2 - [$box xMin]) / $site)}]
  set sx [expr {min(max($sx, [$box xMin]), [$box xMax] - [$master getWidth])}]
  # Step aside from the trunk buffers already held at this row
  global trunk_held
  if {![info exists trunk_held]} {
    set trunk_held {}
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach held $trunk_held {
      lassign $held hx hy hw
      if {$hy == [$box yMin] && $sx < $hx + $hw && $hx < $sx + [$master getWidth]} {
        set sx [expr {$hx + $hw}]
        set moved 1
      }
    }
  }
  set inst [odb::dbInst_create $block $master ${name}_buf]
  $inst setOrient [$best getOrient]
  $inst setLocation $sx [$box yMin]
  if {[trunk_open_sites $block $inst]} {
    $inst setPlacementStatus FIRM
    lappend trunk_held [list $sx [$box yMin] [$master getWidth]]
  } else {
    $inst setPlacementStatus PLACED
  }
  return $inst
}

# Open a blockage under a trunk buffer alone
# The rest of the arm stays closed to fillers, repair buffers and logic, so it keeps its Activ fill.
proc trunk_open_sites {block inst} {
  set cell [$inst getBBox]
  set opened 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] <= [$cell xMin] || [$box xMin] >= [$cell xMax] ||
        [$box yMax] <= [$cell yMin] || [$box yMin] >= [$cell yMax]} {
      continue
    }
    set parts [list \
      [list [$box xMin] [$box yMin] [$cell xMin] [$box yMax]] \
      [list [$cell xMax] [$box yMin] [$box xMax] [$box yMax]] \
      [list [expr {max([$box xMin], [$cell xMin])}] [$box yMin] [expr {min([$box xMax], [$cell xMax])}] [$cell yMin]] \
      [list [expr {max([$box xMin], [$cell xMin])}] [$cell yMax] [expr {min([$box xMax], [$cell xMax])}] [$box yMax]]]
    set soft [$blockage isSoft]
    odb::dbBlockage_destroy $blockage
    set opened 1
    foreach part $parts {
      lassign $part x0 y0 x1 y1
      if {$x1 > $x0 && $y1 > $y0} {
        set piece [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        if {$soft} {
          $piece setSoft
        }
      }
    }
  }
  return $opened
}

# Drive loads from a buffer on a new net
proc trunk_drive {block inst net_name loads} {
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

# Find the centre of sinks
proc sinks_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [box_centre [[$iterm getInst] getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

# Draw a chain of trunk buffers to a point
# The buffers on the way stand on a straight run at the given height. The last one's output is
# left for the caller.
proc trunk_path {block master name from_x from_y to_x to_y run_y pitch} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set steps [expr {max(1, int(ceil($length / double($pitch))))}]
  set buffers {}
  set nets {}
  for {set step 1} {$step <= $steps} {incr step} {
    if {$step == $steps} {
      set x $to_x
      set y $to_y
    } else {
      set x [expr {$from_x + ($to_x - $from_x) * $step / $steps}]
      set y $run_y
    }
    set buffer [trunk_buffer $block $master ${name}_$step $x $y]
    if {[llength $buffers] > 0} {
      lappend nets [trunk_drive $block [lindex $buffers end] ${name}_[expr {$step - 1}] \
        [list [trunk_input $buffer]]]
    }
    lappend buffers $buffer
  }
  list $buffers $nets
}

# Draw a chain of trunk buffers to sinks
# The last buffer only drives the leaves nearby, so it is the smaller region cell.
proc trunk_chain {block master name from_x from_y run_y sinks pitch} {
  global top_region_cell
  lassign [sinks_centre $sinks] end_x end_y
  lassign [trunk_path $block $master $name $from_x $from_y $end_x $end_y $run_y $pitch] buffers nets
  [lindex $buffers end] swapMaster [[ord::get_db] findMaster $top_region_cell]
  lappend nets [trunk_drive $block [lindex $buffers end] $name $sinks]
  list $buffers $nets
}

# Halve points along the longer side
proc bisect_points {points count} {
  if {$count <= 1 || [llength $points] <= 1} {
    return [list [lmap point $points {lindex $point 2}]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -integer -index $axis $points]
  set low [expr {$count / 2}]
  set cut [expr {[llength $points] * $low / $count}]
  concat [bisect_points [lrange $ordered 0 [expr {$cut - 1}]] $low] \
    [bisect_points [lrange $ordered $cut end] [expr {$count - $low}]]
}

# Halve sinks along the longer side
proc bisect_sinks {sinks count} {
  bisect_points [lmap iterm $sinks {concat [box_centre [[$iterm getInst] getBBox]] [list $iterm]}] $count
}

# Cluster sinks into compact groups
# Equal halves alone gave regions a millimetre across, whose leaves took four levels. Each sink
# joins the nearest group's centre, and a group wider than max_span or larger than the limit is
# halved again.
proc cluster_sinks {sinks max_sinks max_span {limit ""}} {
  if {$limit eq ""} {
    set limit $max_sinks
  }
  set place [dict create]
  foreach iterm $sinks {
    dict set place $iterm [box_centre [[$iterm getInst] getBBox]]
  }
  set groups [bisect_sinks $sinks [expr {max(1, int(ceil([llength $sinks] / double($max_sinks))))}]]
  for {set pass 0} {$pass < 40} {incr pass} {
    for {set round 0} {$round < 8} {incr round} {
      set centres {}
      foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
          lassign [dict get $place $iterm] x y
          incr sum_x $x
          incr sum_y $y
        }
        lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      }
      set moved [lmap centre $centres {list}]
      foreach iterm $sinks {
        lassign [dict get $place $iterm] x y
        set best 0
        set best_distance ""
        set index 0
        foreach centre $centres {
          set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        lset moved $best [concat [lindex $moved $best] [list $iterm]]
      }
      set next [lmap group $moved {expr {[llength $group] > 0 ? $group : [continue]}}]
      if {$next eq $groups} {
        break
      }
      set groups $next
    }
    set split {}
    set changed 0
    foreach group $groups {
      set xs [lmap iterm $group {lindex [dict get $place $iterm] 0}]
      set ys [lmap iterm $group {lindex [dict get $place $iterm] 1}]
      set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
      if {[llength $group] > 1 && ($span > $max_span || [llength $group] > $limit)} {
        lappend split {*}[bisect_sinks $group 2]
        set changed 1
      } else {
        lappend split $group
      }
    }
    set groups $split
    if {!$changed} {
      break
    }
  }
  return $groups
}

# Fan regions out from a point
# More regions than the fanout limit get a trunk buffer at the centre of each set, one level up.
proc trunk_fan {block master name driver from_x from_y run_y clusters max_fanout pitch} {
  set sets [list $clusters]
  if {[llength $clusters] > $max_fanout} {
    set sets [bisect_points [lmap cluster $clusters {concat [sinks_centre [lindex $cluster 1]] [list $cluster]}] \
      [expr {int(ceil([llength $clusters] / double($max_fanout)))}]]
  }
  set buffers {}
  set nets {}
  set leaves {}
  set heads {}
  set index 0
  foreach set_clusters $sets {
    set at_x $from_x
    set at_y $from_y
    set set_driver ""
    set set_heads {}
    if {[llength $sets] > 1} {
      set all {}
      foreach cluster $set_clusters {
        lappend all {*}[lindex $cluster 1]
      }
      lassign [sinks_centre $all] at_x at_y
      incr index
      set set_driver [trunk_buffer $block $master ${name}_$index $at_x $at_y]
      lappend buffers $set_driver
      lappend heads [trunk_input $set_driver]
    }
    foreach cluster $set_clusters {
      lassign $cluster group members
      incr index
      set y [expr {$group eq "spine" ? $at_y : $run_y}]
      lassign [trunk_chain $block $master ${name}_$index $at_x $at_y $y $members $pitch] chain chain_nets
      lappend buffers {*}$chain
      lappend nets {*}[lrange $chain_nets 0 end-1]
      lappend leaves [lindex $chain_nets end]
      lappend set_heads [trunk_input [lindex $chain 0]]
    }
    if {$set_driver ne ""} {
      lappend nets [trunk_drive $block $set_driver ${name}_${index}_set $set_heads]
    } else {
      lappend heads {*}$set_heads
    }
  }
  if {$driver ne ""} {
    lappend nets [trunk_drive $block $driver ${name}_fan $heads]
    set heads {}
  }
  list $buffers $nets $leaves $heads
}

# Cut a clock net into regions
# Only a net with too many sinks for two levels of leaves, with sinks both in the spine and an
# arm, or far from its driver is cut. A weak driver, such as a clock gate, first drives a trunk
# buffer beside it.
proc trunk_regions_of {block master net name regions max_sinks max_span max_fanout run_y pitch reach} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set by_group [dict create]
  foreach iterm $sinks {
    dict lappend by_group [trunk_sink_group $iterm $regions] $iterm
  }
  if {$driver ne ""} {
    lassign [box_centre [[$driver getInst] getBBox]] driver_x driver_y
  } else {
    # A port drives the net: the stem stands at the nearest point of the core
    set core [$block getCoreArea]
    lassign [box_centre [[lindex [$net getBTerms] 0] getBBox]] driver_x driver_y
    set driver_x [expr {min(max($driver_x, [$core xMin] + [$master getWidth]), [$core xMax] - [$master getWidth])}]
    set driver_y [expr {min(max($driver_y, [$core yMin] + [$master getHeight]), [$core yMax] - [$master getHeight])}]
  }
  lassign [sinks_centre $sinks] centre_x centre_y
  set far [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) > $reach}]
  if {[llength $sinks] <= $max_sinks && [dict size $by_group] <= 1 && !$far} {
    return [list {} {} [list $net]]
  }
  set clusters {}
  dict for {group members} $by_group {
    set limit [expr {$max_sinks > $max_fanout ? int(1.5 * $max_sinks) : $max_sinks}]
    foreach cluster [cluster_sinks $members $max_sinks $max_span $limit] {
      lappend clusters [list $group $cluster]
    }
  }
  if {[llength $clusters] <= 1 && !$far} {
    return [list {} {} [list $net]]
  }
  set buffers {}
  set nets {}
  set stem [expr {$driver eq "" ? "" : [$driver getInst]}]
  if {$stem eq "" || [$stem getMaster] ne $master} {
    set stem [trunk_buffer $block $master ${name}_stem $driver_x $driver_y]
    lappend buffers $stem
  }
  lassign [box_centre [$stem getBBox]] stem_x stem_y

  # Reach regions across an arm by one shared chain
  set stem_group [expr {$stem_x < [dict get $regions spine_lx] ? "west" :
    ($stem_x > [dict get $regions spine_ux] ? "east" : "spine")}]
  set near {}
  set heads {}
  set leaves {}
  foreach group [lsort -unique [lmap cluster $clusters {lindex $cluster 0}]] {
    set own [lmap cluster $clusters {expr {[lindex $cluster 0] eq $group ? $cluster : [continue]}}]
    if {$group eq $stem_group || [llength $own] == 1} {
      lappend near {*}$own
      continue
    }
    set all {}
    foreach cluster $own {
      lappend all {*}[lindex $cluster 1]
    }
    lassign [sinks_centre $all] to_x to_y
    lassign [trunk_path $block $master ${name}_${group}_path $stem_x $stem_y $to_x $to_y $run_y $pitch] \
      chain chain_nets
    lappend buffers {*}$chain
    lappend nets {*}$chain_nets
    lappend heads [trunk_input [lindex $chain 0]]
    lassign [box_centre [[lindex $chain end] getBBox]] head_x head_y
    lassign [trunk_fan $block $master ${name}_$group [lindex $chain end] $head_x $head_y $run_y $own \
      $max_fanout $pitch] fan_buffers fan_nets fan_leaves
    lappend buffers {*}$fan_buffers
    lappend nets {*}$fan_nets
    lappend leaves {*}$fan_leaves
  }
  if {[llength $near] > 0} {
    lassign [trunk_fan $block $master $name "" $stem_x $stem_y $run_y $near $max_fanout $pitch] \
      fan_buffers fan_nets fan_leaves fan_heads
    lappend buffers {*}$fan_buffers
    lappend nets {*}$fan_nets
    lappend leaves {*}$fan_leaves
    lappend heads {*}$fan_heads
  }
  if {$driver eq "" || $stem ne [$driver getInst]} {
    [trunk_input $stem] connect $net
    lappend nets [trunk_drive $block $stem ${name}_stem $heads]
  } else {
    foreach head $heads {
      $head connect $net
    }
    lappend nets $net
  }
  list $buffers $nets $leaves
}

# Move a far clock gate to its registers
# Its enable has the whole period to travel.
proc trunk_move_gate {inst regions reach} {
  set sinks [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  set groups [lsort -unique [lmap iterm $sinks {trunk_sink_group $iterm $regions}]]
  if {[llength $sinks] == 0 || [llength $groups] > 1} {
    return 0
  }
  lassign [box_centre [$inst getBBox]] x y
  lassign [sinks_centre $sinks] centre_x centre_y
  if {abs($centre_x - $x) + abs($centre_y - $y) <= $reach} {
    return 0
  }
  $inst setLocation [expr {$centre_x - [[$inst getMaster] getWidth] / 2}] [expr {$centre_y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  puts [format "trunk: clock gate %s moved %.0f um to the centre of its %d registers" [$inst getName] \
    [ord::dbu_to_microns [expr {abs($centre_x - $x) + abs($centre_y - $y)}]] [llength $sinks]]
  return 1
}

# Find a buffer's output
proc trunk_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "trunk: [$inst getName] has no output"
}

# Find the clock input of a buffer or gate
proc clock_input {inst} {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  trunk_input $inst
}

# Find a buffer's input
proc trunk_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "trunk: [$inst getName] has no input"
}

# Read a partition view's insertion delay at a slew
# It is the latest of the max_clock_tree_path tables, interpolated over their slew index.
proc part_view_latency {lib_file slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set latency ""
  set start 0
  while {[set at [string first "timing_type : max_clock_tree_path" $text $start]] >= 0} {
    set start [expr {$at + 1}]
    set rest [string range $text $at [expr {$at + 1000}]]
    foreach table {cell_rise cell_fall} {
      set pattern [string map [list TABLE $table] {TABLE\((\w+)\)\s*\{\s*values\("([^"]+)"}]
      if {![regexp $pattern $rest -> template values]} {
        error "trunk: no $table table after max_clock_tree_path in $lib_file"
      }
      set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"}]
      if {![regexp $pattern $text -> index]} {
        error "trunk: no index of template $template in $lib_file"
      }
      set index [lmap value [split $index ,] {string trim $value}]
      set values [lmap value [split $values ,] {string trim $value}]
      if {[llength $index] != [llength $values] || [llength $index] < 2} {
        error "trunk: $table of $lib_file has [llength $values] values for [llength $index] slews"
      }
      set last [expr {[llength $index] - 2}]
      for {set i 0} {$i <= $last} {incr i} {
        if {$slew <= [lindex $index [expr {$i + 1}]] || $i == $last} {
          break
        }
      }
      set low [lindex $index $i]
      set high [lindex $index [expr {$i + 1}]]
      set share [expr {min(max(($slew - $low) / ($high - $low), 0.0), 1.0)}]
      set value [expr {[lindex $values $i] + $share * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
      if {$latency eq "" || $value > $latency} {
        set latency $value
      }
    }
  }
  if {$latency eq ""} {
    error "trunk: no max_clock_tree_path table in $lib_file"
  }
  return $latency
}

# Find a pin's latest rising clock arrival
proc pin_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

# Branch a clock net into regions, keeping the new cells and nets with the trunk
proc branch_into_regions {net name max_sinks} {
  global block trunk_master regions top_trunk_region_span cts_cluster_size top_trunk_reach hub_y pitch \
    trunk_insts trunk_nets
  lassign [trunk_regions_of $block $trunk_master $net $name $regions $max_sinks \
    [ord::microns_to_dbu $top_trunk_region_span] $cts_cluster_size $hub_y $pitch \
    [ord::microns_to_dbu $top_trunk_reach]] buffers nets leaves
  lappend trunk_insts {*}$buffers
  lappend trunk_nets {*}$nets
  if {[llength $buffers] > 0} {
    puts "trunk: $name branches into [llength $leaves] regions"
  }
  return $leaves
}

# Put delay buffers before a branch's first buffer, beside it
# A branch buffer held in a placement blockage gets its delay buffers held in a row beside it on
# its own row, each with the blockage opened under it alone, as the trunk's own buffers are.
proc pad_branch {name buffer count} {
  global block top_trunk_pad_cell trunk_insts trunk_nets trunk_held
  set input [clock_input $buffer]
  if {[$buffer getPlacementStatus] eq "FIRM"} {
    lassign [$buffer getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set pad [insert_buffer -buffer_cell $top_trunk_pad_cell \
        -load_pins [list [$buffer getName]/[[$input getMTerm] getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clk_pad_$name -net_name clk_pad_$name]
      set inst [$block findInst [get_property $pad name]]
      set width [[$inst getMaster] getWidth]
      set sx [[$buffer getBBox] xMax]
      set moved 1
      while {$moved} {
        set moved 0
        foreach held $trunk_held {
          lassign $held hx hy hw
          if {$hy == $y && $sx < $hx + $hw && $hx < $sx + $width} {
            set sx [expr {$hx + $hw}]
            set moved 1
          }
        }
      }
      $inst setOrient [$buffer getOrient]
      $inst setLocation $sx $y
      trunk_open_sites $block $inst
      $inst setPlacementStatus FIRM
      lappend trunk_held [list $sx $y $width]
      lappend trunk_insts $inst
      lappend trunk_nets [$input getNet]
    }
    return
  }
  lassign [$buffer getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set pad [insert_buffer -buffer_cell $top_trunk_pad_cell \
      -load_pins [list [$buffer getName]/[[$input getMTerm] getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clk_pad_$name -net_name clk_pad_$name]
    lappend trunk_insts [$block findInst [get_property $pad name]]
    lappend trunk_nets [$input getNet]
  }
}
# Bring branches to the aim by delay buffers, judged on global routes
# Without an aim the latest branch sets it. A branch within the window of it is left alone.
proc balance_branches {clock branches {aim ""} {window 0.0}} {
  global top_trunk_pad_rounds top_trunk_pad_step part_slow_lib
  set steps [dict create]
  set pads [dict create]
  for {set round 1} {$round <= $top_trunk_pad_rounds} {incr round} {
    global_route -congestion_iterations 30 -allow_congestion
    estimate_parasitics -global_routing
    set figures [dict create]
    dict for {name branch} $branches {
      lassign $branch kind pins
      dict set figures $name [branch_arrival $kind $pins $part_slow_lib]
      if {[dict exists $pads $name]} {
        lassign [dict get $pads $name] before count
        dict set steps $name [expr {max(0.02, ([dict get $figures $name] - $before) / $count)}]
        dict unset pads $name
      }
    }
    if {$aim eq ""} {
      set aim [tcl::mathfunc::max {*}[dict values $figures]]
    }
    if {[dict size $branches] <= 12} {
      puts "trunk: $clock round $round, aim [format %.3f $aim] ns, [join [lmap {name figure} $figures {format "%s %.3f" $name $figure}] {, }]"
    } else {
      set values [dict values $figures]
      puts [format "trunk: %s round %d, aim %.3f ns, %d branches from %.3f to %.3f ns" $clock $round $aim \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set padded 0
    dict for {name branch} $branches {
      lassign $branch kind pins buffer
      set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : $top_trunk_pad_step}]
      if {$aim - [dict get $figures $name] <= $window} {
        continue
      }
      set count [expr {int(($aim - [dict get $figures $name]) / $step + 0.5)}]
      if {$count > 0} {
        pad_branch $name $buffer $count
        dict set pads $name [list [dict get $figures $name] $count]
        incr padded $count
      }
    }
    if {$padded == 0} {
      break
    }
  }
  return $aim
}

# Tell whether a cell passes the clock on
proc clock_passes {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
    [string match sg13g2_*lgcp_* $master]}
}

# List the clock pins below a net, with the buffers on the way
proc clock_sinks {net {levels 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![clock_passes $inst]} {
      lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] $levels]
      continue
    }
    set step [expr {[string match *lgcp* [[$inst getMaster] getName]] ? 0 : 1}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet] [expr {$levels + $step}]]
      }
    }
  }
  return $sinks
}

# List the register clock pins below a net
proc leaf_register_pins {net} {
  lmap sink [clock_sinks $net] {lindex $sink 0}
}

# Find a branch's arrival
# For partitions it is the latest pin plus its view's insertion delay, for registers their mean.
proc branch_arrival {kind pins part_lib} {
  if {$kind eq "partitions"} {
    set latest 0.0
    foreach iterm $pins {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $name] slew_max_rise]
      set latest [expr {max($latest, [pin_arrival $name] + [part_view_latency $part_lib $slew])}]
    }
    return $latest
  }
  set sum 0.0
  foreach name $pins {
    set sum [expr {$sum + [pin_arrival $name]}]
  }
  expr {$sum / max(1, [llength $pins])}
}

# Report the clk tree's figures
# With a file name, the tree's cells go to that file, one a line.
proc report_trunk_figures {block net part_lib {cells_file ""}} {
  set buffers 0
  set cells {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending next]
    foreach iterm [$next getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![clock_passes $inst]} {
        continue
      }
      if {![string match *lgcp* [[$inst getMaster] getName]]} {
        incr buffers
      }
      lappend cells [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set levels {}
  set arrivals {}
  set parts {}
  foreach sink [clock_sinks $net] {
    lassign $sink name level
    set inst [$block findInst [file dirname $name]]
    if {[[$inst getMaster] getName] eq "trk_part"} {
      set slew [get_property [get_pins $name] slew_max_rise]
      lappend parts [format "%s %.3f+%.3f" $name [pin_arrival $name] [part_view_latency $part_lib $slew]]
      continue
    }
    lappend levels $level
    lappend arrivals [pin_arrival $name]
  }
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  puts [format "clk tree: %d buffers and inverters, %d registers, levels %d to %d, arrival %.3f to %.3f ns, mean %.3f ns" \
    $buffers $count [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  puts "clk tree: partitions' pins and view latency [join $parts {, }]"
  if {$cells_file ne ""} {
    set channel [open $cells_file w]
    puts $channel [join [lsort -unique $cells] \n]
    close $channel
  }
}
