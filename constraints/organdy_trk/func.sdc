# organdy_trk functional mode

source /opt/signoff/sdc.tcl

# Speed grade: every figure derived from the period
source [file join [file dirname [info script]] .. grades.tcl]
set grade [::trk_grade::figures]

# Clocks
create_clock -name clk -period [dict get $grade period] [get_ports clk]
create_clock -name pclk -period [dict get $grade pclk] [get_ports pclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold scan and test inputs at rest, since shift is timed in its own mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Transmit bus, west to east
set_input_delay {*}$clk_outside -max [dict get $grade tx] [get_ports tx_in_*]
set_input_delay {*}$clk_outside -min 0.0 [get_ports tx_in_*]
set_output_delay {*}$clk_outside -max [dict get $grade tx] [get_ports tx_out_*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports tx_out_*]

# Samples from the DDC bank
set_input_delay {*}$clk_outside -max [dict get $grade smp] [get_ports smp_*]
set_input_delay {*}$clk_outside -min 0.0 [get_ports smp_*]

# Weights to the beamformer
set_output_delay {*}$clk_outside -max [dict get $grade wgt] [get_ports wgt_*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports wgt_*]

# Estimates from the demodulator
set_input_delay {*}$clk_outside -max [dict get $grade est] [get_ports {est_data* est_valid}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {est_data* est_valid}]
set_output_delay {*}$clk_outside -max [dict get $grade est] [get_ports est_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports est_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max [dict get $grade apb] $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max [dict get $grade apb] $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# Scan chains and test controls, scan_in[2] and scan_out[2] on pclk
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_en test_mode}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$clk_outside -max [dict get $grade half] $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max [dict get $grade half] $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
set_input_delay {*}$pclk_outside -max [dict get $grade pclk_half] [get_ports {scan_in[2]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[2]}]
set_output_delay {*}$pclk_outside -max [dict get $grade pclk_half] [get_ports {scan_out[2]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[2]}]

# Resets
# Both resets are asserted asynchronously and released through two-flop
# synchronizers, so they are bounded rather than timed to a clock: the release
# must reach the first stage within one clk cycle (the grade's in-cycle bound).
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] [dict get $grade in_cycle]
# The synchronizers absorb any release time, so the resets have no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Power-good
# The load switch lowers trk_pwr_good while VDD_TRK is still in range, and the
# pin closes the clamps through gates alone, so every path from it to the
# clamps, its synchronizer and the power-loss latch must end within one clk
# cycle (the grade's in-cycle bound), or a loss is seen an edge late.
set_max_delay -ignore_clock_latency -from [get_ports trk_pwr_good] [dict get $grade in_cycle]
# Partition scan outputs pass the clamps too but are read only in test mode,
# where test_mode holds the clamps open. They keep the same in-cycle bound
# inside the block, after the half period that scan_out leaves the tester.
set_max_delay -ignore_clock_latency -from [get_ports trk_pwr_good] -to [get_ports scan_out*] [dict get $grade scan_through]
# The pin is asynchronous to clk, so it has no hold check.
set_false_path -hold -from [get_ports trk_pwr_good]

# Power request
# trk_pwr_req goes to the off-chip load switch, which samples no clock, so the
# path from its register is bounded rather than timed to clk: it settles
# within one clk cycle (the grade's in-cycle bound).
set_max_delay -ignore_clock_latency -to [get_ports trk_pwr_req] [dict get $grade in_cycle]
# The load switch has no hold requirement.
set_false_path -hold -to [get_ports trk_pwr_req]

# APB crossing
source [file join [file dirname [info script]] apb_crossing.sdc]
