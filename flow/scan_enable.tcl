# Scan enable tree

# Buffers of each level, leaves first
set scan_enable_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_enable_fanout 8

# How a cell passes the enable on: buffer, inverter, or not at all
proc enable_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    return buffer
  }
  if {[string match sg13g2_inv_* $master]} {
    return inverter
  }
  return ""
}

# Centre of a pin in microns
proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Split pins into groups of at most the fanout, halving along the longer side
# Each item is {iterm x y}. A group count that divides the pins evenly keeps every group full.
proc split_pins {items groups} {
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set low_groups [expr {$groups / 2}]
  set low_count [expr {int(ceil(double([llength $items]) * $low_groups / $groups))}]
  concat [split_pins [lrange $sorted 0 [expr {$low_count - 1}]] $low_groups] \
    [split_pins [lrange $sorted $low_count end] [expr {$groups - $low_groups}]]
}

# Place a new cell on the site nearest a point inside the core
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [ord::microns_to_dbu $::site_width]
  set row [ord::microns_to_dbu $::row_height]
  set x_dbu [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [ord::microns_to_dbu $x]))}]
  set y_dbu [expr {max([$core yMin], min([$core yMax] - $row, [ord::microns_to_dbu $y]))}]
  set x_dbu [expr {[$core xMin] + $site * (($x_dbu - [$core xMin]) / $site)}]
  set y_dbu [expr {[$core yMin] + $row * (($y_dbu - [$core yMin]) / $row)}]
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus PLACED
}

# Rebuild the enable's buffers as a tree whose depth follows its fanout
# Repair buffers the enable like any other net, in chains as deep as the die is wide. Here the
# enable pins are grouped by location, eight to a buffer at their centre, and the buffers again,
# until one buffer at the port drives them all. Each level gets a stronger buffer for its longer
# wires. The tree is then kept from repair, which would resize and rebuffer it, and detailed
# placement legalizes its buffers.
proc build_scan_enable_tree {port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]

  # Collect the enable pins behind any buffers and inverter pairs that repair left
  set sinks {}
  set buffers {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [enable_repeater $inst]
      if {$kind ne ""} {
        lappend buffers $inst
        lappend pending [list [[$inst getFirstOutput] getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
      } elseif {$inverted} {
        error "scan: [$inst getName]/[[$iterm getMTerm] getName] takes $port inverted"
      } else {
        lappend sinks $iterm
      }
    }
  }

  # Remove the old buffers and their nets
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  # Build the levels from the leaves up
  set ::scan_enable_cells {}
  set ::scan_enable_nets {}
  set items [lmap iterm $sinks {concat [list $iterm] [pin_centre $iterm]}]
  set level 0
  set created 0
  while 1 {
    set master [[ord::get_db] findMaster [lindex $::scan_enable_masters [expr {min($level, 3)}]]]
    set next {}

    # Give each hardened block's pin a leaf of its own
    # The layout puts an antenna diode beside every block input, which would take a full leaf
    # over the fanout limit.
    set grouped {}
    set cells {}
    foreach item $items {
      if {$level == 0 && [[[[lindex $item 0] getInst] getMaster] isBlock]} {
        lappend grouped [list $item]
      } else {
        lappend cells $item
      }
    }
    set groups [expr {([llength $cells] + $::scan_enable_fanout - 1) / $::scan_enable_fanout}]
    set grouped [concat $grouped [split_pins $cells $groups]]
    foreach group $grouped {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      set name [format "scan_enable_l%d_%d" $level $created]
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm X] connect $net
      foreach item $group {
        [lindex $item 0] connect $net
      }
      place_near $buffer $x $y
      lappend next [list [$buffer findITerm A] $x $y]
      lappend ::scan_enable_cells $name
      lappend ::scan_enable_nets ${name}_net
      incr created
    }
    set items $next
    incr level
    if {[llength $items] == 1} {
      break
    }
  }
  [lindex $items 0 0] connect $root
  global_connect
  set_dont_touch [get_cells $::scan_enable_cells]
  set_dont_touch [get_nets $::scan_enable_nets]
  puts "scan: $port rebuilt over [llength $sinks] pins with $created buffers in $level levels,\
    [llength $buffers] old buffers removed"
}

# Report the enable's tree as the layout holds it
proc report_scan_enable_tree {port} {
  set block [ord::get_db_block]
  set pending [list [list [[$block findBTerm $port] getNet] 0]]
  set buffers 0
  set pins 0
  set widest 0
  set deepest 0
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net depth
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
        continue
      }
      incr fanout
      if {[enable_repeater $inst] ne ""} {
        incr buffers
        lappend pending [list [[$inst getFirstOutput] getNet] [expr {$depth + 1}]]
      } else {
        incr pins
      }
    }
    set widest [expr {max($widest, $fanout)}]
    set deepest [expr {max($deepest, $depth)}]
  }
  puts "scan: $port reaches $pins pins through $buffers buffers, fanout at most $widest, $deepest levels"
}
