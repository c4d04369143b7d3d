# Timing model of a final layout at one corner

source [file join [file dirname [file dirname [file normalize [info script]]]] settings.tcl]
set corner $::env(CORNER)

# Read the final layout, and the kit's and the blocks' Liberty of one corner
# A session with several corners gives every view the slow corner's clock-to-output.
read_db $::env(DB)
foreach lib [concat [corner_libs $corner] $::env(BLOCK_LIBS)] {
  read_liberty $lib
}

# Time sign-off's parasitics with the built tree
# The constraints come without their input drivers, which write_timing_model would count into
# every arc from the clock port. The loads of the SDC count only once the parasitics are read
# after them.
set ::clock_tree_built 1
read_spef $::env(SPEF)
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(LEVEL) $::env(OUT)
