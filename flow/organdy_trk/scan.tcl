# Top scan chains

# Swap every flop of the top for its scan twin, scan enable joined and scan data open
# The kit's scan flops have two pins more than the plain ones, so a master swap is refused.
# Each flop is built anew under its own name and takes over its connections.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $twins $name]} {
      continue
    }
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $twins $name]] $inst_name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr count
  }
  puts "Swapped $count flops for scan flops"
}

# Find the scan flops behind one clock port, through buffers, inverters and clock gates
proc scan_flops_of_clock {port} {
  set block [ord::get_db_block]
  set flops {}
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdfrbpq_* $master] && $pin eq "CLK"} {
        lappend flops $inst
      } elseif {[string match sg13g2_*lgcp_* $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $flops
}

# Group a synchronizer's first stage with the stage that it feeds, so no chain link leaves it
proc scan_units {flops} {
  set in_set {}
  foreach flop $flops {
    dict set in_set $flop 1
  }
  set follower {}
  foreach flop $flops {
    if {![string match *meta_q* [$flop getName]]} {
      continue
    }
    # Follow buffers that timing-driven placement may have put between the stages
    set next ""
    set nets [list [[$flop findITerm Q] getNet]]
    while {$next eq "" && [llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[dict exists $in_set $load] && [[$iterm getMTerm] getName] eq "D"} {
          set next $load
        } elseif {[$iterm getIoType] eq "INPUT" && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
          lappend nets [[$load getFirstOutput] getNet]
        }
      }
    }
    if {$next eq ""} {
      error "synchronizer stage [$flop getName] feeds no second stage"
    }
    dict set follower $flop $next
  }
  set taken [dict values $follower]
  set units {}
  foreach flop $flops {
    if {$flop in $taken} {
      continue
    }
    set unit [list $flop]
    if {[dict exists $follower $flop]} {
      lappend unit [dict get $follower $flop]
    }
    lassign [$flop getLocation] x y
    lappend units [list $x $y $unit]
  }
  return $units
}

# Order units in vertical strips of about 40 um, up one strip and down the next
# An even number of strips starts and ends each chain at the south edge, where its ports are.
proc scan_serpentine {units} {
  set xs [lmap unit $units {lindex $unit 0}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set strips [expr {max(2, 2 * int(round(($x_max - $x_min) / [ord::microns_to_dbu 80.0])))}]
  set width [expr {($x_max - $x_min + 1.0) / $strips}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set strip [expr {int(($x - $x_min) / $width)}]
    set key [expr {$strip % 2 == 0 ? $y : -$y}]
    lappend keyed [list $strip $key $unit]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[lindex $item 2 2]
  }
  return $order
}

# Follow a reset net back through buffers to a tie cell or to logic
proc reset_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "none"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return "tie"
    }
    if {![string match sg13g2_buf_* $master]} {
      return "logic"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "none"
}

# Move the last flop that has a reset to the chain's end
# A flop without reset (its RESET_B on a tie cell) would leave scan_out
# unknown in functional mode until its first load, so no chain ends on one.
# Synchronizer stages stay where they are, next to each other.
proc end_on_reset_flop {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $flops $index]
    if {[string match *meta_q* [$flop getName]] || [string match *sync_q* [$flop getName]]} {
      continue
    }
    if {[reset_source [[$flop findITerm RESET_B] getNet]] ne "logic"} {
      continue
    }
    return [concat [lreplace $flops $index $index] [list $flop]]
  }
  error "no flop with a reset to end the chain on"
}

# Stitch one chain from its scan input port to the buffer of its scan output port
proc stitch_chain {chain flops file} {
  set flops [end_on_reset_flop $flops]
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  set position 0
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
    if {$previous eq "NULL"} {
      error "scan flop [$flop getName] drives nothing"
    }
    puts $file [format "%d %d %s scan_in\[%d\] scan_out\[%d\]" $chain $position \
      [string map {\\ {}} [$flop getName]] $chain $chain]
    incr position
  }

  # Take the output buffer off the tie cell that held the port low
  set driver [[$scan_out getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [[$driver getInst] findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[$tie_net getFirstOutput] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "Chain $chain: [llength $flops] flops from scan_in\[$chain\] to scan_out\[$chain\]"
}

# Stitch two balanced clk chains, west and east, and one pclk chain, each by location
proc stitch_scan_chains {path} {
  set clk_units [lsort -integer -index 0 [scan_units [scan_flops_of_clock clk]]]
  set pclk_units [scan_units [scan_flops_of_clock pclk]]
  set clk_count 0
  foreach unit $clk_units {
    incr clk_count [llength [lindex $unit 2]]
  }
  set west {}
  set east {}
  set taken 0
  foreach unit $clk_units {
    if {$taken < $clk_count / 2} {
      lappend west $unit
      incr taken [llength [lindex $unit 2]]
    } else {
      lappend east $unit
    }
  }

  set file [open $path w]
  puts $file "# Generated by flow/organdy_trk/scan.tcl: chain position instance scan_in scan_out, position 0 next to scan_in"
  stitch_chain 0 [scan_serpentine $west] $file
  stitch_chain 1 [scan_serpentine $east] $file
  stitch_chain 2 [scan_serpentine $pclk_units] $file
  close $file

  # Stop on any scan flop that no chain took
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]
        && [[$inst findITerm SCD] getNet] eq "NULL"} {
      incr open
    }
  }
  if {$open > 0} {
    error "$open scan flops are on no chain"
  }
}
