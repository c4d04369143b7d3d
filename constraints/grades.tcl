# Speed grades: clock periods, port budgets and the bounds derived from them
#
# Every SDC of both levels takes its figures from here, for the grade that
# TRK_GRADE names (a sign-off mode's vars, or the environment of the flow and
# the project's checks). An unset or unknown grade stops the SDC.
#
# Given figures (ns), from the specification's grades:
#   period        clk, four cycles an element sample
#   pclk          APB clock, 50 MHz at every grade
#   tester        scan shift clock, 25 MHz at every grade
#   apb           the APB master's budget against pclk, at every grade
#   tx smp wgt est
#                 budgets that the chip's neighbours take of the period, the
#                 base grade's times 7.8125/8.680 at the 128 MHz grade,
#                 rounded up to 10 ps
#   part_outside  the top's share of the period at the partition's ports:
#                 5.5 ns at 8.680 ns, scaled with the period like the
#                 chip's neighbours and rounded up to 10 ps
#
# Derived figures (ns), each by its rule:
#   half          half the clk period, rounded up to 10 ps: the scan ports'
#                 and test_mode's budget in the functional modes
#   pclk_half     half the pclk period: the budget of the chain on pclk
#   tester_half   half the tester's period: every port's budget in shift
#   in_cycle      a path that must end within one clk cycle (the resets,
#                 trk_pwr_good, trk_pwr_req): the period less the setup
#                 uncertainty (0.3 ns) and 0.38 ns for the receiving
#                 register's setup time and the spread of clk arrivals at
#                 the receiving registers, rounded down to 10 ps
#   crossing      a path of the APB crossing, in either direction: the same
#                 rule on the shorter of the two clocks' periods, so that it
#                 ends within one cycle of either clock
#   scan_through  a partition scan output through the clamps to scan_out:
#                 in_cycle inside the block after the half period that the
#                 scan_out budget leaves outside
#   part_rst      the partition's rst_n from the sequencer: the period less
#                 the top's share and the setup uncertainty, rounded down to
#                 10 ps, so that the top keeps the same share as at the
#                 other inputs

namespace eval ::trk_grade {
  variable given {
    base {period 8.68   pclk 20.0 tester 40.0 apb 8.0 tx 4.3  smp 3.5  wgt 3.9  est 4.6  part_outside 5.5}
    g128 {period 7.8125 pclk 20.0 tester 40.0 apb 8.0 tx 3.88 smp 3.16 wgt 3.52 est 4.15 part_outside 4.96}
  }

  # Round to 10 ps, after clearing the binary fraction's last digits
  proc down {value} { expr {floor(round($value * 1e6) / 1e4) / 100.0} }
  proc up {value} { expr {ceil(round($value * 1e6) / 1e4) / 100.0} }

  # Name the grade, from a Tcl variable or the environment
  proc name {} {
    if {[info exists ::TRK_GRADE]} { return $::TRK_GRADE }
    if {[info exists ::env(TRK_GRADE)]} { return $::env(TRK_GRADE) }
    error "constraints: TRK_GRADE names no speed grade (one of [dict keys $::trk_grade::given])"
  }

  # Give every figure of the grade
  proc figures {{grade ""}} {
    variable given
    if {$grade eq ""} { set grade [name] }
    if {![dict exists $given $grade]} {
      error "constraints: unknown speed grade '$grade' (one of [dict keys $given])"
    }
    set g [dict get $given $grade]
    set period [dict get $g period]
    set setup_uncertainty 0.3
    set receive 0.38
    dict set g grade $grade
    dict set g half [up [expr {$period / 2.0}]]
    dict set g pclk_half [up [expr {[dict get $g pclk] / 2.0}]]
    dict set g tester_half [up [expr {[dict get $g tester] / 2.0}]]
    dict set g in_cycle [down [expr {$period - $setup_uncertainty - $receive}]]
    dict set g crossing [down [expr {min($period, [dict get $g pclk]) - $setup_uncertainty - $receive}]]
    dict set g scan_through [down [expr {[dict get $g in_cycle] + $period / 2.0}]]
    dict set g part_rst [down [expr {$period - [dict get $g part_outside] - $setup_uncertainty}]]
    return $g
  }
}

# Give one figure of the grade in force
proc grade_figure {key} {
  set g [::trk_grade::figures]
  if {![dict exists $g $key]} { error "constraints: no figure '$key' in speed grade [dict get $g grade]" }
  dict get $g $key
}
