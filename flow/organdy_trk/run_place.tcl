# Top placement run

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. settings.tcl]
source [file join $flow_dir .. outlines.tcl]
set outline [::trk_outline::figures]
puts "outline [::trk_outline::name]: $outline"
set out $::env(OUT)
file mkdir $out

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

# Find the placed partition's views, by default beside this run's output
set part_out [file join [file dirname $out] trk_part]
set part_lef [expr {[info exists ::env(PART_LEF)] ? $::env(PART_LEF) : "$part_out/trk_part.lef"}]
set part_lib [expr {[info exists ::env(PART_LIB)] ? $::env(PART_LIB) : "$part_out/trk_part_slow.lib"}]

# Read the kit, the partition's views and the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $part_lef
read_liberty $cell_slow_lib
read_liberty $part_lib
read_verilog $::env(NETLIST)
link_design organdy_trk
set_kit_rc
set_dont_use $dont_use_cells

source [file join $flow_dir floorplan.tcl]
save_stage 1_floorplan

source [file join $flow_dir scan.tcl]
source [file join $flow_dir .. scan_enable.tcl]
swap_scan_flops

# Read the constraints, which name pins of the scan flops
read_sdc $::env(SDC)
read_sdc [file join [file dirname $::env(SDC)] flow.sdc]

source [file join $flow_dir macros.tcl]
save_stage 2_macros

source [file join $flow_dir pins.tcl]
save_stage 3_pins

source [file join $flow_dir pdn.tcl]
save_stage 4_pdn

source [file join $flow_dir place.tcl]
save_stage 5_place
