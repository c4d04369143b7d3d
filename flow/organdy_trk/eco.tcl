# Top hold ECO on the routed layout

# Repair on global routes judges hold with estimated wires. On the routed top, extraction put up
# to 0.1 ns less delay on some input paths than that estimate did, so a few paths that repair
# had left with its margin came out with almost none. The last misses against the margin are
# mended here on the extracted layout: hold buffers are placed beside their loads with every
# other cell held where it is, and only the nets that they split are routed again.
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/route.spef

# Write a copy of a SPEF file with every capacitance times a factor
proc scale_spef {from to factor} {
  set in [open $from r]
  set out [open $to w]
  set section ""
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      lassign $line keyword net total
      set line "$keyword $net [expr {$total * $factor}]"
    } elseif {[string match {\**} $line]} {
      set section [lindex $line 0]
    } elseif {$section eq "*CAP" && [llength $line] >= 3} {
      set line [lreplace $line end end [expr {[lindex $line end] * $factor}]]
    }
    puts $out $line
  }
  close $in
  close $out
}

# Drive harder the nets that the slow corner's extraction loads over a limit
# The extraction rules are nominal, and sign-off takes their capacitance times 1.12 at the slow
# corner, where repair on global routes judged the nominal estimate. A net across a channel arm,
# where no buffer may stand, came out 2% over its driver's limit that way. Its drivers are sized
# up or buffered on the scaled extraction; a resized cell is freed to move, and its nets are
# routed again with the new cells'.
set slow_cap_factor 1.12
scale_spef $out/route.spef $out/route_slow_cap.spef $slow_cap_factor
read_spef $out/route_slow_cap.spef
set cap_misses [sta::max_capacitance_violation_count]
puts [format "capacitance ECO: %d pins over their limit at %.2f times the extracted capacitance" \
  $cap_misses $slow_cap_factor]
if {$cap_misses > 0} {
  lassign [eco_begin] held before
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_design
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "capacitance ECO: $name resized to [[$inst getMaster] getName]"
    }
  }
  eco_end capacitance $held $before
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $out/route.spef
  scale_spef $out/route.spef $out/route_slow_cap.spef $slow_cap_factor
  read_spef $out/route_slow_cap.spef
  puts [format "capacitance ECO: %d pins over after it" [sta::max_capacitance_violation_count]]
}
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
