# Partition scan chains

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chain_count 4
set scan_enable_port scan_en

# Registers of the two-flop synchronizers, which no chain may end on
set scan_synchronizer_patterns {*.meta_q* *.sync_q*}

# Net of a port, made if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Net on an instance's output, made if the pin is open
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Replace every flop with its scan twin, enable on scan_en
# The twin takes the flop's name and nets. The scan inputs stay open until stitching.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $block $::scan_enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master_name]} {
      [$inst findITerm SCE] connect $enable
      continue
    }
    if {![string match sg13g2_df* $master_name]} {
      continue
    }
    if {![dict exists $::scan_twins $master_name]} {
      error "scan: [$inst getName] is a $master_name, which has no scan twin"
    }
    set twin [$db findMaster [dict get $::scan_twins $master_name]]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin "${name}_scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_inst findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped for their scan twins"
}

# Whether a register is a synchronizer stage
proc is_synchronizer {name} {
  foreach pattern $::scan_synchronizer_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Follow each synchronizer's first stage by its second, and end on neither
# The first stage's output then reaches only the second stage, in shift as in capture.
proc keep_synchronizers_inside {order} {
  foreach name $order {
    if {[string match *.meta_q* $name]} {
      set partner [string map {.meta_q .sync_q} $name]
      set index [lsearch -exact $order $partner]
      if {$index >= 0} {
        set order [lreplace $order $index $index]
        set order [linsert $order [expr {[lsearch -exact $order $name] + 1}] $partner]
      }
    }
  }
  set last [expr {[llength $order] - 1}]
  while {[is_synchronizer [lindex $order $last]]} {
    incr last -1
  }
  if {$last < [llength $order] - 1} {
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  }
  return $order
}

# Order flops along stripes, turning at each stripe's end
# An even count of stripes brings the chain back to the east edge, where its ports lie.
proc serpentine {flops low high} {
  set stripes [expr {2 * max(1, round(($high - $low) / 32.0))}]
  set height [expr {($high - $low) / $stripes + 1e-6}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members {}
    foreach flop $flops {
      lassign $flop name x y
      if {min($stripes - 1, int(($y - $low) / $height)) == $stripe} {
        lappend members $flop
      }
    }
    set direction [expr {$stripe % 2 == 0 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -real -index 1 $direction $members]
  }
  return $order
}

# Stitch the scan flops into balanced chains by location
# Each chain holds one band of rows. scan_in[c] feeds the first flop, each Q the next SCD, and the
# last Q drives scan_out[c] in place of the RTL's tie.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]

  # Collect the flops at their global placement
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list [$inst getName] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  set flops [lsort -real -decreasing -index 2 $flops]
  set total [llength $flops]

  # Cut the rows into bands of equal flop counts, from north to south
  set chains {}
  set start 0
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $::scan_chain_count}]
    set band [lrange $flops $start [expr {$end - 1}]]
    set order [lmap flop [serpentine $band [lindex $band end 2] [lindex $band 0 2]] {lindex $flop 0}]
    lappend chains [keep_synchronizers_inside $order]
    set start $end
  }

  # Wire each chain
  set chain 0
  foreach order $chains {
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach name $order {
      set inst [$block findInst $name]
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $previous
      set previous [output_net $block $inst Q]
    }
    connect_scan_out $block "scan_out\[$chain\]" $previous
    puts [format "scan: chain %d has %d flops, %s to %s" $chain [llength $order] [lindex $order 0] \
      [lindex $order end]]
    incr chain
  }
  remove_idle_ties $block
}

# Drive a scan output from the last flop of its chain
# The RTL ties the port low through a buffer: that buffer now takes the chain's end.
proc connect_scan_out {block port net} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver NULL
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
}

# Remove tie cells left without loads
proc remove_idle_ties {block} {
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] == 1
          && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        break
      }
    }
  }
}

# Cells that pass a scan path on unchanged or inverted
proc scan_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    return buffer
  }
  if {[string match sg13g2_inv_* $master]} {
    return inverter
  }
  return ""
}

# Scan inputs and ports reached from a net through repeaters, with their polarity
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop [$inst getName] $inverted]
        continue
      }
      set kind [scan_repeater $inst]
      if {$kind ne ""} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
          }
        }
      }
    }
  }
  return $found
}

# Trace every chain from its scan input and write the order
# Each line holds chain, position from scan_in, instance, scan input pin and scan output pin.
proc write_scan_chains {path} {
  set block [ord::get_db_block]
  set handle [open $path w]
  puts $handle "# Generated by flow/trk_part/scan.tcl from the design [$block getName]"
  puts $handle "# chain position instance scan_in_pin scan_out_pin"
  set traced 0
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    set inverted 0
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        close $handle
        error "scan: chain $chain breaks at position $position, with [llength $loads] scan loads"
      }
      lassign [lindex $loads 0] kind name polarity
      set inverted [expr {$inverted ^ $polarity}]
      if {$kind eq "port"} {
        break
      }
      set plain [string map {\\ {}} $name]
      puts $handle "$chain $position $plain $plain/SCD $plain/Q"
      set net [[[$block findInst $name] findITerm Q] getNet]
      incr position
      incr traced
    }
    if {$name ne "scan_out\[$chain\]" || $inverted} {
      close $handle
      error "scan: chain $chain ends on $name, inverted $inverted"
    }
    puts $handle "# chain $chain: scan_in\[$chain\] -> $position flops -> scan_out\[$chain\], not inverted"
  }
  close $handle
  puts "scan: $traced flops traced on $::scan_chain_count chains into $path"
}
