Compact derivative
==================

``organdy_trk_compact`` is the top of release 1.6 in the 64-element panel's
slot of at most 2,900 x 2,100 um: the same RTL, netlist, constraints, power
intent and modes, and the four ``trk_part`` partitions of the one partition
layout as placed cells. It is signed off at the base grade alone. This
record gives the first measure of the derivative's floorplan, the changes
that followed with their figures, the time each stage took, and the results
beside the base outline of release 1.6. The outline's derivation stands in
the plan (section Compact outline).

The derivative is laid out by the base outline's scripts, which take the
outline from ``flow/outlines.tcl``: a die of 2,899.20 x 2,100 um and a
spine of 647.04 um between the partition columns. The derivative is placed,
clocked and repaired at the base grade's constraints (8.680 ns), since the
128 MHz grade is not offered for it; the base outline is laid out at the
128 MHz grade's. The synthesized netlist is the base outline's.

First measure
-------------

The first layout of the derivative ran the scripts as they stood after the
outline table was added (commit ``1283a51``), with the channel's bus entry
band of release 1.6: logic kept out of the channel from 240 um inside the
spine's east edge to the east mouth. Placement finished; the clock trunk
stopped. The measure below repeats that placement in a folder of its own
(``TRK_OUTLINE=organdy_trk_compact``, the bus entry band of release 1.6),
read by ``scripts/report_classes.tcl`` at placement and on a global route,
and by ``scripts/congestion_map.tcl`` (``make report-classes`` and ``make
congestion-map`` run both on an outline's placement).

.. image:: ../doc/images/organdy_trk_compact_first_placed.png
   :width: 700
   :alt: the first placement of the derivative: logic in the spine, densest
     at its centre by the channel, and the bus entry band reaching 240 um into
     the spine's channel band from the east

.. image:: ../doc/images/organdy_trk_compact_first_congestion.png
   :width: 700
   :alt: routing congestion of the first placement on a global route: the
     spine's centre by the channel and the two mouths are the busiest, the
     partitions blocked

- Placement: the placed logic fills 12 of the base outline's 450 um tiles
  with ten cells or more, so spares at that pitch would have been 12 groups
  (design review DR-28); at the outline table's first pitch of 225 um the
  flow placed 48. Core utilization 75% with the partitions.
- Global route: no overflow. One gcell edge stands at its adjusted
  capacity, 18 of 19 horizontal tracks, at (1,469, 914) um, where the
  channel meets the spine's centre; the congestion map shows the spine's
  centre by the channel and the channel's two mouths busiest.
- Worst path of each class, slow corner, ideal clocks, ``func`` (scan
  enable in ``shift``, where it is not held low):

.. list-table:: First measure, worst setup slack in ns
   :header-rows: 1

   * - Class
     - Placement
     - Global route
     - Path on the global route (stages)
   * - inside the top
     - +0.733
     - +0.907
     - ``u_core.u_normalizer.step[0]`` to
       ``u_core.u_normalizer.u_lane_quadrature.operand[2]`` (29)
   * - top to partition
     - +1.701
     - +1.962
     - ``scan_in[8]`` to ``u_part1`` (3)
   * - partition through the clamps to the top
     - +1.482
     - +1.767
     - ``u_part0`` to ``scan_out[4]`` (5)
   * - input ports
     - +1.701
     - +1.962
     - ``scan_in[8]`` to ``u_part1`` (3)
   * - output ports
     - +1.371
     - +1.719
     - ``u_pwrseq.isolation_q`` to ``scan_out[12]`` (11)
   * - scan enable (``shift``)
     - +15.507
     - +15.775
     - ``scan_en`` to ``u_part3`` (5)

Every class met its budget with room at the base grade: the spine's
shorter runs leave the normalizer's arithmetic as the worst path inside the
top, as in the base outline. The first route stopped in the clock trunk:
``trunk: the branch buffer clk_trunk_gates_1_buf stands in a blocked arm,
with no room for delay buffers``. The trunk runs up the spine at the
``clk`` pin's x (1,512.96 um), and the taps for the small clock gates stand
three trunk buffers east of it, at about 1,542 um; the bus entry band began
240 um inside the spine's east edge, at 1,523 um. In the base outline's
spine, 1,948 um wide, the band begins 690 um east of the run.

Changes
-------

Each change was judged at placement or on the global route, and the
routed layout by ``signoff run --only`` with its own ``--out``.

1. The bus entry band stops 60 um short of the trunk's run: from
   x = 1,572.96 um, 200.16 um into the spine (``flow/organdy_trk/place.tcl``).
   In the base outline the band still begins 240 um inside the spine's edge,
   so its placement is unchanged. The route then stopped at a ``pclk``
   region's branch buffer, ``clk_region_pclk_spine_2_1_buf``, whose sinks'
   centre lies in the band.
2. A branch buffer held in a blockage gets its delay buffers held beside it
   on its own row, with the blockage opened under each, as the trunk's own
   buffers are (``pad_branch`` in ``flow/organdy_trk/trunk.tcl``). The
   layout then routed: the router's timing +0.660 ns setup and +0.075 ns
   hold. ``signoff run --only timing,power,ir`` (run ``q_compact_1``,
   217 s on six threads): setup +0.795 ns, hold +0.081 ns, power 31.058 mW,
   static drop within its limit, and one fault in the electrical check:
   ``_14830_/Y`` loaded with 306.1 fF at the slow corner against its
   300 fF. That inverter stands at the spine's east edge and drives
   ``u_apb.prdata_q[13]`` in the east mouth, 1,023 um across the blocked
   arm, where no buffer may stand. The router's extraction gave the net
   0.267 pF; sign-off takes the nominal extraction times 1.12 at the slow
   corner, and repair had judged the estimate against the plain limit.
3. The ECO stage (``flow/organdy_trk/eco.tcl``) now reads the extraction
   scaled by 1.12 and repairs the pins over their limit, freeing a resized
   cell and routing its nets again: one pin over, one buffer added, none
   after. On the base outline it finds no pin over, and its final DEF stays
   byte for byte release 1.6's.
4. The compact outline's spare pitch went from 225 to 250 um: 49 groups
   and 4.36% of the logic were more than the outcome asks (at least 2.5%,
   reach at most 500 um), and the spare flops hang on ``clk`` leaves. At
   250 um: 40 groups, 560 spare gates and flops, 3.58% of 15,636 logic
   cells, the farthest logic cell 402.9 um from a group (a clock leaf
   buffer in the west arm).

The placement kept, read the same way (``make report-classes
congestion-map OUTLINE=organdy_trk_compact``):

.. list-table:: The placement kept, worst setup slack in ns
   :header-rows: 1

   * - Class
     - Placement
     - Global route
     - Path on the global route (stages)
   * - inside the top
     - +0.261
     - +0.195
     - ``u_core.u_sample.valid_q`` to
       ``u_core.u_scheduler.head_start_q[23]`` (34)
   * - top to partition
     - +1.591
     - +1.863
     - ``scan_in[7]`` to ``u_part1`` (3)
   * - partition through the clamps to the top
     - +1.504
     - +1.674
     - ``u_part1`` to ``scan_out[8]`` (5)
   * - input ports
     - +1.589
     - +1.863
     - ``scan_in[7]`` to ``u_part1`` (3)
   * - output ports
     - +0.629
     - +1.127
     - ``u_clk_reset_sync.u_sync.sync_q`` to ``est_ready`` (12)
   * - scan enable (``shift``)
     - +14.878
     - +15.142
     - ``scan_en`` to ``u_part3`` (6)

The ideal-clock slack inside the top fell from +0.907 to +0.195 ns on the
global route, now on a 34-stage path from the sample register to the
scheduler's head. The placement differs from the first measure by the
shorter bus entry band and the spare pitch; which of the two moved this
path was not analysed, since the clock trees and repair that follow left
+1.32 ns inside the top in sign-off (``setup/func``, slow corner). The
global route has no overflow.

.. image:: ../doc/images/organdy_trk_compact_congestion.png
   :width: 700
   :alt: routing congestion of the placement kept: as in the first measure,
     the spine's centre by the channel and the mouths the busiest

``signoff run --only electrical,timing,power,ir,clocks,placement,macros,grid,goals``
(run ``q_compact_2``, 165 s on 14 threads) passed every check it ran but
the goals, whose bench figures that run does not make: setup +1.090 ns,
hold +0.061 ns, power 31.031 mW, static drop 0.394%.

Stage times
-----------

On 15 cores; the partition's layout and its runs are release 1.6's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - placement (floorplan to legal placement), four threads
     - 4 s
   * - clock trees, routing, ECO and finish, six threads
     - about 1 min (31 s in the tools' own steps)
   * - stream and fill
     - 171 s
   * - ``signoff run --only timing,power,ir``, six threads
     - 217 s
   * - ``signoff run --only`` of nine groups, 14 threads
     - 165 s
   * - whole ``signoff run --record``, 14 threads
     - 1,229 s (20.5 min; drc 1,119 s of it), at most 5.65 GB in one
       process
   * - ``make own-checks OUTLINE=organdy_trk_compact``
     - 15.9 min

Memory was measured before three top runs were put side by side in the
release build: the derivative's whole run above peaked at 5.65 GB in its
largest process, and a run of the base outline's drc, lvs, IR, power and
timing groups on five threads held 5.3 GB in the sign-off process and
1.4 GB in the density deck 26 minutes in (stopped there, before its drc
ended). Three runs of that size take about 20 GB of the machine's 47 GB.

Results
-------

The whole run with ``--record`` on the closed layout of commit ``25cac83``
(``runs/signoff.csv``, rows ``organdy_trk_compact``): SIGNOFF PASS, 31
checks (lock, design,
bench, coverage, mutants, equivalence, drc, lvs, antenna, IR, goals with the
outline's width, height and area and the power goal, faults, levels). The
project's own checks on the final netlist and layout passed: clamp check,
power-cycle, reset and scan shift simulations, flat timing at every corner,
skew and layout figures, spare groups, supply taps and floorplan, power
report and power modes. Beside the base outline of release 1.6 (base
grade, its release build):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base outline, release 1.6
     - Compact derivative
   * - die
     - 4,200 x 2,100 um (8,820,000 um^2)
     - 2,899.20 x 2,100 um (6,088,320 um^2, 1.38:1)
   * - spine and its utilization (cells by their centre, fill and decap
       aside, over the spine's width times the core's height)
     - 1,947.84 um
     - 647.04 um; 417,120 um^2 of cells, 31.6%
   * - setup, sign-off of the top, ``func``: slow / typical / fast
     - +0.987 / +2.275 / +2.855 ns
     - +1.090 / +2.321 / +2.804 ns
   * - hold, sign-off of the top, ``func``: slow / typical / fast
     - +0.358 / +0.201 / +0.102 ns
     - +0.231 / +0.140 / +0.065 ns (+0.061 in ``shift``, fast)
   * - flat setup, ``func``: slow / typical / fast
     - +0.924 / +2.246 / +2.843 ns
     - +1.030 / +2.309 / +2.801 ns
   * - flat hold, ``func``: slow / typical / fast
     - +0.248 / +0.143 / +0.060 ns (+0.054 in ``shift``)
     - +0.164 / +0.094 / +0.040 ns
   * - static drop at 1.0 times the power: VDD / VSS / VDD_TRK
     - 0.384% / 0.341% / 0.038%
     - 0.394% / 0.302% / 0.038%
   * - both levels at 1.25 times the power (limit 24 mV)
     - 5.75 mV
     - 5.91 mV
   * - tap currents at 1.25 times the power
     - at most 0.46 mA/um
     - at most 0.41 mA/um (VSS, south, x = 1,773.12 um)
   * - ``clk`` mean arrival at the slow corner, bound 1.961 ns
     - 1.796 ns
     - 1.675 ns
   * - registers behind ports from that mean (bound 0.5 ns)
     - 0.168 ns
     - 0.126 ns (``u_txpass.tx_out_data[50]``)
   * - block power at the workload, typical corner
     - 33.80 mW
     - 31.031 mW (goal 32.0 mW); 56,866 nJ over 1,832,563 ns
   * - the top's logic cells
     - 15,636
     - 15,636 (the same netlist)
   * - spares
     - 29 groups, 406 (2.6%), reach 474 um
     - 40 groups, 560 (3.58%), reach 402.9 um
   * - decap cells on VDD
     - 272,574 (9.59 nF)
     - 65,642 (61,542 ``decap_8``, 4,100 ``decap_4``; 2.26 nF)
   * - Activ density
     - 43.77%
     - 44.23%
   * - drc, lvs, antenna
     - none
     - none (drc of the kit's main rules with density; lvs compared 100,384
       instances, 24,971 nets, 983 ports)

Power by kind and unit, from ``make power-report OUTLINE=organdy_trk_compact``
(mW at the workload, typical corner; the units' repeaters are the buffers
that drive their nets):

.. list-table::
   :header-rows: 1

   * - Kind or unit
     - Base outline
     - Compact
     - Difference
   * - pass-through, all
     - 9.402
     - 7.546
     - -1.856
   * - pass-through's repeaters
     - 6.038
     - 4.336
     - -1.702
   * - repeaters into the partitions (unit, all)
     - 1.287
     - 1.132
     - -0.155
   * - sample distribution
     - 1.014
     - 0.947
     - -0.067
   * - clock network (the top's buffers and gates)
     - 4.304
     - 3.676
     - -0.628
   * - spare cells
     - 0.282
     - 0.389
     - +0.106
   * - decap cells
     - 0.214
     - 0.050
     - -0.164
   * - partitions
     - 16.525
     - 16.525
     - 0
   * - block
     - 33.800
     - 31.031
     - -2.769

The transmit bus repeaters gave 1.70 mW of the 1.9 mW that the goal's
estimate took for a run 1,300 um shorter. Part of the clock network's
0.63 mW comes from the grade each outline is laid out at: the base
outline's trunk and repair are built for 7.8125 ns.

Release build
-------------

A clean clone of commit ``24896c1`` with an empty build folder, ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release`` (120 min), laid out the
derivative to the same final DEF and GDS, byte for byte, as the closed
layout of ``25cac83`` (that commit laid out again on the same machine and
compared), and ran it as a release run beside the base outline's two grades,
five threads each; 22 GB of the machine's 47 GB were in use 31 minutes into
the three runs. The derivative's run, from its log
(``build/signoff/organdy_trk_compact.log``)::

    PASS  slack        72 of 72 items passed, 567 s
    PASS  power        4 of 4 items passed, 799 s
    PASS  ir           3 of 3 items passed, 1037 s
    PASS  drc          3 of 3 items passed, 1642 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS organdy_trk_compact: 32 passed; not applicable: frozen, rebuilt

Its figures equal the record run's rows (setup 1.0903 against 1.09031 ns,
and the rest equal to the digits that the log prints). The own checks of the derivative
passed in the same build (17 min, side by side with the base outline's), and
its views (15 files) passed their check.

Not done
--------

- Flat hold of the derivative is +0.040 ns at the fast corner, on
  ``tx_in_data[5]`` into ``u_txpass.first_data_q[5]`` at the west mouth,
  0.014 ns under the base outline's flat figure; sign-off's own run of the
  top has +0.061 ns. Not analysed further.
- The derivative has no ECO configuration: a metal-only change of it would
  need one of its own.
- The derivative's decap on VDD is 2.26 nF against 9.59 nF in the base
  outline, since its spine is a third as wide; neither inrush nor dynamic
  IR was analysed for either outline.
