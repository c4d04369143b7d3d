# APB crossing between pclk and clk
# Sourced by the modes' SDCs, after the speed grade's figures. Each path is
# bounded to the grade's crossing bound, so that it ends within one cycle of
# either clock.
set crossing [dict get [::trk_grade::figures] crossing]

# Request into clk
# The request toggles a four-phase handshake, so its path only needs to end
# within the cycle of the synchronizer's first stage.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_pins {u_apb.u_clk_side.u_request_sync.meta_q*/D}] $crossing
# Address, data and direction are held while the request is up and captured
# two clk edges after it arrives, so they are bounded to the same cycle.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_pins {u_apb.u_clk_side.addr_q*/D u_apb.u_clk_side.wdata_q*/D u_apb.u_clk_side.write_q*/D}] $crossing
# The synchronizer and the capture enable leave no hold relation between the clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_pins {u_apb.u_clk_side.u_request_sync.meta_q*/D u_apb.u_clk_side.addr_q*/D u_apb.u_clk_side.wdata_q*/D u_apb.u_clk_side.write_q*/D}]

# Acknowledge into pclk
# The acknowledge answers the handshake and passes a two-flop synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_apb.u_acknowledge_sync.meta_q*/D}] $crossing
# Read data and error are held from before the acknowledge rises and captured
# two pclk edges after it arrives.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_apb.prdata_q*/D u_apb.pslverr_q*/D}] $crossing
# The synchronizer and the capture enable leave no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_apb.u_acknowledge_sync.meta_q*/D u_apb.prdata_q*/D u_apb.pslverr_q*/D}]
