# One mode's constraints, written out flat

source [file join [file dirname [file dirname [file normalize [info script]]]] settings.tcl]
set corners {slow typical fast}

# Read the final layout at every corner, with sign-off's parasitics
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [corner_libs $corner] $::env(BLOCK_LIB_$corner)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DB)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# Read the mode on the built tree, as sign-off does
# With all three corners loaded, each port budget refers to the register nearest the mean clock
# arrival at every corner. Sign-off, one corner a session, may take another register at each.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
}
report_worst_slack -max
report_worst_slack -min

# Write the constraints, without the library of the input drivers
# write_sdc names the slow corner's library, which a session of another corner doesn't load.
set out $::env(OUT)
write_sdc -digits 6 $out
set handle [open $out]
set text [read $handle]
close $handle
set handle [open $out w]
puts -nonewline $handle [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $handle
