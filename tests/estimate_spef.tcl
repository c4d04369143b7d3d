# Parasitics estimated from a placement

set level $::env(LEVEL)
set def_file $::env(DEF)
set spef_file $::env(SPEF)
source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the kit, the partition's view for the top, and the placement
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
if {[info exists ::env(EXTRA_LEF)] && $::env(EXTRA_LEF) ne ""} {
  read_lef $::env(EXTRA_LEF)
}
read_liberty $cell_slow_lib
foreach lib $sram_slow_libs {
  read_liberty $lib
}
if {[info exists ::env(EXTRA_LIB)] && $::env(EXTRA_LIB) ne ""} {
  read_liberty $::env(EXTRA_LIB)
}
read_def $def_file

# Estimate the wires from the placement with the kit's layer values
set_kit_rc
estimate_parasitics -placement -spef_file $spef_file
puts "estimated parasitics of $level from $def_file in $spef_file"
