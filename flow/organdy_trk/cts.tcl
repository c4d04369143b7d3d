# Top clock trees

source [file join $flow_dir trunk.tcl]

set trunk_master [[ord::get_db] findMaster $top_trunk_cell]
set regions [trunk_regions $block $partitions]

# Sort clk's sinks into groups
# A clock gate whose own tree needs more than two levels of leaves counts as a large gate.
set clk_port [lindex [get_property [get_clocks clk] sources] 0]
set clk_bterm [$block findBTerm [get_property $clk_port name]]
set clk_net [$clk_bterm getNet]
lassign [box_centre [$clk_bterm getBBox]] pin_x pin_y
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

# Move far clock gates to their registers
set moved_gates 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    incr moved_gates [trunk_move_gate $inst $regions [ord::microns_to_dbu $top_trunk_reach]]
  }
}
puts "trunk: $moved_gates clock gates moved to their registers"

# Find the branch heights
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

# Draw the root and the run up the spine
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

# Draw a buffer beside each partition's clock pin
# The runs across then end at buffers, which keeps them on the trunk's layers.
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

# Draw the roots of the spine's registers and large gates at the hub
# The large gates' trees are the deepest and hold over half of the registers, so one buffer
# alone stands between them and the hub.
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

# Feed the small gates from taps on the run
# Many of them stand at the partitions' edges, a millimetre from the hub, and a tap at their
# height reaches them sooner. Each region of up to eight gates gets its own buffer.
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

# Draw a chain along each arm with registers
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

# Branch the spine's registers into regions
set spine_leaves [branch_into_regions [$block findNet clk_leaf_spine] clk_region_spine $top_trunk_region_sinks]
set root_nets [concat $spine_leaves [lrange $leaf_nets 1 end]]

# Branch the nets behind clk's gates into regions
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

# Branch pclk into regions
# pclk enters at the channel's east mouth and also serves registers in the spine, across the arm.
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

# Legalize around the trunk
global_connect
detailed_placement
check_placement

# Keep the trunk on Metal5 and TopMetal1
# Twice the spacing on TopMetal1 kept the router off it altogether, so the rule widens Metal5's
# spacing alone.
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
create_ndr -name clk_trunk -spacing {Metal5 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clk_trunk -net [$net getName]
}

# Build the leaves
# The nets behind gates go first, so that each gate's tree stands when its root is balanced, and
# pclk goes last on its own. The kit's fanout limit of 8 binds clock nets too.
puts "trunk: the tree builder builds [llength $gated_nets] nets behind clk's gates, [llength $root_nets] roots of clk and pclk's tree"
set_cts_config -sink_clustering_size $cts_cluster_size
foreach nets [list $gated_nets $root_nets $pclk_gated $pclk_roots] {
  if {[llength $nets] == 0} {
    continue
  }
  clock_tree_synthesis -clk_nets [lmap net $nets {$net getName}] -sink_clustering_size $cts_cluster_size \
    -max_skew $cts_max_skew
}
set_propagated_clock [all_clocks]

# Buffer the leaves that the builder left whole
# The builder leaves up to 40 sinks on a net whose driver reaches them within the slew limit,
# above the fanout limit, and repair cannot buffer a net that a held trunk buffer drives.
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
# The placement's estimate prices the trunk's runs as lower layers, so the balance waits for the
# global routes.
foreach {layer adjustment} $top_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set branches [dict create \
  south [list partitions $south_pins $south] \
  north [list partitions $north_pins $north]]
dict for {name buffer} $roots {
  dict set branches $name [list registers [leaf_register_pins [[trunk_output $buffer] getNet]] $buffer]
}
set clk_aim [balance_branches clk $branches]

# Bring early leaf regions up to the aim
set region_branches [dict create]
foreach net [concat $gated_nets $root_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] ne "FIRM"} {
      dict set region_branches [$net getName] [list registers [leaf_register_pins $net] [$iterm getInst]]
    }
  }
}
balance_branches clk_regions $region_branches $clk_aim $top_trunk_window

# Balance pclk's regions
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

# Keep the trunk from repair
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

# Repair setup on the placement's estimate
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin

# Repair hold on the global routes
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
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
