# Partition routing

# Put a diode beside the gate behind each input port
# The top's wires reach these gates through the abstract, which carries no antenna areas.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set diode [odb::dbInst_create $block $diode_master "port_diode_$diodes"]
      $diode setLocation {*}[[$iterm getInst] getLocation]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
      break
    }
  }
}
puts "route: $diodes port diodes"
global_connect
detailed_placement

# Route globally, with Metal2 left to the cells' pins
foreach {layer adjustment} $part_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $out/7_grt_congestion.rpt

# Repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize the repairs and route their nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/7_grt_congestion.rpt

# Repair antennas on the global routes
repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
global_connect

# Report
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
save_stage 7_grt

# Fill the rows, decap cells first
filler_placement $filler_cells
global_connect
check_placement

# Route in detail
detailed_route -output_drc $out/8_route_drc.rpt -verbose 1
save_stage 8_route
