# Placed block check

set faults 0
proc fault {text} {
  incr ::faults
  puts "FAULT: $text"
}

# Read the views and the placed block
foreach lef $::env(CHECK_LEF) {
  read_lef $lef
}
foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(CHECK_DEF)

# Count queries that find nothing while the constraints are read
# A constraint whose object list is empty is dropped with a warning only, so
# each query command is wrapped to count its empty answers.
set unmatched 0
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      incr ::unmatched
      fault "QUERY [lindex $args end] matches nothing"
    }
    return $found
  }]
}
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
puts "constraints: $unmatched queries match nothing"

# Find unconstrained endpoints
set report [file join [file dirname $::env(CHECK_REPORT)] check_setup.txt]
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set unconstrained [regexp -all -line {^  \S} [read $stream]]
close $stream
if {$unconstrained} {
  fault "$unconstrained unconstrained endpoints, listed in $report"
}
puts "timing: $unconstrained unconstrained endpoints"

# Check each macro's place
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fault "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# Check that every supply pin is on a supply net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      fault "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    } elseif {[$net getSigType] ne $kind} {
      fault "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
puts "supplies: $supply_pins supply pins checked"

# Write the verdict
set stream [open $::env(CHECK_REPORT) w]
puts $stream "faults $faults"
close $stream
puts "placed block check: $faults faults"
if {$faults} {
  exit 1
}
