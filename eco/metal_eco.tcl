# Metal-only ECO of the top

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow settings.tcl]
set out $::env(OUT)
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
file mkdir $out
source $::env(EDITS)

# Read both corners and the released layout
set part_dir $::env(PART_DIR)
define_corners slow fast
read_liberty -corner slow $cell_slow_lib
read_liberty -corner slow $part_dir/trk_part_slow.lib
read_liberty -corner fast $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $part_dir/trk_part_fast.lib
read_db $::env(START_DB)
read_sdc $::env(SDC)
set_kit_rc
set block [ord::get_db_block]

# Count what the layout holds before the change
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Spares still tied, by cell
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} {
    continue
  }
  dict lappend free_spares [[$inst getMaster] getName] $inst
}

# Place of an instance, its centre in dbu
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the released layout"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the released layout"
  }
  return $inst
}

# Nets that the ECO touches, to be routed again
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# Free a rectified net's driver onto a net of its own, which the patch then reads
set sources [dict create]
foreach entry $patch_rectified {
  lassign $entry kind name output instance pin joined
  if {$kind ne "net" || $joined ne ""} {
    continue
  }
  set net [find_net $name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "ECO: net $name has no driver"
  }
  set source [odb::dbNet_create $block eco_source_$name]
  $net setDoNotTouch false
  $driver disconnect
  $driver connect $source
  dict set sources $name $source
  touch $net
  touch $source
}

# Resolve a patch net to a net of the layout: a reused one, a freed source or a new one
set patch_nets [dict create]
foreach pair $patch_inputs {
  lassign $pair patch_name routed_name
  if {$routed_name eq ""} {
    continue
  }
  if {[dict exists $sources $routed_name]} {
    dict set patch_nets $patch_name [dict get $sources $routed_name]
  } else {
    dict set patch_nets $patch_name [find_net $routed_name]
  }
}
foreach entry $patch_rectified {
  lassign $entry kind name output instance pin joined
  if {$kind eq "net" && $joined eq ""} {
    dict set patch_nets $output [find_net $name]
  }
}
proc patch_net {name} {
  global patch_nets block
  if {![dict exists $patch_nets $name]} {
    dict set patch_nets $name [odb::dbNet_create $block eco_$name]
  }
  set net [dict get $patch_nets $name]
  touch $net
  return $net
}

# Where each patch cell should stand: by the pins of the layout's nets that it meets
proc aim_of {pins} {
  global used
  set xs {}
  set ys {}
  foreach {pin name} $pins {
    set net [patch_net $name]
    foreach iterm [$net getITerms] {
      set owner [[$iterm getInst] getName]
      if {[string match spare_* $owner] && $owner ni $used} {
        continue
      }
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Take the free spare of a cell nearest to a point
proc take_spare {cell aim} {
  global free_spares
  if {![dict exists $free_spares $cell] || ![llength [dict get $free_spares $cell]]} {
    error "ECO: no spare $cell left"
  }
  lassign $aim aim_x aim_y
  set best {}
  set best_distance -1
  foreach inst [dict get $free_spares $cell] {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free_spares $cell [lsearch -all -inline -not -exact [dict get $free_spares $cell] $best]
  return [list $best $best_distance]
}

# Wire a spare in place of a patch cell: the pins that the patch names leave their ties
set used {}
proc use_spare {inst pins} {
  global used
  $inst setDoNotTouch false
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      [$iterm getNet] setDoNotTouch false
      $iterm disconnect
    }
    $iterm connect [patch_net $name]
  }
  lappend used [$inst getName]
}

# Put the new registers on spare flops first, by the pins that their inputs meet
set register_aims {}
foreach register $patch_registers {
  lassign $register name cell q clock pins
  set aim [aim_of $pins]
  lassign [take_spare sg13g2_sdfrbpq_1 $aim] inst distance
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "ECO: spare flop [$inst getName] has no clock"
  }
  use_spare $inst [concat $pins [list Q $q]]
  puts [format "ECO: register %s on %s, %.1f um from its aim, clock net %s" $name [$inst getName] \
    [ord::dbu_to_microns $distance] [$clock_net getName]]
}

# Then each gate, aimed at the pins that it meets, nearest spare first
set pending $patch_cells
while {[llength $pending]} {
  set next {}
  set placed_one 0
  foreach cell $pending {
    lassign $cell name master pins
    set aim [aim_of $pins]
    if {![llength $aim]} {
      lappend next $cell
      continue
    }
    lassign [take_spare $master $aim] inst distance
    use_spare $inst $pins
    set placed_one 1
    puts [format "ECO: %s %s on %s, %.1f um from its aim" $master $name [$inst getName] [ord::dbu_to_microns $distance]]
  }
  if {!$placed_one && [llength $next]} {
    error "ECO: [llength $next] patch cells meet no pin of the layout"
  }
  set pending $next
}

# Move the loads of a net that the patch replaces by another of the layout's nets
foreach entry $patch_rectified {
  lassign $entry kind name output instance pin joined
  if {$kind ne "net" || $joined eq ""} {
    continue
  }
  set net [find_net $name]
  set target [patch_net $output]
  touch $net
  $net setDoNotTouch false
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $target
    }
  }
  puts "ECO: loads of $name moved to [$target getName]"
}

# Join the rectified pins
foreach entry $patch_rectified {
  lassign $entry kind name output instance pin joined
  if {$kind ne "pin"} {
    continue
  }
  set iterm [[find_inst $instance] findITerm $pin]
  touch [$iterm getNet]
  [$iterm getNet] setDoNotTouch false
  $iterm disconnect
  $iterm connect [patch_net $output]
}

# Check that no cell was added, removed, moved or resized
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "ECO: FAULT: new cell $name"
    incr changes
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "ECO: FAULT: cell $name moved or resized"
    incr changes
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells] || $changes} {
  error "ECO: the cells differ from the released layout's"
}
puts "ECO: [llength $used] spares used, [dict size $touched] nets to route again"

# Route the touched nets again, every other wire and all cells left as they are
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# Check antennas on the new wires, and give a violating net a spare diode of the nearest group
set antenna_violations [check_antennas -report_file $out/antenna.rpt]
puts "ECO: $antenna_violations antenna violations after routing"
set round 0
while {$antenna_violations > 0 && $round < 3} {
  incr round
  set repaired 0
  global_route -start_incremental
  dict for {name net} $touched {
    if {[$net isSpecial] || [check_antennas -net $name] == 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set aim [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    lassign [take_spare sg13g2_antennanp $aim] diode distance
    $diode setDoNotTouch false
    $net setDoNotTouch false
    [$diode findITerm A] connect $net
    lappend used [$diode getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr repaired
    puts [format "ECO: diode %s on net %s, %.1f um from its pins" [$diode getName] $name [ord::dbu_to_microns $distance]]
  }
  global_route -end_incremental
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
  set antenna_violations [check_antennas -report_file $out/antenna.rpt]
  puts "ECO: $antenna_violations antenna violations after $repaired diodes"
  if {!$repaired} {
    break
  }
}
if {$antenna_violations > 0} {
  error "ECO: $antenna_violations antenna violations remain"
}

# Save the layout and netlist, then time the extracted layout
global_connect
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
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
report_check_types -max_slew -max_capacitance -max_fanout -violators
