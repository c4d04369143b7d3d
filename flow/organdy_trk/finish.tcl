# Top finish

# Check the layout
global_connect
check_placement
check_antennas -report_file $out/antenna_final.rpt
drt::check_drc -output_file $out/final_drc.rpt

# Save the final layout and netlist ahead of extraction, which drops the router's patches
save_stage final
write_verilog $out/final.v
report_scan_enable_tree scan_en

# Time the extracted layout, corner by corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/final.spef
read_spef $out/final.spef
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -digits 3 -format end -group_path_count 5
  report_checks -path_delay min -corner $corner -digits 3 -format end -group_path_count 5
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -include_internal_latency -digits 3
  report_clock_latency -scenes $corner -include_internal_latency -digits 3
  foreach partition $partitions {
    report_arrival -scene $corner -digits 3 [get_pins [$partition getName]/clk]
  }
}
report_trunk_figures $block [$clk_bterm getNet] $part_slow_lib $out/clk_tree_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
