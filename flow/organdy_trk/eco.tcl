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
  # Hold every placed cell, and free the fillers' sites
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }

  # Buffer the misses, place the new cells and free the held ones
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Route again every net that meets a new cell
  set added {}
  set rerouted 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
  puts "hold ECO: [llength $added] cells added, $rerouted nets routed again"
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  detailed_route -output_drc $out/eco_drc.rpt -verbose 1
  if {[check_antennas -report_file $out/antenna_eco.rpt] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $out/eco_drc.rpt -verbose 1
  }
}
