# Partition views for the top

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. settings.tcl]
set out $::env(OUT)
set corner $::env(CORNER)
set suffix [dict get {slow slow typical typ fast fast} $corner]

# Read the final layout and one corner's Liberty
# A session with several corners gives every view the slow corner's clock-to-output.
read_db $out/final.odb
foreach lib [corner_libs $corner] {
  read_liberty $lib
}

# Copy the constraints without their input drivers
# write_timing_model would count the driving cell into every arc from the clock port.
# The copy sources the speed grades from the constraints' own folder.
set handle [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*set_driving_cell}]
close $handle
set sdc_dir [file dirname [file normalize $::env(SDC)]]
set views_sdc $out/views_$suffix.sdc
set handle [open $views_sdc w]
puts $handle [string map [list {[file dirname [info script]]} "{$sdc_dir}"] [join $lines "\n"]]
close $handle

# Time the extracted layout with the built tree
# The loads of the SDC count only once the parasitics are read after them.
set ::clock_tree_built 1
read_spef $out/final.spef
read_sdc $views_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $out/final.spef
report_worst_slack -max
report_worst_slack -min
puts [format "mean clock arrival at the registers: %.3f ns" [mean_clock_arrival clk]]

# Write the timing model, and with the slow corner the abstract
write_timing_model -library_name trk_part_$suffix -cell_name trk_part $out/trk_part_$suffix.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/trk_part.lef
}
