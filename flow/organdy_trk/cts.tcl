# Top clock trees
#
# clk enters at the spine's south end and serves four kinds of sink: the four partitions' clock
# pins at the spine's west and east edges, the spine's registers, its clock gates with the
# registers behind them, and the port registers at the channel's east mouth, 2 mm from the pin.
# It is distributed by a trunk drawn here from the pin outward, and the tree builder builds only
# the leaves below the trunk's branch points (the plan, Clocks and modes, draws it):
#
#   root     a buffer beside the pin, driving one straight TopMetal1 run up the spine
#   south    a buffer on the run level with the south partitions' clock pins, driving a buffer
#            beside each pin across Metal5
#   north    the same for the north partitions
#   gates    taps on the run level with the small clock gates, in sets by height, each driving a
#            buffer at the centre of each region of up to eight gates
#   hub      a buffer on the run at the channel's centre line, driving the spine's registers'
#            root, the large gates' buffer, and a chain along each arm that holds registers
#   regions  a buffer at the centre of each compact region of registers below the spine's root
#            and below each large gate, with a chain where a region lies across an arm
#   leaves   the tree builder's, below each region buffer, and below each small gate
#
# The partitions' pins, at the end of the longest runs, set the block's latency: each view adds
# its own insertion delay behind the pin. The branches then get delay buffers before their first
# buffer until their registers' mean meets the latest branch, and leaf regions that still end
# early get their own; clock_eco.tcl repeats the last step on the extracted routes. pclk, which
# enters at the channel's east mouth, gets regions, leaves and balance the same way.
source [file join $flow_dir trunk.tcl]

set trunk_master [[ord::get_db] findMaster $top_trunk_cell]
set regions [trunk_regions $block $partitions]

# Find the clock pin of clk and its sinks, and sort them into groups: the partitions' pins, and
# the registers and the clock gates in the spine and in each arm
set clk_port [lindex [get_property [get_clocks clk] sources] 0]
set clk_bterm [$block findBTerm [get_property $clk_port name]]
set clk_net [$clk_bterm getNet]
lassign [box_centre [$clk_bterm getBBox]] pin_x pin_y
# A clock gate whose own tree needs more than two levels of leaves counts as a large gate.
set groups [dict create partition {} spine {} spine_gates {} spine_large_gates {} west {} east {}]
foreach iterm [$clk_net getITerms] {
  set group [trunk_sink_group $iterm $regions]
  set inst [$iterm getInst]
  if {$group eq "spine" && [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    set gated [llength [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
      expr {[$load isInputSignal] ? $load : [continue]}
    }]]
    set group [expr {$gated > $top_trunk_region_sinks ? "spine_large_gates" : "spine_gates"}]
  }
  dict lappend groups $group $iterm
}
dict for {group sinks} $groups {
  puts "trunk: [llength $sinks] sinks of clk in the group $group"
}

# Bring each clock gate that placement left far from its registers to their centre, clk's and
# pclk's alike
set moved_gates 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    incr moved_gates [trunk_move_gate $inst $regions [ord::microns_to_dbu $top_trunk_reach]]
  }
}
puts "trunk: $moved_gates clock gates moved to their registers"

# Heights of the branch points: the partitions' clock pins, south and north, and the channel's
# centre line
set core [$block getCoreArea]
set hub_y [expr {([dict get $regions channel_ly] + [dict get $regions channel_uy]) / 2}]
set south_pins {}
set north_pins {}
foreach iterm [dict get $groups partition] {
  lassign [box_centre [$iterm getBBox]] x y
  if {$y < $hub_y} {
    lappend south_pins $iterm
    set south_y $y
  } else {
    lappend north_pins $iterm
    set north_y $y
  }
}
if {[llength $south_pins] != 2 || [llength $north_pins] != 2} {
  error "trunk: [llength $south_pins] south and [llength $north_pins] north partition clock pins, not two each"
}

# Root beside the pin and one run up the spine with the three branch buffers on it
set half_row [ord::microns_to_dbu [expr {$row_height / 2}]]
set width [$trunk_master getWidth]
set root [trunk_buffer $block $trunk_master clk_trunk_root $pin_x [expr {[$core yMin] + $half_row}]]
[trunk_input $root] connect $clk_net
set south [trunk_buffer $block $trunk_master clk_trunk_south $pin_x $south_y]
set hub [trunk_buffer $block $trunk_master clk_trunk_hub $pin_x $hub_y]
set north [trunk_buffer $block $trunk_master clk_trunk_north $pin_x $north_y]
set trunk_insts [list $root $south $hub $north]
set trunk_nets [list [trunk_drive $block $root clk_trunk [list [trunk_input $south] [trunk_input $hub] \
  [trunk_input $north]]]]

# A buffer beside each partition's clock pin, on the spine's side, so that the runs across end
# at buffers and ride the trunk's layers; the pin itself is a short stub
set part_drivers {}
foreach iterm [concat $south_pins $north_pins] {
  lassign [box_centre [$iterm getBBox]] x y
  set partition [$iterm getInst]
  set side [expr {$x < $pin_x ? 1 : -1}]
  set x [expr {$x + $side * ([ord::microns_to_dbu $top_part_halo] + $width)}]
  set buffer [trunk_buffer $block $trunk_master clk_trunk_[$partition getName] $x $y]
  lappend trunk_nets [trunk_drive $block $buffer clk_[$partition getName] [list $iterm]]
  lappend trunk_insts $buffer
  lappend part_drivers $buffer
}
lappend trunk_nets [trunk_drive $block $south clk_trunk_south [lmap buffer [lrange $part_drivers 0 1] {trunk_input $buffer}]]
lappend trunk_nets [trunk_drive $block $north clk_trunk_north [lmap buffer [lrange $part_drivers 2 3] {trunk_input $buffer}]]

# The spine's two roots beside the hub: one for its registers, and a trunk buffer that drives the
# large clock gates itself
# A gate adds its own delay and a tree of its own below it, so the gates' roots are built apart
# and balanced against the registers by their gated registers' mean. The large gates' trees are
# the deepest of all and hold over half of the registers, so nothing stands between them and the
# hub but one buffer.
if {[llength [dict get $groups spine_large_gates]] > $cts_cluster_size} {
  error "trunk: [llength [dict get $groups spine_large_gates]] large clock gates, over the fanout limit of one trunk buffer"
}
set spine_root [trunk_buffer $block $trunk_master clk_leaf_spine [expr {$pin_x + $width}] $hub_y]
set large_root [trunk_buffer $block $trunk_master clk_trunk_gates [expr {$pin_x - $width}] $hub_y]
set hub_loads [list [trunk_input $spine_root] [trunk_input $large_root]]
set leaf_nets [list [trunk_drive $block $spine_root clk_leaf_spine [dict get $groups spine]]]
lappend trunk_nets [trunk_drive $block $large_root clk_trunk_gates [dict get $groups spine_large_gates]]
lappend trunk_insts $spine_root $large_root
set roots [dict create spine $spine_root spine_large_gates $large_root]
set pitch [ord::microns_to_dbu $top_trunk_pitch]

# The spine's other gates: regions of at most eight gates, in sets of at most eight regions by
# height, each set driven by a tap on the trunk's run at its height
# Many of these gates stand at the partitions' edges, level with the partitions' clock pins and
# a millimetre from the hub, so that a tap on the run reaches them sooner than the hub would.
set gate_leaves {}
set gate_clusters [cluster_sinks [dict get $groups spine_gates] $cts_cluster_size \
  [ord::microns_to_dbu $top_trunk_region_span]]
if {[llength $gate_clusters] > 0} {
  set gate_sets [bisect_points [lmap cluster $gate_clusters {list 0 [lindex [sinks_centre $cluster] 1] $cluster}] \
    [expr {int(ceil([llength $gate_clusters] / double($cts_cluster_size)))}]]
  set index 0
  foreach gate_set $gate_sets {
    incr index
    set ys [lmap cluster $gate_set {lindex [sinks_centre $cluster] 1}]
    set tap_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set tap [trunk_buffer $block $trunk_master clk_trunk_gates_$index [expr {$pin_x + 2 * $width}] $tap_y]
    [trunk_input $tap] connect [$block findNet clk_trunk]
    lassign [trunk_fan $block $trunk_master clk_region_gates_$index $tap $pin_x $tap_y $tap_y \
      [lmap cluster $gate_set {list spine $cluster}] $cts_cluster_size $pitch] buffers nets leaves
    lappend trunk_insts $tap {*}$buffers
    lappend trunk_nets {*}$nets {*}$leaves
    lappend gate_leaves {*}$leaves
    dict set roots gates_$index $tap
    puts "trunk: [llength $gate_set] regions of gates on a tap of the run at [format %.0f [ord::dbu_to_microns $tap_y]] um"
  }
}

# A chain along each arm that holds sinks of clk, from the hub to their centre
foreach arm {west east} {
  set sinks [dict get $groups $arm]
  if {[llength $sinks] == 0} {
    continue
  }
  lassign [trunk_chain $block $trunk_master clk_leaf_$arm $pin_x $hub_y $hub_y $sinks $pitch] buffers nets
  lappend hub_loads [trunk_input [lindex $buffers 0]]
  lappend trunk_insts {*}$buffers
  lappend trunk_nets {*}[lrange $nets 0 end-1]
  lappend leaf_nets [lindex $nets end]
  dict set roots $arm [lindex $buffers end]
}
lappend trunk_nets [trunk_drive $block $hub clk_trunk_hub $hub_loads]


# Branch the spine's registers into regions, and likewise every clock gate's net that is too
# large for two levels of leaves or reaches into an arm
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
set spine_leaves [branch_into_regions [$block findNet clk_leaf_spine] clk_region_spine $top_trunk_region_sinks]
set root_nets [concat $spine_leaves [lrange $leaf_nets 1 end]]

# Nets behind clk's clock gates, each branched into regions where it needs
set gated_nets {}
set pending [concat $root_nets $gate_leaves [list [$block findNet clk_trunk_gates]]]
set gate_count 0
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set leaves [branch_into_regions [[$inst findITerm GCLK] getNet] clk_region_gate[incr gate_count] \
      $top_trunk_region_sinks]
    lappend gated_nets {*}$leaves
    lappend pending {*}$leaves
  }
}
puts "trunk: [llength $trunk_insts] buffers, [llength $trunk_nets] trunk nets"

# pclk enters at the east end of the channel and serves the APB slave's registers there and in
# the spine's east part, across the arm: its net is branched into regions like clk's, and the
# tree builder builds the leaves below them and the nets behind pclk's gates
set pclk_port [lindex [get_property [get_clocks pclk] sources] 0]
set pclk_net [[$block findBTerm [get_property $pclk_port name]] getNet]
set pclk_roots [branch_into_regions $pclk_net clk_region_pclk $top_trunk_region_sinks]
set pclk_gated {}
set pending $pclk_roots
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      lappend pclk_gated [[$inst findITerm GCLK] getNet]
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
}

# Legalize the cells that the trunk's buffers displaced
global_connect
detailed_placement
check_placement

# Route the trunk on the upper layers, Metal5 at twice the width and spacing
# TopMetal1 runs up the spine between the power straps, at its own width, which already has a
# tenth of Metal5's resistance; a wider rule there finds no room between the straps. Metal5
# carries the runs across.
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
create_ndr -name clk_trunk -spacing {Metal5 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clk_trunk -net [$net getName]
}

# The tree builder builds the nets behind clk's clock gates first, so that each gate's tree stands
# when the roots' trees are built and balanced against it, then clk's roots: the spine's regions
# and each arm's; then pclk's in a call of its own, where no tree of clk sways its balance
puts "trunk: the tree builder builds [llength $gated_nets] nets behind clk's gates, [llength $root_nets] roots of clk and pclk's tree"

# Build the leaves
# The kit's fanout limit of 8 binds clock nets too, so no leaf drives more than eight sinks.
set_cts_config -sink_clustering_size $cts_cluster_size
foreach nets [list $gated_nets $root_nets $pclk_gated $pclk_roots] {
  if {[llength $nets] == 0} {
    continue
  }
  clock_tree_synthesis -clk_nets [lmap net $nets {$net getName}] -sink_clustering_size $cts_cluster_size \
    -max_skew $cts_max_skew
}
set_propagated_clock [all_clocks]

# Give a leaf buffer to each cluster of eight sinks on a leaf net that the tree builder left
# whole
# The builder leaves a net whose driver reaches all its sinks within the slew limit as it is, up
# to 40 sinks here, above the kit's fanout limit; a trunk buffer drives each such net, and repair
# leaves the trunk alone. Sinks are clustered by place as for regions, and each cluster gets a
# buffer at its centre, until no net drives more than eight.
set leaf_buffers 0
foreach net [concat $gated_nets $root_nets $pclk_gated $pclk_roots] {
  while {1} {
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] <= $cts_cluster_size} {
      break
    }
    foreach cluster [cluster_sinks $sinks $cts_cluster_size [ord::microns_to_dbu $top_trunk_region_span]] {
      lassign [sinks_centre $cluster] x y
      insert_buffer -buffer_cell $top_leaf_cell \
        -load_pins [lmap iterm $cluster {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clk_leaf_buffer -net_name clk_leaf_net
      incr leaf_buffers
    }
  }
}
puts "trunk: $leaf_buffers leaf buffers on nets that the tree builder left whole"

# Balance the branches on the global routes
# The placement's estimate prices the trunk's runs as lower layers; the global routes put them on
# their own. A partition's registers see clk at its pin plus its view's insertion delay at the
# pin's slew, the leaves' registers at their mean. The latest branch sets the aim, and each branch
# that falls short by over half a delay buffer gets as many before its branch buffer as close the
# gap.
foreach {layer adjustment} $top_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set branches [dict create \
  south [list partitions $south_pins $south] \
  north [list partitions $north_pins $north]]
dict for {name buffer} $roots {
  dict set branches $name [list registers [leaf_register_pins [[trunk_output $buffer] getNet]] $buffer]
}
proc pad_branch {name buffer count} {
  global block top_trunk_pad_cell trunk_insts trunk_nets
  # Pads stand beside the branch buffer; an arm's branch buffer is the last of its chain, at the
  # mouth, where rows are open
  set input [clock_input $buffer]
  if {[$buffer getPlacementStatus] eq "FIRM"} {
    error "trunk: the branch buffer [$buffer getName] stands in a blocked arm, with no room for delay buffers"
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
set clk_aim [balance_branches clk $branches]

# Bring each leaf region of clk that ends earlier than the aim by more than the window up to it,
# by delay buffers before its driver, a region buffer or a clock gate
# The trunk's branches end together on average, but their leaf regions spread about that mean
# with the depth and length of each region's own leaves.
set region_branches [dict create]
foreach net [concat $gated_nets $root_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] ne "FIRM"} {
      dict set region_branches [$net getName] [list registers [leaf_register_pins $net] [$iterm getInst]]
    }
  }
}
balance_branches clk_regions $region_branches $clk_aim $top_trunk_window

# pclk's regions are balanced the same way, each by delay buffers before its region buffer
set pclk_branches [dict create]
foreach net $pclk_roots {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set pclk_branches [$net getName] [list registers [leaf_register_pins $net] [$iterm getInst]]
    }
  }
}
if {[dict size $pclk_branches] > 1} {
  balance_branches pclk $pclk_branches
}
puts "trunk: [llength $trunk_insts] trunk and delay buffers"

# Hold the trunk as built through the repairs
foreach inst $trunk_insts {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# Take the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Repair limits, setup and hold at both corners, on the global routes
detailed_placement
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report the trees, the partitions' clock pins and the slack
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -include_internal_latency -digits 3
  report_clock_latency -scenes $corner -include_internal_latency -digits 3
  foreach partition $partitions {
    report_arrival -scene $corner -digits 3 [get_pins [$partition getName]/clk]
  }
}
report_trunk_figures $block [$clk_bterm getNet] $part_slow_lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
