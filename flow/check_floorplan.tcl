# Floorplan check

set flow_dir [file dirname [file normalize [info script]]]
set failures 0
set passes 0

# Record one rule's outcome
proc rule {name ok detail} {
  if {$ok} {
    incr ::passes
    puts "PASS $name: $detail"
  } else {
    incr ::failures
    puts "FAIL $name: $detail"
  }
}

# Convert database units
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Read one value of a table in a limits file
proc limit_value {file table key} {
  set section ""
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> name]} {
      set section $name
    } elseif {$section eq $table && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> value]} {
      close $handle
      return $value
    }
  }
  close $handle
  error "$file has no $key in \[$table\]"
}

# Index of a routing layer, from Metal1 up
proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Side of a box that its pins' centre lies nearest to
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set dx [expr {($sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0) / [$box getDX]}]
  set dy [expr {($sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0) / [$box getDY]}]
  if {abs($dx) > abs($dy)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

# Edge of the die that a port's pins touch
proc port_edge {bterm die} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
    }
  }
  return inside
}

# Standard cells that overlap a box
proc cells_in {block box} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]
        && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Check a partition
proc check_partition {block} {
  global part_utilization part_utilization_tolerance part_aspect part_aspect_tolerance
  global part_sram_halo part_port_side part_pin_layers part_max_signal_layer
  global part_supply_pin_layer row_height limits_dir

  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

  # Check utilization over the core, macros included
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$used / $core_area}]
  rule utilization [expr {abs($utilization - $part_utilization) <= $part_utilization_tolerance}] \
    [format "%.1f%% of a %.2f x %.2f um core, aim %.0f%% +- %.0f" [expr {100 * $utilization}] \
      [um [$core dx]] [um [$core dy]] [expr {100 * $part_utilization}] [expr {100 * $part_utilization_tolerance}]]

  # Check the aspect ratio
  set aspect [expr {double([$die dx]) / [$die dy]}]
  rule aspect [expr {abs($aspect - $part_aspect) <= $part_aspect_tolerance}] \
    [format "die %.2f x %.2f um is %.3f:1, aim %.2f +- %.2f" [um [$die dx]] [um [$die dy]] $aspect \
      $part_aspect $part_aspect_tolerance]

  # Check each SRAM's orientation, edge and pin side
  set wanted {
    RM_IHPSG13_1P_512x64_c2_bm_bist {R0 north south}
    RM_IHPSG13_1P_256x32_c2_bm_bist {MX south north}
  }
  set row_dbu [ord::microns_to_dbu $row_height]
  lassign $part_sram_halo halo_x halo_y
  foreach {master_name want} $wanted {
    lassign $want orientation edge pins
    set insts [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}
    }]
    rule "$master_name count" [expr {[llength $insts] == 1}] "[llength $insts] found, 1 wanted"
    foreach inst $insts {
      set name [$inst getName]
      set box [$inst getBBox]
      rule "$name orientation" [expr {[$inst getOrient] eq $orientation}] \
        "[$inst getOrient], $orientation wanted"
      if {$edge eq "north"} {
        set gap [expr {[$core yMax] - [$box yMax]}]
      } else {
        set gap [expr {[$box yMin] - [$core yMin]}]
      }
      set west_gap [expr {[$box xMin] - [$core xMin]}]
      rule "$name edge" [expr {$gap >= 0 && $gap < $row_dbu && $west_gap == 0}] \
        [format "%.2f um from the %s edge and %.2f um from the west edge of the core" \
          [um $gap] $edge [um $west_gap]]
      set side [pin_side $inst]
      rule "$name pins" [expr {$side eq $pins}] "pins face $side, $pins wanted"
      set halo [odb::Rect]
      $halo init [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}] \
        [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}] \
        [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}] \
        [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]
      set intruders [cells_in $block $halo]
      rule "$name halo" [expr {[llength $intruders] == 0}] \
        [format "%d cells within %.1f x %.1f um of it %s" [llength $intruders] $halo_x $halo_y \
          [lrange $intruders 0 2]]
    }
  }

  # Check the ports' side and layers
  set wrong_side {}
  set wrong_layer {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    if {[port_edge $bterm $die] ne $part_port_side} {
      lappend wrong_side [$bterm getName]
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni $part_pin_layers} {
          lappend wrong_layer [$bterm getName]
        }
      }
    }
  }
  rule "port side" [expr {$count > 0 && [llength $wrong_side] == 0}] \
    "[expr {$count - [llength $wrong_side]}] of $count ports on the $part_port_side edge [lrange $wrong_side 0 2]"
  rule "port layers" [expr {[llength $wrong_layer] == 0}] \
    "ports on $part_pin_layers, others: [lrange $wrong_layer 0 2]"

  # Check the supply nets and their pins
  foreach net_name {VDD_TRK VSS} {
    set net [$block findNet $net_name]
    set layers {}
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    set layers [lsort -unique $layers]
    rule "$net_name pins" [expr {$layers eq [list $part_supply_pin_layer]}] \
      "supply pins on [expr {$layers eq {} ? {nothing} : $layers}], $part_supply_pin_layer wanted"
  }

  # Check the routing layers against the limits
  set limits [file join $limits_dir trk_part.limits.toml]
  check_layers $block $limits $part_max_signal_layer $part_supply_pin_layer
}

# Check the top
proc check_top {block} {
  global top_part_halo top_channel_min top_max_signal_layer
  global top_supply_layer top_tap_clearance limits_dir

  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Check the die against the outline's aim: an aspect ratio, or a slot to fit
  set outline [::trk_outline::name]
  set figures [::trk_outline::figures $outline]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  lassign [dict get $figures aim] aim first second
  switch $aim {
    aspect {
      rule aspect [expr {abs($aspect - $first) <= $second}] \
        [format "die %.2f x %.2f um is %.3f:1, aim %.2f +- %.2f for %s" [um [$die dx]] [um [$die dy]] $aspect \
          $first $second $outline]
    }
    slot {
      rule slot [expr {[um [$die dx]] <= $first + 1e-6 && [um [$die dy]] <= $second + 1e-6}] \
        [format "die %.2f x %.2f um (%.3f:1), slot %.2f x %.2f for %s" [um [$die dx]] [um [$die dy]] $aspect \
          $first $second $outline]
    }
    default {
      rule aim 0 "$outline has no aim that the check knows: [dict get $figures aim]"
    }
  }
  lassign [dict get $figures die] die_width die_height
  rule die [expr {abs([um [$die dx]] - $die_width) < 0.005 && abs([um [$die dy]] - $die_height) < 0.005}] \
    [format "die %.2f x %.2f um, %s's is %.2f x %.2f" [um [$die dx]] [um [$die dy]] $outline $die_width $die_height]

  # Check the partitions' corners, orientations and port sides
  set by_name {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "trk_part"} {
      dict set by_name [$inst getName] $inst
    }
  }
  set partitions [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
  rule "partition count" [expr {[llength $partitions] == 4}] "[llength $partitions] found, 4 wanted"
  if {[llength $partitions] != 4} {
    return
  }
  set wanted {{NW R0 east} {NE MY west} {SW MX east} {SE R180 west}}
  set halo [ord::microns_to_dbu $top_part_halo]
  foreach partition $partitions want $wanted {
    lassign $want corner orientation side
    set name [$partition getName]
    set box [$partition getBBox]
    rule "$name orientation" [expr {[$partition getOrient] eq $orientation}] \
      "[$partition getOrient], $orientation wanted for the $corner corner"
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set die_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set die_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set at [expr {$centre_y > $die_y ? "N" : "S"}][expr {$centre_x > $die_x ? "E" : "W"}]
    rule "$name corner" [expr {$at eq $corner}] "in the $at corner, $corner wanted"
    set pins [pin_side $partition]
    rule "$name ports" [expr {$pins eq $side}] "ports face $pins, $side wanted (the spine)"
    set keepout [odb::Rect]
    $keepout init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    set intruders [cells_in $block $keepout]
    rule "$name halo" [expr {[llength $intruders] == 0}] \
      [format "%d cells within %.1f um of it %s" [llength $intruders] $top_part_halo [lrange $intruders 0 2]]
  }

  # Find the spine and the channel between the partitions
  lassign $partitions north_west north_east south_west south_east
  set spine_lx [[$north_west getBBox] xMax]
  set spine_ux [[$north_east getBBox] xMin]
  set channel_ly [[$south_west getBBox] yMax]
  set channel_uy [[$north_west getBBox] yMin]
  set channel [um [expr {$channel_uy - $channel_ly}]]
  set spine [um [expr {$spine_ux - $spine_lx}]]
  rule spine [expr {abs($spine - [dict get $figures spine]) < 0.005}] \
    [format "%.2f um between the partition columns, %s's is %.2f" $spine $outline [dict get $figures spine]]
  rule channel [expr {$channel >= $top_channel_min}] \
    [format "%.2f um between the partition rows, at least %.2f wanted" $channel $top_channel_min]

  # Check each port group's edge and span
  set groups {
    {tx_in_*} west channel
    {tx_out_*} east channel
    {est_* apb_* pclk presetn trk_pwr_*} east channel
    {wgt_*} north spine
    {smp_* clk rst_n scan_* test_mode} south spine
  }
  foreach {patterns edge span} $groups {
    set bad {}
    set count 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
        continue
      }
      incr count
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {$span eq "channel"} {
        set inside [expr {[$box yMin] >= $channel_ly && [$box yMax] <= $channel_uy}]
      } else {
        set inside [expr {[$box xMin] >= $spine_lx && [$box xMax] <= $spine_ux}]
      }
      if {[port_edge $bterm $die] ne $edge || !$inside} {
        lappend bad $name
      }
    }
    rule "ports $patterns" [expr {$count > 0 && [llength $bad] == 0}] \
      "[expr {$count - [llength $bad]}] of $count on the $edge edge within the $span [lrange $bad 0 2]"
  }

  # Check that each transmit bit leaves at the height where it enters
  set mismatched {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match tx_in_* $name]} {
      continue
    }
    set partner [$block findBTerm [string map {tx_in_ tx_out_} $name]]
    if {$partner eq "NULL"} {
      lappend mismatched $name
      continue
    }
    set entry [[lindex [$bterm getBPins] 0] getBBox]
    set exit [[lindex [$partner getBPins] 0] getBBox]
    if {[$entry yMin] != [$exit yMin] || [$entry yMax] != [$exit yMax]} {
      lappend mismatched $name
    }
  }
  rule "tx heights" [expr {[llength $mismatched] == 0}] \
    "[llength $mismatched] transmit bits leave at another height [lrange $mismatched 0 2]"

  # Check the four TopMetal2 taps of each rail, two north and two south
  # Each pin lies on the die's edge, over its region, with no other rail's metal on that layer
  # between it and the edge: VDD over the spine, VDD_TRK over the partitions, VSS at a
  # partition's inner edge.
  set clearance [ord::microns_to_dbu $top_tap_clearance]
  foreach {net_name region} {VDD spine VDD_TRK partitions VSS "partition edges"} {
    set bterm [$block findBTerm $net_name]
    set north 0
    set south 0
    set misplaced {}
    set places {}
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          set place [format "(%.2f, %.2f)" [um $x] [um $y]]
          lappend places $place
          if {[[$box getTechLayer] getName] ne $top_supply_layer} {
            lappend misplaced "$place on [[$box getTechLayer] getName]"
          }
          if {[$box yMax] == [$die yMax]} {
            incr north
            set path [list [$box xMin] [$box yMin] [$box xMax] [$die yMax]]
          } elseif {[$box yMin] == [$die yMin]} {
            incr south
            set path [list [$box xMin] [$die yMin] [$box xMax] [$box yMax]]
          } else {
            lappend misplaced "$place off the north and south edges"
            continue
          }
          switch $region {
            spine {
              set inside [expr {[$box xMin] >= $spine_lx && [$box xMax] <= $spine_ux}]
            }
            partitions {
              set inside 0
              foreach partition $partitions {
                set part [$partition getBBox]
                if {[$box xMin] >= [$part xMin] && [$box xMax] <= [$part xMax]} {
                  set inside 1
                }
              }
            }
            default {
              set inside [expr {[$box xMin] <= $spine_lx && [$box xMax] >= $spine_lx
                || [$box xMin] <= $spine_ux && [$box xMax] >= $spine_ux}]
            }
          }
          if {!$inside} {
            lappend misplaced "$place not over the $region"
          }
          lassign $path x1 y1 x2 y2
          foreach other {VDD VDD_TRK VSS} {
            if {$other eq $net_name} {
              continue
            }
            foreach swire [[$block findNet $other] getSWires] {
              foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $top_supply_layer
                    && [$sbox xMax] > $x1 - $clearance && [$sbox xMin] < $x2 + $clearance
                    && [$sbox yMax] > $y1 && [$sbox yMin] < $y2} {
                  lappend misplaced "$place behind $other"
                }
              }
            }
          }
        }
      }
    }
    rule "$net_name taps" [expr {$north == 2 && $south == 2 && [llength $misplaced] == 0}] \
      "$north north and $south south on $top_supply_layer over the $region, at [join $places {, }]\
      [expr {[llength $misplaced] ? "faults: [join [lrange [lsort -unique $misplaced] 0 3] {; }]" : ""}]"
  }

  # Check that each clamp sits next to its partition pin
  set far {}
  set count 0
  foreach partition $partitions {
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[[$inst getMaster] getName] ne "sg13g2_and2_1"} {
          continue
        }
        incr count
        set pin [$iterm getBBox]
        set cell [$inst getBBox]
        set distance [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
          + abs(([$cell yMin] + [$cell yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]
        if {$distance > [ord::microns_to_dbu [expr {$top_part_halo + 40.0}]]} {
          lappend far [$inst getName]
        }
      }
    }
  }
  rule clamps [expr {$count > 0 && [llength $far] == 0}] \
    [format "%d of %d clamps within %.0f um of their partition pins %s" [expr {$count - [llength $far]}] \
      $count [expr {$top_part_halo + 40.0}] [lrange $far 0 2]]

  # Check the routing layers against the limits
  set limits [file join $limits_dir $outline.limits.toml]
  check_layers $block $limits $top_max_signal_layer $top_supply_layer
}

# Check the highest signal and supply layers against the settings and the limits
proc check_layers {block limits max_signal supply} {
  set limit_signal [limit_value $limits routing top_layer]
  set limit_supply [limit_value $limits routing top_supply_layer]
  rule "signal layer setting" [expr {$max_signal eq $limit_signal}] \
    "flow routes signals up to $max_signal, limits allow $limit_signal"
  rule "supply layer setting" [expr {$supply eq $limit_supply}] \
    "flow puts supply pins on $supply, limits name $limit_supply"
  set max_level [layer_level $max_signal]
  set above {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[layer_level [[$box getTechLayer] getName]] > $max_level} {
            lappend above [$net getName]
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      # The decoder's opcodes 4, 5 and 8 are points and rectangles of wire, and 12 ends a wire.
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set opcode [$decoder next]] != 12} {
        if {$opcode in {4 5 8} && [layer_level [[$decoder getLayer] getName]] > $max_level} {
          lappend above [$net getName]
          break
        }
      }
    }
  }
  rule "signal layers" [expr {[llength $above] == 0}] \
    "[llength [lsort -unique $above]] signal nets above $max_signal [lrange [lsort -unique $above] 0 2]"
}

# Check the scan chains, or say that they are not checked
proc check_chains {block} {
  set scan_cells 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr scan_cells
    }
  }
  set asked [expr {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS)}]
  if {!$asked} {
    puts "NOTE chains: scan chains are not checked yet ($scan_cells scan flops present)"
    return
  }
  rule chains 0 "scan chains are not checked yet: no chain trace is written ($scan_cells scan flops present)"
}

if {[catch {
  source [file join $flow_dir settings.tcl]
  source [file join $flow_dir outlines.tcl]
  set limits_dir [file join $flow_dir .. signoff]
  set level $::env(LEVEL)
  if {$level ni {trk_part organdy_trk}} {
    error "LEVEL must be trk_part or organdy_trk, not $level"
  }

  # Read the kit and the placed design
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  if {$level eq "organdy_trk"} {
    read_lef $::env(PART_LEF)
  }
  read_def $::env(DEF)
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    error "the DEF holds [$block getName], not $level"
  }

  puts "Checking $level in $::env(DEF)"
  if {$level eq "trk_part"} {
    check_partition $block
  } else {
    check_top $block
  }
  check_chains $block
} message]} {
  puts "FAIL check: $message"
  exit 1
}

puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
