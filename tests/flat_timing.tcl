# Flat timing of the top and its partitions

# Settings from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL flat]
set top_netlist [setting TOP_NETLIST]
set part_netlist [setting PART_NETLIST]
set mode [setting MODE func]
set design [expr {$level eq "trk_part" ? "trk_part" : "organdy_trk"}]
set sdc [setting SDC constraints/$design/$mode.sdc]
set judge_slack [setting JUDGE_SLACK 1]
set skew_limit [setting SKEW_LIMIT_NS]
set report_dir [setting REPORT_DIR build/owncheck/timing]
set kit_ref [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set corners {slow typical fast}
set clock_tree [setting CLOCK_TREE 1]
set label [expr {$level eq "flat" ? "flat timing $mode" : "timing $level $mode"}]
file mkdir $report_dir

set failures {}
proc fault {text} {
  lappend ::failures $text
  puts "FAULT: $text"
}

# Inputs that must exist
set inputs [list SDC $sdc]
if {$level ne "trk_part"} {
  lappend inputs TOP_NETLIST $top_netlist
}
if {$level ne "organdy_trk"} {
  lappend inputs PART_NETLIST $part_netlist
}
if {$level eq "organdy_trk"} {
  foreach corner $corners {
    set name PART_LIB_[string toupper $corner]
    lappend inputs $name [setting $name]
  }
}
foreach {name path} $inputs {
  if {$path eq "" || ![file isfile $path]} {
    puts "FAULT: $name is missing ($path)"
    puts "$label FAIL: inputs missing"
    exit 1
  }
}

# Time on one thread, since the modes and levels run side by side
sta::set_thread_count 1

# Read the kit at every corner
define_corners {*}$corners
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typical) typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typical) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C
foreach corner $corners {
  read_liberty -corner $corner $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
  foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty -corner $corner $kit_ref/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
  }
  if {$level eq "organdy_trk"} {
    read_liberty -corner $corner [setting PART_LIB_[string toupper $corner]]
  }
}

# Link the top with the partition's own netlist inside each instance, or one level alone
if {$level ne "organdy_trk"} {
  puts "$label: reading $part_netlist"
  read_verilog $part_netlist
}
if {$level ne "trk_part"} {
  puts "$label: reading $top_netlist"
  read_verilog $top_netlist
}
link_design $design
puts "$label: [llength [get_cells -hierarchical *]] instances linked"

# Parasitics of each level; flat, one file holds the partition's under each instance
# The timer keeps only the last file read for a corner, so the levels are merged beforehand.
set estimated [setting SPEF_ESTIMATED 0]
set spef_files {}
foreach corner $corners {
  set suffix [string toupper $corner]
  switch $level {
    flat { set spef [setting FLAT_SPEF_$suffix [setting FLAT_SPEF]] }
    trk_part { set spef [setting PART_SPEF_$suffix [setting PART_SPEF]] }
    default { set spef [setting TOP_SPEF_$suffix [setting TOP_SPEF]] }
  }
  if {$spef eq "" || ![file isfile $spef]} {
    fault "no parasitics for the $corner corner ($spef)"
    continue
  }
  puts "$label: $corner parasitics from $spef"
  read_spef -corner $corner $spef
  lappend spef_files $spef
}
if {[llength [lsort -unique $spef_files]] == 1} {
  puts "$label: note: one extraction stands at every corner"
}
report_parasitic_annotation -report_unannotated > $report_dir/annotation.txt
set handle [open $report_dir/annotation.txt]
set annotation [read $handle]
close $handle
# Count the drivers without parasitics, outputs and inputs that drive nothing aside
# A spare cell's output is such a pin until an ECO puts it to use, and so is a gate whose loads an
# ECO moved to another net, or an input port that the logic leaves unread.
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> listed]} {
  fault "no count of unannotated drivers in $report_dir/annotation.txt"
}
set unannotated 0
set open_outputs 0
set section ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found [0-9]+ (partially )?unannotated} $name -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  if {$name eq "" || $section ne "whole"} {
    continue
  }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {[llength $pin] && [catch {set net [get_nets -quiet -of_objects $pin]; get_full_name $net}]} {
    incr open_outputs
  } elseif {[llength $pin] && [llength [get_pins -quiet -of_objects $net]] == 1 &&
            ![llength [get_ports -quiet -of_objects $net]]} {
    incr open_outputs
  } elseif {[llength $port] && [get_property $port direction] eq "input" && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
    incr open_outputs
  } else {
    incr unannotated
  }
}
if {$open_outputs + $unannotated != $listed} {
  fault "$listed unannotated drivers counted, [expr {$open_outputs + $unannotated}] read"
}
puts "$label: $open_outputs outputs that drive nothing, $unannotated other drivers without parasitics"
if {$unannotated > 0} {
  fault "$unannotated drivers have no parasitics"
}
if {$estimated} {
  puts "$label: note: parasitics estimated from placement, not extracted from routing"
}

# Constraints of the mode, with the clock tree propagated once it is built
set clock_tree_built $clock_tree
puts "$label: constraints $sdc"
read_sdc $sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
} else {
  puts "$label: note: no clock tree, clocks ideal"
}

# Least slack among the paths of a report
proc worst_reported_slack {path} {
  set handle [open $path]
  set worst ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(-?[0-9]+\.[0-9]+)\s+slack\s+\((MET|VIOLATED)} $line -> value]} {
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
  }
  close $handle
  return $worst
}

# Figures of a clock report, by clock: insertion delay and global skew from the latency
# report, and the worst skew between launch and capture of a timed path from the skew report
proc clock_figures {kind text} {
  set result {}
  set clock ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock\s+(\S+)} $line -> name]} {
      set clock $name
      set done 0
      continue
    }
    if {$clock eq "" || $done} {
      continue
    }
    if {$kind eq "latency" && [regexp {^\s*(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+latency\s*$} $line -> low high]} {
      lappend result "latency min" $clock $low "latency max" $clock $high
    }
    if {$kind eq "latency" && [regexp {^\s*(-?[0-9]+\.[0-9]+)\s+skew\s*$} $line -> value]} {
      lappend result skew $clock $value
      set done 1
    }
    if {$kind eq "skew" && [regexp {^\s*(-?[0-9]+\.[0-9]+)\s+(setup|hold)\s+skew} $line -> value type]} {
      lappend result "path skew" $clock $value
      set done 1
    }
  }
  return $result
}

# Slack of every check at each corner
set summary [open $report_dir/summary.txt w]
foreach corner $corners {
  foreach {kind delay} {setup max hold min} {
    set path_file $report_dir/${kind}_$corner.txt
    report_checks -path_delay $delay -scenes $corner -group_path_count 5 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 3 > $path_file
    set slack [worst_reported_slack $path_file]
    if {$slack eq ""} {
      fault "no $kind path reported at the $corner corner in $mode"
      continue
    }
    set line [format "%-7s %-5s worst slack %8.3f ns" $corner $kind $slack]
    puts "$label: $line"
    puts $summary $line
    if {$slack < 0 && $judge_slack} {
      fault "$kind slack [format %.3f $slack] ns at the $corner corner in $mode (paths in $path_file)"
    }
  }
}

# Violations of the other checks
report_check_types -violators -max_delay -min_delay -recovery -removal -clock_gating_setup -clock_gating_hold \
  > $report_dir/violators.txt
set violators [open $report_dir/violators.txt]
set violator_text [read $violators]
close $violators
if {[regexp {VIOLATED} $violator_text] && $judge_slack} {
  fault "violations listed in $report_dir/violators.txt"
}

# Skew and insertion delay of each clock, across the levels read
foreach corner $corners {
  report_clock_skew -scenes $corner -digits 3 > $report_dir/skew_$corner.txt
  report_clock_latency -scenes $corner -digits 3 > $report_dir/latency_$corner.txt
  foreach {kind file} [list skew $report_dir/skew_$corner.txt latency $report_dir/latency_$corner.txt] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {figure clock value} [clock_figures $kind $text] {
      set line [format "%-7s clock %-4s %-12s %7.3f ns" $corner $clock $figure $value]
      puts "$label: $line"
      puts $summary $line
    }
  }
}

# Late clock arrival of each register against the mean of its clock, macros and clock gates aside
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match *lgcp* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set spread [expr {max($high - $mean, $mean - $low)}]
  set line [format "clock %-4s %d registers, late arrival %.3f to %.3f ns, mean %.3f, farthest %.3f ns from it" \
    $name [llength $arrivals] $low $high $mean $spread]
  puts "$label: $line"
  puts $summary $line
  if {$skew_limit ne "" && $spread > $skew_limit} {
    fault "clock $name reaches a register [format %.3f $spread] ns from the mean arrival, more than $skew_limit ns"
  }
}
close $summary

if {[llength $failures]} {
  puts "$label FAIL: [llength $failures] faults"
  exit 1
}
puts "$label PASS"
exit 0
