# Partition clock tree

# Build the tree with bounded skew
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# Time the ports against the built tree
# The SDC's port budgets count from the mean clock arrival, which only the built tree gives.
set ::clock_tree_built 1
estimate_parasitics -placement
read_flow_sdc
estimate_parasitics -placement
report_clock_skew

# Repair slew, setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
save_stage 6_cts
