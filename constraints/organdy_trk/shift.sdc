# organdy_trk scan shift mode

source /opt/signoff/sdc.tcl

# Speed grade: the tester's clock is the same at every grade
source [file join [file dirname [info script]] .. grades.tcl]
set grade [::trk_grade::figures]

# Clocks from the tester
create_clock -name clk -period [dict get $grade tester] [get_ports clk]
create_clock -name pclk -period [dict get $grade tester] [get_ports pclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold test mode
# test_mode opens the clock gates and clamps and bypasses the reset
# synchronizers. scan_en stays free and is timed as an input, so that the
# shift paths, the capture paths and the enable's own tree are all timed at
# the tester's clock.
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Ports of the APB slave and its chain, at half the period
set pclk_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[2]}]
set pclk_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[2]}]
set_input_delay {*}$pclk_outside -max [dict get $grade tester_half] $pclk_inputs
set_input_delay {*}$pclk_outside -min 0.0 $pclk_inputs
set_output_delay {*}$pclk_outside -max [dict get $grade tester_half] $pclk_outputs
set_output_delay {*}$pclk_outside -min 0.0 $pclk_outputs

# Every other port on clk, at half the period
set clk_inputs [delete_from_list [all_inputs -no_clocks] $pclk_inputs]
set clk_outputs [delete_from_list [all_outputs] $pclk_outputs]
set_input_delay {*}$clk_outside -max [dict get $grade tester_half] $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max [dict get $grade tester_half] $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# Reset masks
# est_ready, apb_pready and apb_pslverr pass rst_n and presetn through gates alone. The
# tester moves a reset only between shift sequences, so these paths are false in shift.
set_false_path -from [get_ports {rst_n presetn}] -to [get_ports {est_ready apb_pready apb_pslverr}]

# APB crossing
source [file join [file dirname [info script]] apb_crossing.sdc]
