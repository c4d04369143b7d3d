# Top power grid

# Join the cells to VDD and the partitions to VDD_TRK
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_TRK -inst_pattern {.*} -pin_pattern {^VDD_TRK$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_TRK

# Build one mesh of each supply in the top's own TopMetal1 and TopMetal2
# The TopMetal2 straps are wide, since the layer carries no signal and every partition draws its
# current from them through its TopMetal1 pins. The straps end at the core. The chip reaches each
# rail at four taps on the north and south edges, drawn after the grid below.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 48.0 -spacing 12.0 -offset 10.0 \
  -nets {VDD VSS VDD_TRK}
# Centre each group of TopMetal2 straps on the partitions' lanes
# A lane lies at the same offset from the bottom of an upright partition and from the top of a
# mirrored one, so every partition must put its lanes at the same height modulo the pitch.
proc part_lane_centre {partition} {
  set box [$partition getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  if {[$partition getOrient] in {MX R180}} {
    set centre [expr {$top - $::part_tm2_lane_offset}]
  } else {
    set centre [expr {$bottom + $::part_tm2_lane_offset}]
  }
  expr {fmod($centre, $::tm2_pitch)}
}
set group_centre [part_lane_centre [lindex $partitions 0]]
foreach partition $partitions {
  if {abs([part_lane_centre $partition] - $group_centre) > 0.01} {
    error "the TopMetal2 lanes of [$partition getName] lie at [part_lane_centre $partition] um modulo\
      $tm2_pitch, not at $group_centre um as in [[lindex $partitions 0] getName]"
  }
}
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set tm2_offset [expr {fmod($group_centre - $tm2_width - $tm2_spacing - $core_bottom + 2 * $tm2_pitch, $tm2_pitch)}]
puts [format "TopMetal2 groups centred at %.2f um modulo %.1f um, first strap %.2f um above the core" \
  $group_centre $tm2_pitch $tm2_offset]
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -spacing $tm2_spacing \
  -offset $tm2_offset -nets {VDD_TRK VSS VDD}
# Use the south partitions' outer lane as well
# The groups begin one lane above the core's bottom, since VDD_TRK of a whole group would lie
# below the core there. A pair of VSS and VDD_TRK, mirrored from the north edge's outer pair of
# VDD_TRK and VSS, runs in that lane, so that both edges end in the same two rails and the south
# taps over the partitions cross none of the partitions' own TopMetal2.
set pair_offset [expr {$tm2_offset + $tm2_width + $tm2_spacing - $tm2_pitch}]
if {$pair_offset - $tm2_width / 2.0 >= 0} {
  puts [format "TopMetal2 pair of VSS and VDD_TRK %.2f um above the core" $pair_offset]
  add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -spacing $tm2_spacing \
    -offset $pair_offset -nets {VSS VDD_TRK} -number_of_straps 1
}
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

# Supply taps
# Each rail enters at four TopMetal2 taps, two on the north edge and two on the south. A tap is a
# stub of the rail from its outermost strap on that side to the die's edge, and a pin where it
# crosses the margin between core and die. The other rails' straps that lie across the stub's
# path are opened around it, with their vias to TopMetal1, so that the chip reaches the pin
# across no other rail's metal. VDD enters over the spine, whose logic draws it; VDD_TRK over
# the partitions; VSS, which returns both, at the partitions' inner edges between them.
set tm2 [[ord::get_db_tech] findLayer $top_supply_layer]
set die [$block getDieArea]
set core [$block getCoreArea]
set supplies {VDD VSS VDD_TRK}

# TopMetal2 wires and vias of a net that meet a rectangle
proc tm2_shapes {net box} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
        set on_layer [expr {[[$via getTopLayer] getName] eq $::top_supply_layer}]
      } else {
        set on_layer [expr {[[$sbox getTechLayer] getName] eq $::top_supply_layer}]
      }
      if {$on_layer && [$sbox xMax] > [$box xMin] && [$sbox xMin] < [$box xMax]
          && [$sbox yMax] > [$box yMin] && [$sbox yMin] < [$box yMax]} {
        lappend shapes $sbox
      }
    }
  }
  return $shapes
}

# Positions of the taps along an edge, from the partitions on that side
# In the partitions' list the north pair comes first, west before east.
proc tap_positions {net side} {
  lassign [expr {$side eq "north" ? [lrange $::partitions 0 1] : [lrange $::partitions 2 3]}] west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  switch $net {
    VDD {
      set spine [expr {[$east_box xMin] - [$west_box xMax]}]
      return [list [expr {[$west_box xMax] + $spine / 4}] [expr {[$east_box xMin] - $spine / 4}]]
    }
    VDD_TRK {
      return [list [expr {([$west_box xMin] + [$west_box xMax]) / 2}] \
        [expr {([$east_box xMin] + [$east_box xMax]) / 2}]]
    }
    VSS {
      return [list [$west_box xMax] [$east_box xMin]]
    }
  }
}

# Draw one tap of a net at x on one side
proc draw_tap {net x side} {
  set width [ord::microns_to_dbu [dict get $::top_tap_width [$net getName]]]
  set clearance [ord::microns_to_dbu $::top_tap_clearance]
  set x1 [expr {$x - $width / 2}]
  set x2 [expr {$x1 + $width}]

  # Find the net's outermost strap across x on this side
  set column [odb::Rect]
  $column init $x1 [$::core yMin] $x2 [$::core yMax]
  set strap NULL
  foreach sbox [tm2_shapes $net $column] {
    if {[$sbox isVia] || [$sbox xMin] > $x1 || [$sbox xMax] < $x2} {
      continue
    }
    if {$strap eq "NULL" || ($side eq "north" && [$sbox yMax] > [$strap yMax])
        || ($side eq "south" && [$sbox yMin] < [$strap yMin])} {
      set strap $sbox
    }
  }
  if {$strap eq "NULL"} {
    error "no [$net getName] strap on $::top_supply_layer crosses x = [ord::dbu_to_microns $x] um"
  }
  if {$side eq "north"} {
    set y1 [$strap yMin]
    set y2 [$::die yMax]
    set pin_y1 [$::core yMax]
    set pin_y2 $y2
  } else {
    set y1 [$::die yMin]
    set y2 [$strap yMax]
    set pin_y1 $y1
    set pin_y2 [$::core yMin]
  }

  # Open the other rails around the stub
  set window [odb::Rect]
  $window init [expr {$x1 - $clearance}] $y1 [expr {$x2 + $clearance}] $y2
  set opened {}
  foreach other $::supplies {
    if {$other eq [$net getName]} {
      continue
    }
    foreach sbox [tm2_shapes [$::block findNet $other] $window] {
      if {![$sbox isVia]} {
        set swire [$sbox getSWire]
        set type [$sbox getWireShapeType]
        if {[$sbox xMin] < [$window xMin]} {
          odb::dbSBox_create $swire $::tm2 [$sbox xMin] [$sbox yMin] [$window xMin] [$sbox yMax] $type
        }
        if {[$sbox xMax] > [$window xMax]} {
          odb::dbSBox_create $swire $::tm2 [$window xMax] [$sbox yMin] [$sbox xMax] [$sbox yMax] $type
        }
        lappend opened $other
      }
      odb::dbSBox_destroy $sbox
    }
  }

  # Draw the stub and its pin
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $::tm2 $x1 $y1 $x2 $y2 STRIPE
  set bterm [$::block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $::tm2 $x1 $pin_y1 $x2 $pin_y2
  $bpin setPlacementStatus FIRM
  puts [format "%s tap on the %s edge at x = %.2f um, %.1f um wide, stub from y = %.2f to %.2f um,\
    opened: %s" [$net getName] $side [ord::dbu_to_microns $x] [ord::dbu_to_microns $width] \
    [ord::dbu_to_microns $y1] [ord::dbu_to_microns $y2] [expr {[llength $opened] ? [lsort -unique $opened] : "none"}]]
}

# Remove any supply pin, then draw the twelve taps
foreach name $supplies {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  foreach side {north south} {
    foreach x [tap_positions $name $side] {
      draw_tap $net $x $side
    }
  }
}
