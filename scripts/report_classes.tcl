# Worst setup path of each class of a top layout, at placement or global route
#
# Reads a stage's database of the top, the partition's slow timing view and the func constraints
# at the grade that TRK_GRADE names, and reports the worst path of each class at the slow corner:
# inside the top, top to partition, partition through the clamps to the top, input and output
# ports with the func constraints; scan enable with the shift constraints, in which it is not held
# low. Before the clock tree the clocks are ideal. With GLOBAL_ROUTE=1 the
# wires are estimated on a global route, whose congestion report goes to REPORT_DIR; else on the
# placement. A class without a path, or a report that cannot be read, fails the run.
#
# Environment: DB, PART_LIB, SDC (func.sdc or shift.sdc), REPORT_DIR, TRK_GRADE, GLOBAL_ROUTE (0 or 1).

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. flow settings.tcl]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set mode [file rootname [file tail $::env(SDC)]]
if {$mode ni {func shift}} {
  puts "FAULT classes: SDC names mode $mode, not func or shift"
  exit 1
}

read_db $::env(DB)
read_liberty $cell_slow_lib
read_liberty $::env(PART_LIB)
read_sdc $::env(SDC)
if {$mode eq "func"} {
  read_sdc [file join [file dirname $::env(SDC)] flow.sdc]
}
set_kit_rc

set global [expr {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)}]
if {$global} {
  foreach {layer adjustment} $top_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_routing_layers -signal $top_signal_layers -clock $top_signal_layers
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report_dir/congestion.rpt
  estimate_parasitics -global_routing
  puts "classes: wires estimated on the global route"
} else {
  estimate_parasitics -placement
  puts "classes: wires estimated on the placement"
}

# Pins of the partitions by direction
set part_inputs {}
set part_outputs {}
foreach cell [get_cells -filter "ref_name == trk_part"] {
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    set name [get_property $pin name]
    if {$name in {clk VDD_TRK VSS}} {
      continue
    }
    if {$direction eq "input"} {
      lappend part_inputs $pin
    } elseif {$direction eq "output"} {
      lappend part_outputs $pin
    }
  }
}
if {[llength $part_inputs] == 0 || [llength $part_outputs] == 0} {
  puts "FAULT classes: no partition pins found"
  exit 1
}
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_property $port name}] {^(clk|pclk|scan_en)$}]

if {$mode eq "func"} {
  set classes [list \
    "inside the top" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
    "top to partition" [list -to $part_inputs] \
    "partition through the clamps to the top" [list -through $part_outputs] \
    "input ports" [list -from [get_ports $data_inputs]] \
    "output ports" [list -to [all_outputs]]]
} else {
  set classes [list "scan enable" [list -from [get_ports scan_en]]]
}

# Report each class's worst path in every path group, and give the worst of them
set failures 0
set index 0
foreach {class options} $classes {
  incr index
  set file $report_dir/${mode}_class_$index.rpt
  with_output_to_variable text {report_checks -path_delay max -digits 3 -fields {fanout} {*}$options}
  set handle [open $file w]
  puts $handle $text
  close $handle
  set worst ""
  foreach path [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
    if {![regexp {^\s*(\S+)} $path -> start] || ![regexp {Endpoint: (\S+)} $path -> end]
        || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $path -> slack]} {
      puts "FAULT classes: $class: a path in $file without start, end or slack"
      incr failures
      continue
    }
    # Count the stages of the data path: one cell output a stage
    set arrived [string range $path 0 [string first "data arrival time" $path]]
    set stages [regexp -all -line {^\s+(\d+\s+)?[-0-9.]+\s+[-0-9.]+\s+[\^v]\s+\S+/(X|Y|Q|Q_N|Z)\s} $arrived]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $stages $start $end]
    }
  }
  if {$worst eq ""} {
    puts "FAULT classes: $class: no path in $file"
    incr failures
    continue
  }
  lassign $worst slack stages start end
  puts [format "class %-40s slack %7.3f ns %3d stages  %s -> %s" $class $slack $stages $start $end]
}
if {$failures} {
  puts "classes FAIL: $failures classes unread"
  exit 1
}
puts "classes: reports in $report_dir"
exit 0
