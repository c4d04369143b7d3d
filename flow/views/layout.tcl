# Netlists and abstract of a final layout

set level $::env(LEVEL)
set out $::env(OUT)

read_db $::env(DB)

# Leave out the cells without signal pins
# Fillers alone are most of the instances, and carry nothing that a netlist reader needs.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlist with and without supply pins
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$level.pg.v

# Write the abstract, each layer in use blocked over the die
if {$::env(LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

# Read the power intent on the final layout
read_upf -file $::env(UPF)
puts "power intent: [file tail $::env(UPF)] read"
