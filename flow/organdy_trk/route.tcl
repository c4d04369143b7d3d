# Top routing

# Load the layer adjustments and the routing layers
foreach {layer adjustment} $top_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# Put an antenna diode beside each partition input and beside each gate that a partition drives
# The partition's abstract has no antenna values, so wires across its edge could break the rule
# in the layout while check_antennas passes. Each diode starts on the pin or gate and is
# legalized next to it. A clamp's input net is unlocked for its diode alone.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } elseif {[$iterm isOutputSignal]} {
      set targets [lmap load [$net getITerms] {expr {$load eq $iterm ? [continue] : $load}}]
    } else {
      continue
    }
    foreach target $targets {
      set box [$target getBBox]
      set diode [odb::dbInst_create $block $diode_master "antenna_part_$diode_count"]
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$diode findITerm A] connect $net
      $net setDoNotTouch $kept
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      incr diode_count
    }
  }
}
puts "Added $diode_count antenna diodes at the partitions"
global_connect
detailed_placement
check_placement

# Route globally, by congestion alone
# Routed by slack, the transmit bus and the gather nets kept their direct paths and left a
# few gcell edges a track over capacity in the channel and the spine's centre. The top's paths
# have the setup slack for the detours.
global_route -congestion_iterations 100 -critical_nets_percentage 0 -congestion_report_file $out/congestion.rpt \
  -verbose

# Repair antennas, limits, setup and hold on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 30
global_route -start_incremental
estimate_parasitics -global_routing

# Keep 15% of slew and capacitance in hand, since sign-off's slow corner
# scales the extracted capacitance by 1.12 over the flow's nominal rules.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
check_placement
global_connect

# Report the slack on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Fill the rows before detailed routing, decap cells first
# The arms' blockages keep them empty, for the Activ fill.
filler_placement $filler_cells
global_connect
check_placement

# Route in detail, then mend any antenna that the router left
detailed_route -output_drc $out/route_drc.rpt -verbose 1
if {[check_antennas -report_file $out/antenna.rpt] > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
  check_antennas -report_file $out/antenna.rpt
}
