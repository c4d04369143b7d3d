# Partition finish

# Check the placement, fill included
global_connect
check_placement -verbose

# Check antennas and save
check_antennas
save_stage final
write_verilog $out/final.v
write_scan_chains $out/scan_chains.txt
report_scan_enable_tree scan_en

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/final.spef
read_spef $out/final.spef
report_design_area
report_clock_skew
report_clock_latency
foreach corner {slow fast} {
  puts [format "mean clock arrival at the registers, %s corner: %.3f ns" $corner [mean_clock_arrival clk $corner]]
}
report_tns -max
report_tns -min
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
