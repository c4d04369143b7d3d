# Partition placement run

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. settings.tcl]
set out $::env(OUT)
file mkdir $out

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

# Read the kit, the netlist and its constraints
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $cell_slow_lib
foreach lib $sram_slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design trk_part
read_sdc $::env(SDC)
# Free the scan enable, which the functional constraints hold at 0, so that repair buffers its
# fanout and times the shift paths for hold.
unset_case_analysis [get_ports scan_en]
set_kit_rc
set_dont_use $dont_use_cells

source [file join $flow_dir floorplan.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir .. scan_enable.tcl]
swap_scan_flops
save_stage 1_floorplan

source [file join $flow_dir macros.tcl]
save_stage 2_macros

source [file join $flow_dir pins.tcl]
save_stage 3_pins

source [file join $flow_dir pdn.tcl]
save_stage 4_pdn

source [file join $flow_dir place.tcl]
save_stage 5_place

# Write placed views for an early look at the top
# The top is laid out against the routed views of views.tcl, which these
# names must never overwrite.
write_abstract_lef -bloat_occupied_layers $out/trk_part_placed.lef
write_timing_model -library_name trk_part_placed_slow -cell_name trk_part $out/trk_part_placed_slow.lib
