# Partition placement

# Load the routing estimate that the placer shares with global routing
foreach {layer adjustment} $part_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Spread the logic once, with the ports left out
global_placement -skip_io -density $part_place_density

# Stitch the scan chains by location
stitch_scan_chains
write_scan_chains [file join $out scan_chains.txt]

# Move the ports next to the logic that they drive
source [file join $flow_dir pins.tcl]

# Place by timing
global_placement -timing_driven -routability_driven -density $part_place_density

# Buffer the ports and build the scan enable's tree, then repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
build_scan_enable_tree scan_en
keep_port_buffers
estimate_parasitics -placement
repair_design

# Add the spare cell groups
source [file join $flow_dir .. spares.tcl]
place_spare_groups $part_spare_pitch ""

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the utilization and slack
report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_tns
