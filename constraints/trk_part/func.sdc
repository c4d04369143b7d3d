# trk_part functional mode

source /opt/signoff/sdc.tcl

# Speed grade: every figure derived from the period
source [file join [file dirname [info script]] .. grades.tcl]
set grade [::trk_grade::figures]

# Clock
create_clock -name clk -period [dict get $grade period] [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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

# Samples, reads and references from the top's repeater registers
# The top takes its share of the period (the grade's part_outside) for its
# register, wires and repeaters up to these pins.
set outside [at_mean_arrival clk]
set top_inputs [get_ports {smp_* rd_* win_mu* ref_*}]
set_input_delay {*}$outside -max [dict get $grade part_outside] $top_inputs
set_input_delay {*}$outside -min 0.0 $top_inputs

# Results to the top's clamps and capture registers
# The top takes the same share for its clamp gate, wires and capture register.
set_output_delay {*}$outside -max [dict get $grade part_outside] [get_ports acc_*]
set_output_delay {*}$outside -min 0.0 [get_ports acc_*]

# Scan chains and test controls
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max [dict get $grade half] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [dict get $grade half] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Partition reset from the sequencer
# rst_n is asserted asynchronously and released through the partition's
# two-flop synchronizer, so it is bounded rather than timed to clk. The bound
# (the grade's part_rst) leaves the top the same share as at the other inputs.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [dict get $grade part_rst]
# The synchronizer absorbs any release time, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]
