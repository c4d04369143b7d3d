# Scan enable report

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir scan_enable.tcl]
set level $::env(LEVEL)
set layout $::env(LAYOUT)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

# Read the final layout at one corner, with the partition's view at the top
read_db $layout/final.odb
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
if {$level eq "organdy_trk"} {
  set suffix [dict get {slow slow typical typ fast fast} $corner]
  read_liberty $::env(PART_DIR)/trk_part_$suffix.lib
}
read_spef $layout/final.spef

# Time the shift mode with the built trees
set ::clock_tree_built 1
read_sdc constraints/$level/shift.sdc
set_propagated_clock [all_clocks]

# Report the tree as built
report_scan_enable_tree scan_en

# Report the enable's latency and its slack in shift mode
# Latency runs from the port to an enable pin, along the latest and the earliest path.
foreach {delay label} {max setup min hold} {
  set path_ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
  if {[llength $path_ends] == 0} {
    error "scan enable: no $label path from scan_en"
  }
  set path_end [lindex $path_ends 0]
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] arrival]
  set end [get_property [lindex $points end] arrival]
  puts [format "scan enable %s: slack %.3f ns, latency %.3f ns to %s, %s corner" $label \
    [get_property $path_end slack] [expr {$end - $start}] \
    [get_full_name [get_property [lindex $points end] pin]] $corner]
}
