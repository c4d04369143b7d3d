# Top hold ECO on the routed layout

# Repair on global routes judges hold with estimated wires. On the routed top, extraction put up
# to 0.1 ns less delay on some input paths than that estimate did, so a few paths that repair
# had left with its margin came out with almost none. The last misses against the margin are
# mended here on the extracted layout: hold buffers are placed beside their loads with every
# other cell held where it is, and only the nets that they split are routed again.
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/route.spef
read_spef $out/route.spef

# Find the inputs whose first register keeps less than 0.1 ns of hold
# An input's hold budget counts from the clock's mean arrival, and the registers behind the sample
# ports are clocked up to 0.1 ns after it at the fast corner. A flat run takes its mean over the
# partitions' registers too, which put it 0.02 ns earlier in release 1.2 and left 0.03 ns there.
# Each such register gets one delay cell at its input, since repair against a tighter uncertainty
# buffered hundreds of other paths.
set port_hold_target 0.1
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(rst_n|presetn|test_mode|scan_en)$} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set port_hold_pins {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -levels 2] {
  if {[regexp {/D$} [get_full_name $pin]] && [get_property $pin slack_min] < $port_hold_target} {
    lappend port_hold_pins $pin
  }
}
puts [format "hold ECO: %d registers behind input ports under %.2f ns of hold" \
  [llength $port_hold_pins] $port_hold_target]
set hold_before [sta::worst_slack -min]
puts [format "hold ECO: worst hold slack %.3f ns on the extracted routes, margin %.3f ns" \
  $hold_before $eco_hold_margin]
if {$hold_before < $eco_hold_margin || [llength $port_hold_pins]} {
  lassign [eco_begin] held before

  # Delay the port registers' inputs
  set index 0
  foreach pin $port_hold_pins {
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name port_hold_$index \
      -net_name port_hold_$index
    incr index
  }

  # Buffer the misses
  if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  eco_end hold $held $before
}
