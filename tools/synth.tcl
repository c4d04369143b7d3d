# Synthesis of one level

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# Read the slow corner, cells first
set_thread_count $env(THREADS)
foreach liberty $env(SYNTH_LIBERTY) {
  read_liberty $liberty
}
read_lef -tech [lindex $env(SYNTH_LEF) 0]
read_lef -library [lrange $env(SYNTH_LEF) 1 end]

# Bar scan, delay, latch and three-state cells
# Scan flops are swapped in after the floorplan and delay cells belong to
# hold repair, so synthesis must leave both to layout.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# Keep every register under its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group cells by module for a count by unit
# Logic is still optimised across the borders, but kept modules name their
# pins with a slash, which the flat constraints don't match. So only the
# count comes from this build, and the netlist from a flat one.
set by_module [expr {[info exists env(SYNTH_BY_MODULE)] && $env(SYNTH_BY_MODULE)}]
if {$by_module} {
  set_keep_hierarchy -all -across
}

# Read the design, hardened blocks as boxes
set boxes {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$env(SYNTH_FILES)

# Read the constraints of the main mode
# The level's SDC sources the speed grades from the folder above its own.
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) -read_dir [file dirname [file dirname [file normalize $env(SYNTH_SDC)]]] \
  $env(SYNTH_SDC)

# Count cells by module
if {$by_module} {
  synthesize
  report_results > $out/results.txt
  report_cell_usage > $out/cells_by_module.txt
  write_netlist -flat -paths $out/by_module.v
  exit 0
}

# Build the netlist
synthesize -stages $out/stages

# Write the netlist and reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
report_estimate > $out/estimate.txt
write_netlist $out/synth.v
