# Top placement run

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. settings.tcl]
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

# Fold the gate that repeats the clk reset bypass
# Synthesis built the bypass as a mux and an a21o that ANDs rst_n with the synchronized reset and
# ORs in the mux, which equals the mux alone. Through that a21o the raw rst_n reached every clk
# register in functional mode, so the a21o is removed and the mux drives its net.
set block [ord::get_db_block]
foreach gate [$block getInsts] {
  if {![string match sg13g2_a21o_* [[$gate getMaster] getName]]} {
    continue
  }
  set select_net [[$gate findITerm B1] getNet]
  set mux_output [$select_net getFirstOutput]
  if {$mux_output eq "NULL" || [llength [$select_net getITerms]] != 2} {
    continue
  }
  set mux [$mux_output getInst]
  if {![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
    continue
  }
  set mux_inputs [lsort [list [[$mux findITerm A0] getNet] [[$mux findITerm A1] getNet]]]
  set gate_inputs [lsort [list [[$gate findITerm A1] getNet] [[$gate findITerm A2] getNet]]]
  if {$mux_inputs ne $gate_inputs} {
    continue
  }
  set reset_net [[$gate findITerm X] getNet]
  puts "Folded [$gate getName] into [$mux getName] on [$reset_net getName]"
  odb::dbInst_destroy $gate
  $mux_output disconnect
  $mux_output connect $reset_net
  odb::dbNet_destroy $select_net
}

source [file join $flow_dir floorplan.tcl]
save_stage 1_floorplan

source [file join $flow_dir scan.tcl]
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
