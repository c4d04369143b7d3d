# Top outlines: the figures of each outline that are given rather than found
#
# Both outlines hold the same top netlist around the same four partitions, two
# rows of two with their ports facing the spine between the columns and the
# transmit channel between the rows. The top's layout scripts, its checks and
# its views take an outline's figures from here, for the outline that
# TRK_OUTLINE names (the environment of the flow and the project's checks); an
# unset or unknown outline stops them. All else they find by query: the
# partitions' size from their abstract, their places from the core, the spine
# and the channel from the placed partitions, the pin runs' centres from the
# spine, the taps from the partitions' edges and the straps.
#
# Given figures:
#   die           width and height, um
#   spine         width between the partition columns, um: the floorplan
#                 stops if the die and the partitions' abstract give another
#   aim           what the floorplan check holds the die to: {aspect A T}, an
#                 aspect ratio of A +- T, or {slot W H}, at most W x H um
#   grade         the speed grade whose constraints the layout is placed,
#                 clocked and repaired at (constraints/grades.tcl)
#   grades        the grades that sign-off judges the outline at
#   pin_step      step of the weight run (north) and of the sample, clock,
#                 reset and scan run (south), both centred on the spine, um
#   tx_bottom     height of the first transmit pin on both edges, which the
#                 panel's neighbouring tiles meet, um
#   est_bottom    height of the estimate stream's first pin (east), um
#   apb_bottom    height of the APB, load switch run's first pin (east), um
#   spare_pitch   tile of one spare group, um
#   spare_share   least share of the logic cells in spare gates, percent
#   spare_reach   farthest a logic cell may lie from a group's centre, um
#
# organdy_trk: the base outline, 4,200 x 2,100 um, about twice as wide as
#   tall for the 256-element panel (Floorplan in the requirements).
# organdy_trk_compact: the 64-element panel's slot of at most 2,900 x
#   2,100 um. Its spine is derived in the plan (Compact outline): the 321
#   weight pins at 1.92 um need 614.4 um between their outer pins and the
#   partitions' 10 um halos, and the slot gives at most 647.84 um; the die is
#   the widest that keeps the spine's centre, and with it both pin runs, on
#   the 0.48 um tracks.

namespace eval ::trk_outline {
  variable given {
    organdy_trk {
      die {4200.0 2100.0} spine 1947.84 aim {aspect 2.0 0.1} grade g128 grades {base g128}
      pin_step 1.92 tx_bottom 1009.68 est_bottom 1094.94 apb_bottom 969.78
      spare_pitch 450.0 spare_share 2.5 spare_reach 500.0
    }
    organdy_trk_compact {
      die {2899.2 2100.0} spine 647.04 aim {slot 2900.0 2100.0} grade base grades {base}
      pin_step 1.92 tx_bottom 1009.68 est_bottom 1094.94 apb_bottom 969.78
      spare_pitch 250.0 spare_share 2.5 spare_reach 500.0
    }
  }

  # Name the outline, from a Tcl variable or the environment
  proc name {} {
    variable given
    if {[info exists ::TRK_OUTLINE]} {
      set outline $::TRK_OUTLINE
    } elseif {[info exists ::env(TRK_OUTLINE)]} {
      set outline $::env(TRK_OUTLINE)
    } else {
      error "layout: TRK_OUTLINE names no outline (one of [dict keys $given])"
    }
    if {![dict exists $given $outline]} {
      error "layout: TRK_OUTLINE = $outline names no outline (one of [dict keys $given])"
    }
    return $outline
  }

  # Give every figure of the outline
  proc figures {{outline ""}} {
    variable given
    if {$outline eq ""} {
      set outline [name]
    }
    if {![dict exists $given $outline]} {
      error "layout: $outline names no outline (one of [dict keys $given])"
    }
    dict get $given $outline
  }

  # Give one figure of the outline
  proc figure {outline key} {
    dict get [figures $outline] $key
  }
}
