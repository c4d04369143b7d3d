# Top hold ECO on the routed layout

# Repair on global routes judges hold with estimated wires. On the routed top, extraction put up
# to 0.1 ns less delay on some input paths than that estimate did, so a few paths that repair
# had left with its margin came out with almost none. The last misses against the margin are
# mended here on the extracted layout: hold buffers are placed beside their loads with every
# other cell held where it is, and only the nets that they split are routed again.
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/route.spef
read_spef $out/route.spef
set hold_before [sta::worst_slack -min]
puts [format "hold ECO: worst hold slack %.3f ns on the extracted routes, margin %.3f ns" \
  $hold_before $eco_hold_margin]
if {$hold_before < $eco_hold_margin} {
  lassign [eco_begin] held before

  # Buffer the misses
  repair_timing -hold -hold_margin $eco_hold_margin
  eco_end hold $held $before
}
