# Top ports

# Place the ports at their fixed positions
source [file join $flow_dir .. pins.tcl]

# Stop on any port that the positions leave out
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports have no fixed position, such as [lrange $unplaced 0 4]"
}
