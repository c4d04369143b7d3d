# trk_part scan shift mode

source /opt/signoff/sdc.tcl

# Speed grade: the tester's clock is the same at every grade
source [file join [file dirname [info script]] .. grades.tcl]
set grade [::trk_grade::figures]

# Clock
create_clock -name clk -period [dict get $grade tester] [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold test mode
# test_mode opens the clock gates and bypasses the reset synchronizer. scan_en
# stays free and is timed as an input, so that the shift paths, the capture
# paths and the enable's own tree are all timed at the tester's clock.
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Every port at half the tester period
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max [dict get $grade tester_half] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [dict get $grade tester_half] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
