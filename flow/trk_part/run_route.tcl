# Partition routing run

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. settings.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir .. scan_enable.tcl]
set out $::env(OUT)
set sdc $::env(SDC)

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

# Read the constraints, with the scan enable free
# The functional constraints hold scan_en at 0. Freed, it gets its buffer tree repaired and the
# shift paths get hold repair.
proc read_flow_sdc {} {
  read_sdc $::sdc
  unset_case_analysis [get_ports scan_en]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Start from the stage before the first one asked for
set stages {cts 5_place route 6_cts finish 8_route}
set start [expr {[info exists ::env(START)] ? $::env(START) : "cts"}]
if {![dict exists $stages $start]} {
  error "START must be one of [dict keys $stages], not $start"
}
read_db [file join $out [dict get $stages $start].odb]

# Read the slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
if {$start ne "cts"} {
  set ::clock_tree_built 1
}
read_flow_sdc
set_kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $part_signal_layers -clock $part_signal_layers

foreach stage [lrange [dict keys $stages] [lsearch [dict keys $stages] $start] end] {
  source [file join $flow_dir $stage.tcl]
}
