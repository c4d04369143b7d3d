# Netlist of a placed block

foreach lef $::env(NETLIST_LEF) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
