# Top clock trees

# Build the trees of clk and pclk
# The kit's fanout limit of 8 binds clock nets too, so no leaf drives more than eight sinks.
# The partitions' clock pins are balanced by the insertion delay that their timing view gives,
# and the skew bound keeps the tree from spending skew on timing at port registers.
set_cts_config -sink_clustering_size 8
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
set_propagated_clock [all_clocks]

# Take the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Repair limits, setup and hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report the trees, the partitions' clock pins and the slack
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -include_internal_latency -digits 3
  report_clock_latency -scenes $corner -include_internal_latency -digits 3
  foreach partition $partitions {
    report_arrival -scene $corner -digits 3 [get_pins [$partition getName]/clk]
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
