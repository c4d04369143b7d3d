# Top run from placement to the finished layout

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. settings.tcl]
source [file join $flow_dir .. scan_enable.tcl]
set out $::env(OUT)
set sdc $::env(SDC)
set flow_sdc [file join [file dirname $sdc] flow.sdc]
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

# Hold every placed cell for an ECO, free the fillers' sites and open an incremental route
proc eco_begin {} {
  global block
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
  global_route -start_incremental
  list $held $before
}

# Place an ECO's new cells, free the held ones, and route every net that meets a new cell
proc eco_end {name held before} {
  global block out filler_cells diode_cell
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set added 0
  set rerouted 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    incr added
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
  global_route -end_incremental -congestion_report_file $out/congestion_$name.rpt
  puts "$name ECO: $added cells added, $rerouted nets routed again"
  filler_placement $filler_cells
  global_connect
  check_placement
  detailed_route -output_drc $out/${name}_drc.rpt -verbose 1
  if {[check_antennas -report_file $out/antenna_$name.rpt] > 0} {
    repair_antennas $diode_cell -ratio_margin 10
    detailed_route -output_drc $out/${name}_drc.rpt -verbose 1
  }
}

# Margins of timing repair
set cts_setup_margin 0.1
set route_setup_margin 0.0
set hold_margin 0.05
set eco_hold_margin 0.05

# Find the partition's views, the slow one standing in for a missing fast one
set part_dir $::env(PART_DIR)
set part_slow_lib $part_dir/trk_part_slow.lib
set part_fast_lib $part_dir/trk_part_fast.lib
if {![file exists $part_fast_lib]} {
  puts "No fast view of trk_part: its slow view stands at the fast corner"
  set part_fast_lib $part_slow_lib
}
set cell_fast_lib $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Read both corners, the placed top and its constraints
define_corners slow fast
read_liberty -corner slow $cell_slow_lib
read_liberty -corner slow $part_slow_lib
read_liberty -corner fast $cell_fast_lib
read_liberty -corner fast $part_fast_lib
read_db $out/5_place.odb
read_sdc $sdc
read_sdc $flow_sdc
set_kit_rc
set_dont_use $dont_use_cells

# Find the partitions, u_part0 to u_part3
set block [ord::get_db_block]
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "trk_part" ? $inst : [continue]}}]]

# Keep the nets between partitions and clamps as they are
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}

source [file join $flow_dir cts.tcl]
save_stage 6_cts

source [file join $flow_dir route.tcl]
save_stage 7_route

source [file join $flow_dir clock_eco.tcl]
save_stage 8_clock

source [file join $flow_dir eco.tcl]
save_stage 9_eco

source [file join $flow_dir finish.tcl]
