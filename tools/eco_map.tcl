# Mapping of a patch onto spare cells

set_thread_count 1
read_liberty -dont_use {*} $env(ECO_LIBERTY)
unset_dont_use $env(ECO_CELLS)
set_port_buffer -none
read_rtl -top $env(ECO_TOP) $env(ECO_PATCH)
synthesize
report_cell_usage > $env(ECO_OUT).cells
write_netlist $env(ECO_OUT)
