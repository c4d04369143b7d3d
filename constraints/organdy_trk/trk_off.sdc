# organdy_trk mode with the partitions off

source [file join [file dirname [info script]] func.sdc]

# Hold the clamps closed
# The isolation register stays set while the partitions are off, so every
# partition output reads 0. The netlist keeps the register's complement (the
# kit has no flop with a set), so the value is held where the clamp gate
# reads the register.
set_case_analysis 1 [get_pins {u_pwrseq.u_open_gate/A}]
