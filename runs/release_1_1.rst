release_1_1: supply taps, a hold ECO, the clock tree and release 1.1
====================================================================

This record covers the changes after release 1.0 (commit ``cb2bfb6``): the
block's supplies now enter at the four TopMetal2 taps a rail that the
specification asks for, the top's routed layout gets a hold ECO, and the
history SRAM's write-through is cited from the kit. It records the top's
deeper clock tree, its cause and a first fix that failed, and ends with the
clean build and sign-off of commit ``8978ec7``, which is release 1.1. The RTL did
not change, and neither did the partition's layout: its final DEF and GDS
are byte for byte those of release 1.0.

Supply taps
-----------

Release 1.0 ran every TopMetal2 strap of the top to the east and west edges
and made it a pin there, and sign-off fed each rail at both ends of each
strap, 52 points a rail. The specification (Power domains) has each rail
enter at four TopMetal2 taps, two on the north edge and two on the south,
and the east and west edges abut the transmit path's neighbours, whose pins
fix them. A chip built to the specification would have found no VDD or VSS
pin on the north or south edge, and the drop from such taps had not been
solved.

The power grid script (``flow/organdy_trk/pdn.tcl``) now ends the straps at
the core and draws the taps after the grid, finding the partitions, the
straps and the edges by query:

- The groups of VDD_TRK, VSS and VDD every 78 um start one lane above the
  core's bottom, since a whole group would reach below it there. A pair of
  VSS and VDD_TRK now runs in that lane, the south partitions' outer lane,
  which they keep free of TopMetal2 fill. Both edges then end in the same two
  rails, VSS outermost and VDD_TRK next, and the south taps over the
  partitions cross none of the partitions' own TopMetal2.
- A tap is a stub of its rail from the rail's outermost strap on that side to
  the die's edge. The other rails' straps across its path, and their vias to
  TopMetal1 and to the partitions' pins, are opened 5 um either side of it.
  Its pin spans the margin between core and die (32.34 um at the north, 30.24
  um at the south).
- VDD enters at the spine's quarter points (x = 1,597.92 and 2,602.08 um),
  VDD_TRK over each partition's middle (563.04 and 3,636.96 um), and VSS at
  the partitions' inner edges (1,095.84 and 3,104.16 um), between the two
  rails whose current it returns.
- Each tap is sized for a quarter of its rail's current at 1.25 times the
  workload's power, at no more than 0.5 mA/um and 10 um at least: VDD 10 um,
  VDD_TRK 12 um, VSS 20 um. The kit's DC limit for TopMetal2 is 16 mA/um.

The grid script printed for each tap what it opened::

    VDD tap on the north edge at x = 1597.92 um, 10.0 um wide, stub from y = 1993.95 to 2100.00 um, opened: VDD_TRK VSS
    VDD tap on the south edge at x = 1597.92 um, 10.0 um wide, stub from y = 0.00 to 129.95 um, opened: VDD_TRK VSS
    VSS tap on the north edge at x = 1095.84 um, 20.0 um wide, stub from y = 2058.95 to 2100.00 um, opened: none
    VDD_TRK tap on the south edge at x = 563.04 um, 12.0 um wide, stub from y = 0.00 to 51.95 um, opened: VSS

(four of the twelve lines, from the clean build's placement log; the others
differ only in x). Without the edge extension the grid generator trims each
strap to its last via, so the VDD straps over the partitions, which fed
nothing there, are gone. The top's TopMetal2 density fell from 41.56% to
37.28% (the kit asks 25% to 70%) in the clean run's drc.

The twelve pins are the top's only ``[power]`` sources, one on each pin at
its middle, 1 um inside the edge (``scripts/supply_sources.py``). Checks:

- ``scripts/check_taps.py`` holds every source to a pin and every pin to a
  source. It now runs in ``make own-checks`` (``make check-taps``), and
  ``make own-bad-inputs`` feeds it the configuration with one more VDD source
  at ``(1.0, 1997.95)``, the west end of a VDD strap of release 1.0. Run on
  the clean build of ``8978ec7``, it failed on that point, as it should::

      FAULT: VDD at (1.0, 1997.95) on TopMetal2 lies on no tap of the net
      taps: 1 faults

- The top's floorplan check (``flow/check_floorplan.tcl``, new target
  ``make check-floorplan-top``, also in ``make own-checks``) now requires
  exactly two pins a rail on the north and two on the south edge, each
  touching the edge, over its rail's region, with no other rail's TopMetal2
  within 5 um of its path to the edge. On the clean build it gave 32 passed,
  0 failed. Run on the placed DEF of release 1.0 it failed the three tap
  rules, each rail with 0 north and 0 south pins.
- ``scripts/tap_currents.py`` (in ``make ir-figures``) gives each tap's
  current from sign-off's solution; the ``ir`` record has the table.

The static drop, with the figures of release 1.0 beside those of the taps,
is in the ``ir`` record. Every rail stays within its 0.8% and the sum of
both levels within 24 mV (worst: VDD at the top, 5.6 mV at 1.25 times the
power), so no local repair was made.

Hold of the sample inputs
-------------------------

The first clean build with the taps (commit ``aad8451``) gave SIGNOFF PASS at
both levels, but flat timing failed: hold -0.016 ns at the fast corner from
``smp_data[28]`` to ``u_core.u_sample.data_q[28]``, and four more sample
inputs under 0.02 ns. The top's own final report had +0.019 ns on the same
path. Raising the flow's hold repair margin from 0.05 to 0.1 ns left it at
+0.021 ns. Timing that trial's routed top with both parasitics showed why:

.. list-table::
   :header-rows: 1

   * - Fast corner (ns)
     - Global-route estimate
     - Extraction
   * - mean clock arrival (the input's reference)
     - 1.278
     - 1.040
   * - data path, pin to D
     - 0.174
     - 0.112
   * - clock at ``data_q[28]``
     - 1.445
     - 1.235
   * - hold slack
     - +0.130
     - +0.021

Repair on the global routes saw the path 0.11 ns better than it was, mostly
because the estimate put 0.06 ns more on the input wire, so no repair margin
on the estimate reaches it. Flat timing then reads the inputs' budget from a
mean clock arrival over all registers, partitions included, about 0.035 ns
earlier than the top's own view with the partitions' timing views (1.001
against about 1.036 ns at the fast corner on the build of ``aad8451``, the
same path read with the same parasitics). The trial was not kept; the margin stays at
0.05 ns.

The top's route run now ends with a hold ECO on the extracted routes
(``flow/organdy_trk/eco.tcl``): it extracts the routed top, buffers every
path under 0.05 ns of hold with every other cell locked, and routes the
split nets again before the finish. In the clean build of ``8978ec7`` it
found +0.019 ns and added 175 buffers, and the router left no violation and
no antenna fault. Flat hold is now +0.092 ns, the top's sign-off hold
+0.062 ns (shift mode, fast) and setup +0.934 ns.

The top's clock tree
--------------------

The clean build of ``8978ec7``, with the taps and the hold ECO, passed both
sign-off runs, the own checks and the views. But its top's ``clk`` tree is
deeper than that of release 1.0: 8 to 18 buffers from the pin to a register
against 5 to 12, and the mean clock arrival at the registers rose from 1.961
to 2.682 ns at the slow corner (0.846 to 1.179 ns at fast). Timing passes and
the port budgets count from the mean, so the interface holds, but a chip's
tree must reach the block's ``clk`` pin 0.72 ns earlier.

The tree builder's settings did not change. The top was placed again after
the power grid changed; cells moved by up to 18 um (flops) and 88 um (scan
enable buffers). Building the tree alone on that placement reproduced the
deep tree (latency 1,895 to 2,863 ps); the same run with every cell moved
back to its release 1.0 position, on the new grid, gave the tree of release
1.0 (1,141 to 2,133 ps). So the grid itself did not cause it. The builder
reported a wire across a stretch where it could place no repeater: the
channel's arms, which placement keeps free of logic by placement blockages
(``flow/organdy_trk/place.tcl``), while the clock must reach the transmit
path's port registers at the channel's mouths along them. With the arms
closed, the builder answered the small moves with a trunk of buffers in
series ahead of every sink. Building the tree on the same placement with
the blockages removed gave 1,318 to 2,316 ps and no such report.

Commit ``8886239`` therefore removed the blockages before the tree. On the
working build its top passed setup (+0.845 ns), hold (+0.074 ns), flat
timing (hold +0.093 ns) and static drop, with a mean ``clk`` arrival of
2.117 ns at the slow corner. Its clean build, started as the release
candidate, failed the top's drc: the filler cells now took the arms too, the
Activ fill, which keeps off every cell, lost them (282,782 um^2 of Activ fill
against 599,049), and the global Activ density fell from 36.02% to 34.05%,
under the kit's 35% (AFil.g). Commit ``380aefa`` undoes that change, so the
layout of main is again that of ``8978ec7``. Keeping the arms free of filler
cells once the tree is built, so that both the shorter tree and the Activ
fill stand, is the next step; it is open.

Partition mutant 10
-------------------

The record ``closure`` called the partition's mutant 10, the history SRAM's
read enable held at 1 during writes, equivalent because the kit's model
accepts a read and a write together. The kit's datasheet of the macro
(``RM_IHPSG13_1P_256x32_c2_bm_bist``) lists ``A_MEN``, ``A_REN`` and
``A_WEN`` all at 1 as Write-Through in its Operation Tables, with ``A_DOUT``
giving the word written (Timing Diagrams), and the kit's behavioural model
does the same. A read enable in a write is therefore within the macro's
stated use, no protocol assertion applies, and the record ``closure`` now
cites the datasheet. The mutant remains a survivor; the score is unchanged.

Release 1.1
-----------

Commit ``8978ec7`` was cloned into an empty folder, and ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` built both levels from the RTL to filled
GDS, ran a whole sign-off run of the partition and then of the top, the
project's own checks and the views, in 56 minutes. ``runs/signoff.csv`` is
that run's record. The release runs followed on the same build, each with
its own ``--out``. The top's first release run was stopped after a minute,
when the fix of the clock tree above was tried, and was run again in full
once that fix had failed::

    SIGNOFF PASS trk_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS organdy_trk: 30 passed; not applicable: lock, frozen, rebuilt, faults

The whole runs before them::

    SIGNOFF PASS trk_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS organdy_trk: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    clamp check PASS
    power-cycle simulation PASS
    reset simulation PASS
    scan chains PASS: 19 chains, 10641 registers
    scan shift simulation PASS
    flat timing PASS
    clock skew and layout figures PASS
    taps: 0 faults
    32 passed, 0 failed
    own checks PASS
    views check PASS: 27 files

The last two own-check lines are the tap check and the top's floorplan
check. ``make own-bad-inputs`` ran on the same build afterwards, its nine
checks each on a bad input, the tap check's new one included::

    --- tap check, a VDD source at a strap end of release 1.0: failed on its bad input, as it should
    own bad inputs PASS: every check failed on its bad input
 ``lock`` reads as not applicable because the clone stands apart from
the locked files; in the working copy the lock check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trk_part``
     - ``organdy_trk``, release 1.0
     - ``organdy_trk``, release 1.1
   * - setup slack, slow corner (ns)
     - +1.089
     - +0.775
     - +0.934
   * - hold slack, worst mode and corner (ns)
     - +0.092 (fast)
     - +0.049 (fast, shift)
     - +0.062 (fast, shift)
   * - setup and hold slack of the flat block, ``func`` (ns)
     -
     - +0.475 and +0.086
     - +0.608 and +0.092
   * - ``clk`` mean arrival, slow corner (ns)
     - 1.020
     - 1.961
     - 2.682
   * - cells placed, cell area
     - 21,099, 292,846 um^2
     - 24,685, 434,008 um^2
     - 25,124, 440,583 um^2
   * - power, typical corner, workload (mW)
     - 5.01
     - 36.87
     - 37.58 (20.03 of it in the partitions)
   * - worst static drop
     - 0.024%
     - 0.189% (edge feed)
     - 0.374% (four taps)
   * - line and branch coverage
     - 97.5% and 96.8%
     - 98.7% and 98.0%
     - 98.7% and 98.0%
   * - mutants caught, all and control
     - 86.7% and 95%
     - 93.3% and 90%
     - 93.3% and 90%
   * - drc with density, lvs, antenna
     - pass
     - pass
     - pass

The partition's figures are the same in both releases.

Open
----

- The top's mean ``clk`` arrival stands 0.72 ns above that of release 1.0
  at the slow corner, and the fix of the cause is not yet in (above).
- ``signoff/pending`` keeps its one row: CI places the partition without
  routing it, so the top's early run in CI takes the placed partition's slow
  view at every corner.
- From the earlier records and still standing: Activ density only just above
  its 35% minimum at both levels; the partition's mutant score exactly on
  its bar; the partition's abstract does not list its TopMetal2 fill; the
  top's timing model drops ``-through`` and ``-to`` exceptions; dynamic drop,
  the partitions' inrush and the chip's own grid up to the taps were not
  analysed.
