# Spare cell groups

# Logic cells of the level, as the places that a late change may need to reach
proc spare_logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    if {[string match spare_* [$inst getName]] || [regexp {^sg13g2_(fill|decap|tie|antenna)} [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Place one group of spares at each tile of the pitch that holds logic
# A group stands at the logic cell nearest the tile's logic centroid, so that legalization finds
# it a place among the logic it serves. Every input is tied low through tie cells of at most
# spare_tie_fanout loads, and every output is left open. Spare flops hang on the clock net given,
# so that the tree builder makes them sinks of a leaf, and their reset is tied active. Gates,
# diodes, ties and tie nets are kept from repair; the flops stay free, because the tree builder
# cannot reconnect a don't-touch sink.
proc place_spare_groups {pitch clock_net} {
  global spare_mix spare_diodes spare_tie_fanout spare_min_tile_cells row_height
  set db [ord::get_db]
  set block [ord::get_db_block]
  set pitch_dbu [ord::microns_to_dbu $pitch]
  set row_dbu [ord::microns_to_dbu $row_height]
  set core [$block getCoreArea]

  # Gather the logic of each tile
  set tiles {}
  foreach inst [spare_logic_cells $block] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend tiles [list [expr {($x - [$core xMin]) / $pitch_dbu}] [expr {($y - [$core yMin]) / $pitch_dbu}]] \
      [list $inst $x $y]
  }

  # Anchor a group in each tile with enough logic
  set anchors {}
  foreach tile [lsort -dictionary [dict keys $tiles]] {
    set members [dict get $tiles $tile]
    if {[llength $members] < $spare_min_tile_cells} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set nearest {}
    set best -1
    foreach member $members {
      lassign $member inst x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $inst
      }
    }
    lappend anchors $nearest
  }

  # Create the groups
  set tie_master [$db findMaster sg13g2_tielo]
  set diode_master [$db findMaster sg13g2_antennanp]
  set clock NULL
  if {$clock_net ne ""} {
    set clock [$block findNet $clock_net]
    if {$clock eq "NULL"} {
      error "spares: no clock net $clock_net"
    }
  }
  set group 0
  set created 0
  foreach anchor $anchors {
    set prefix [format "spare_%02d" $group]
    lassign [$anchor getLocation] x y
    set orient [$anchor getOrient]
    set row_x $x
    set members {}

    # Place the group's cells in two rows from the anchor
    set cells {}
    foreach {cell count} $spare_mix {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells $cell
      }
    }
    for {set index 0} {$index < $spare_diodes} {incr index} {
      lappend cells sg13g2_antennanp
    }
    set counts {}
    set half [expr {[llength $cells] / 2}]
    foreach cell $cells {
      set kind [regsub {^sg13g2_} $cell ""]
      dict incr counts $kind
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        error "spares: no cell $cell"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_[dict get $counts $kind]]
      if {[llength $members] == $half} {
        set row_x $x
        set y [expr {$y + $row_dbu}]
        set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
      }
      $inst setOrient $orient
      $inst setLocation $row_x $y
      $inst setPlacementStatus PLACED
      set row_x [expr {$row_x + [$master getWidth]}]
      lappend members $inst
    }

    # Tie the inputs and hang the flops on the clock
    set tie_net NULL
    set loads 0
    set ties 0
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        if {[$inst getMaster] eq $diode_master} {
          break
        }
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK" && $clock ne "NULL"} {
          $iterm connect $clock
          continue
        }
        if {$tie_net eq "NULL" || $loads == $spare_tie_fanout} {
          incr ties
          set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$ties]
          $tie setOrient [$anchor getOrient]
          $tie setLocation $row_x [lindex [$anchor getLocation] 1]
          $tie setPlacementStatus PLACED
          set row_x [expr {$row_x + [$tie_master getWidth]}]
          set tie_net [odb::dbNet_create $block ${prefix}_low_$ties]
          [$tie findITerm L_LO] connect $tie_net
          lappend members $tie
          set loads 0
        }
        $iterm connect $tie_net
        incr loads
      }
    }

    # Keep all but the flops from repair
    foreach inst $members {
      if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
    for {set index 1} {$index <= $ties} {incr index} {
      set_dont_touch [get_nets ${prefix}_low_$index]
    }
    incr created [llength $members]
    incr group
  }
  global_connect
  puts "spares: $group groups at a pitch of $pitch um, $created cells with their ties and diodes"
}
