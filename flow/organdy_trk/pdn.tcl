# Top power grid

# Join the cells to VDD and the partitions to VDD_TRK
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_TRK -inst_pattern {.*} -pin_pattern {^VDD_TRK$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_TRK

# Build one mesh of each supply in the top's own TopMetal1 and TopMetal2
# The TopMetal2 straps are wide and dense, since the layer carries no signal and every partition
# draws its current from them through its TopMetal1 pins.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 48.0 -spacing 12.0 -offset 10.0 \
  -nets {VDD VSS VDD_TRK}
add_pdn_stripe -grid top -layer TopMetal2 -width 8.0 -pitch 39.0 -spacing 5.0 -offset 6.0 \
  -nets {VDD_TRK VSS VDD}
# Keep each rail's via stack two cuts wide
# A stack as wide as the strap closes Metal2 to Metal5 for ten tracks under every VDD and VSS
# strap, which overflowed global routing in the logic at the spine's centre. Two cuts carry a
# row's current with a drop of microvolts.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins from TopMetal2
define_pdn_grid -name partitions -macro -cells trk_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# Make a supply tap, a pin on the net's outermost TopMetal2 strap at x toward the north or south
proc add_supply_tap {net_name x side} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set layer [[$block getTech] findLayer TopMetal2]
  set x_dbu [ord::microns_to_dbu $x]
  set strap {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      if {[$box xMin] > $x_dbu || [$box xMax] < $x_dbu} {
        continue
      }
      if {$strap eq ""
          || ($side eq "north" && [$box yMax] > [$strap yMax])
          || ($side eq "south" && [$box yMin] < [$strap yMin])} {
        set strap $box
      }
    }
  }
  if {$strap eq ""} {
    error "no TopMetal2 strap of $net_name at x = $x"
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set pin [odb::dbBPin_create $bterm]
  set half [ord::microns_to_dbu 10.0]
  odb::dbBox_create $pin $layer [expr {$x_dbu - $half}] [$strap yMin] [expr {$x_dbu + $half}] [$strap yMax]
  $pin setPlacementStatus FIRM
  puts [format "Tap %s %s at (%.2f, %.2f) on TopMetal2" $net_name $side $x \
    [ord::dbu_to_microns [expr {([$strap yMin] + [$strap yMax]) / 2}]]]
}

# Put the switched rail and ground taps over the partitions, the always-on taps at the spine's ends
set die [$block getDieArea]
set spine_x [expr {[ord::dbu_to_microns [expr {[$die xMin] + [$die xMax]}]] / 2}]
foreach partition $partitions side {north north south south} {
  set box [$partition getBBox]
  set centre [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2}]
  add_supply_tap VDD_TRK [expr {$centre - 100.0}] $side
  add_supply_tap VSS [expr {$centre + 100.0}] $side
}
foreach side {north south} {
  add_supply_tap VDD [expr {$spine_x - 300.0}] $side
  add_supply_tap VDD [expr {$spine_x + 300.0}] $side
}
