# organdy_trk additions for the layout flow

# Scan enable
# The flow leaves the enable free, so that repair pads the shift paths for hold. Its tree is
# built by location before repair. Sign-off times the enable in shift mode at the tester's
# clock, but the functional constraints would time it as a clk input into the pclk registers
# within one clk cycle, so its paths are false in the flow.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
