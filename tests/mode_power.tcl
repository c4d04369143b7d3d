# Power of one mode by rail, from simulated activity

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting MODE]
set report_dir [setting REPORT_DIR]
set unannotated_limit [setting UNANNOTATED_LIMIT 0.05]
set kit_ref [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set cell_liberty [setting CELL_LIBERTY $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set partitions {u_part0 u_part1 u_part2 u_part3}
set label "mode power $mode"

set failures {}
proc fault {text} {
  lappend ::failures $text
  puts "FAULT: $text"
}

# Inputs that must exist
set inputs [list CELL_LIBERTY $cell_liberty]
foreach sram $srams {
  lappend inputs SRAM_LIBERTY $kit_ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
foreach name {TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF SDC ACTIVITY} {
  lappend inputs $name [setting $name]
}
set missing 0
foreach {name path} $inputs {
  if {$path eq "" || ![file isfile $path]} {
    puts "FAULT: $name is missing ($path)"
    incr missing
  }
}
if {$mode eq "" || $report_dir eq "" || $missing} {
  puts "$label FAIL: inputs missing"
  exit 1
}
file mkdir $report_dir

# Kit at the typical corner
read_liberty $cell_liberty
foreach sram $srams {
  read_liberty $kit_ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}

# Top with the partition's own netlist in each instance
read_verilog [setting PART_NETLIST]
read_verilog [setting TOP_NETLIST]
link_design organdy_trk
puts "$label: [llength [get_cells -hierarchical *]] instances linked"

# Parasitics of the top, and of the partition under each instance
read_spef [setting TOP_SPEF]
foreach partition $partitions {
  read_spef -path $partition [setting PART_SPEF]
}
report_parasitic_annotation -report_unannotated > $report_dir/parasitics.txt
set handle [open $report_dir/parasitics.txt]
set annotation [read $handle]
close $handle

# Count the drivers without parasitics that drive something
# A spare cell's output, or a gate whose loads an ECO moved away, drives nothing and needs none.
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> listed]} {
  fault "no count of unannotated drivers in $report_dir/parasitics.txt"
  set listed 0
}
set loaded 0
set section ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found [0-9]+ (partially )?unannotated} $name -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  if {$name eq "" || $section eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  set net [get_nets -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {![llength $net]} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr loaded
    if {$loaded <= 10} {
      puts "$label: no parasitics on $name, which drives [get_full_name $net]"
    }
  }
}
puts "$label: parasitics on every net but $listed drivers, $loaded of which drive a load"
if {$loaded > 0} {
  fault "$loaded drivers with loads have no parasitics"
}

# Clocks, drive and load of the mode, with the built clock tree
read_sdc [setting SDC]
set_propagated_clock [all_clocks]

# Activity of every cell pin over the simulated window
set scope [setting SCOPE power_mode_tb/dut]
read_saif -scope $scope [setting ACTIVITY]
report_activity_annotation > $report_dir/activity.txt
set handle [open $report_dir/activity.txt]
set counts [read $handle]
close $handle
set pins_total 0
set pins_unannotated -1
foreach line [split $counts "\n"] {
  if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
    incr pins_total $count
    if {$source eq "unannotated"} {
      set pins_unannotated $count
    }
  }
}
if {$pins_unannotated < 0 || $pins_total == 0} {
  fault "no pin count in $report_dir/activity.txt"
  set share 1.0
} else {
  set share [expr {double($pins_unannotated) / $pins_total}]
}
puts [format "%s: activity from %s on %d of %d pins, %d unannotated (%.3f%%)" $label $scope \
  [expr {$pins_total - $pins_unannotated}] $pins_total $pins_unannotated [expr {100.0 * $share}]]
if {$share > $unannotated_limit} {
  fault [format "%.3f%% of the pins have no activity of their own, over the limit of %.1f%%" [expr {100.0 * $share}] \
    [expr {100.0 * $unannotated_limit}]]
}

# Power of every cell, by rail: the partitions on VDD_TRK, the top and its clamps on VDD
report_power -digits 4 > $report_dir/power.txt
report_power -format json -digits 6 > $report_dir/power.json
foreach rail {VDD VDD_TRK} {
  foreach group {logic flops clamps srams} {
    foreach kind {internal switching leakage total} {
      set sum($rail,$group,$kind) 0.0
    }
    set cells($rail,$group) 0
  }
}
set scene [sta::cmd_scene]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set name [get_full_name $cell]
  set rail [expr {[string match u_part*/* $name] ? "VDD_TRK" : "VDD"}]
  set ref [get_property $cell ref_name]
  set group logic
  if {[string match RM_IHPSG13_* $ref]} {
    set group srams
  } elseif {[string match g_clamp* $name]} {
    set group clamps
  } elseif {[string match sg13g2_*df* $ref]} {
    set group flops
  }
  incr cells($rail,$group)
  foreach kind {internal switching leakage total} value [sta::instance_power $cell $scene] {
    set sum($rail,$group,$kind) [expr {$sum($rail,$group,$kind) + $value}]
  }
}

# Rail sums must make up the design's total
set handle [open $report_dir/power.json]
set json [read $handle]
close $handle
if {![regexp {"Total":\s*\{[^\}]*"total":\s*([-0-9.eE+]+)} $json -> design_total]} {
  fault "no total in $report_dir/power.json"
  set design_total 0.0
}
set handle [open $report_dir/rails.tsv w]
puts $handle "mode\trail\tgroup\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set rails_total 0.0
foreach rail {VDD VDD_TRK} {
  set rail_total 0.0
  foreach group {logic flops clamps srams} {
    set values {}
    foreach kind {internal switching leakage total} {
      lappend values [format %.6f [expr {1000.0 * $sum($rail,$group,$kind)}]]
    }
    puts $handle [join [list $mode $rail $group $cells($rail,$group) {*}$values] \t]
    set rail_total [expr {$rail_total + $sum($rail,$group,total)}]
  }
  puts [format "%s: %s %.3f mW (%d cells, flops %.3f mW, clamps %.3f mW, SRAMs %.3f mW)" $label $rail \
    [expr {1000.0 * $rail_total}] \
    [expr {$cells($rail,logic) + $cells($rail,flops) + $cells($rail,clamps) + $cells($rail,srams)}] \
    [expr {1000.0 * $sum($rail,flops,total)}] [expr {1000.0 * $sum($rail,clamps,total)}] \
    [expr {1000.0 * $sum($rail,srams,total)}]]
  set rails_total [expr {$rails_total + $rail_total}]
}
close $handle
set handle [open $report_dir/annotation.tsv w]
puts $handle "pins\t$pins_total"
puts $handle "pins_unannotated\t$pins_unannotated"
puts $handle "drivers_without_parasitics\t$listed"
puts $handle "loaded_drivers_without_parasitics\t$loaded"
close $handle
puts [format "%s: %.3f mW in all, %.3f mW in the design's report" $label [expr {1000.0 * $rails_total}] \
  [expr {1000.0 * $design_total}]]
if {$design_total <= 0.0 || abs($rails_total - $design_total) > 0.005 * $design_total} {
  fault "the rails add up to [expr {1000.0 * $rails_total}] mW, the design's report to [expr {1000.0 * $design_total}] mW"
}

if {[llength $failures] == 0} {
  puts "$label PASS"
} else {
  puts "$label FAIL: [llength $failures] of its checks failed"
  exit 1
}
