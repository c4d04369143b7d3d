route_part: scan, clock tree and routing of the partition
=========================================================

This run takes ``trk_part`` from placement to a finished layout and through a
whole sign-off run. Scan is inserted during placement, and the clock tree,
timing repair at the slow and fast corners, global and detailed routing,
antenna repair and filler cells follow. You can rebuild it with::

    make route-part gds-part views-part THREADS=6
    make signoff-part

Each stage leaves a database and a DEF in ``build/pnr/trk_part`` (``6_cts``,
``7_grt``, ``8_route``, ``final``). ``START=route`` or ``START=finish`` in the
environment of ``flow/trk_part/run_route.tcl`` restarts from the stage before.

Scan
----

Every register is swapped for its scan twin right after the floorplan
(``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``), with ``SCE`` on ``scan_en``.
After the first global placement the 1,714 flops are cut by height into four
bands of equal count, and each band is threaded along stripes that turn at
the core's edges, so that every chain starts and ends on the east edge where
the ports lie. The buffer that tied each ``scan_out`` bit low now takes the
last flop of its chain, and the tie cell is removed.

The reset synchronizer's two stages follow each other in chain 2 (positions
168 and 169), and no chain ends on a synchronizer stage. ``scan_en`` is left
free during the layout, so that repair builds its buffer tree and times the
shift paths for hold: 369 buffers, fanout at most 8, 13 levels. The chains
are traced again from the final database into
``build/pnr/trk_part/scan_chains.txt``:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - First
     - Last
   * - 0
     - 428
     - ``g_lane[3].u_lane.captured[0][2]``
     - ``rd_row_q[6]``
   * - 1
     - 429
     - ``acc_energy[12]``
     - ``acc_energy[46]``
   * - 2
     - 428
     - ``acc_data[161]``
     - ``acc_energy[3]``
   * - 3
     - 429
     - ``acc_data[66]``
     - ``acc_data[151]``

Scan adds 3.84 um of width to each flop, about 24,900 um^2 in all. To keep
the placed partition at 52% of its core, ``part_place_growth`` in
``flow/settings.tcl`` was raised from 1.04 to 1.17, and the die grew from
1030.08 x 861.84 um to 1065.12 x 892.08 um.

Clock tree and repair
---------------------

The tree is built with clusters of eight sinks and a skew limit of 0.15 ns,
since the Liberty fanout limit of 8 also binds the clock. The SDC is read
again once the tree stands, so that the port budgets count from the mean
clock arrival. Setup and hold are then repaired with both corners loaded,
hold with 0.1 ns in hand, which the SRAM inputs need. Of the 413 hold cells,
92 drive SRAM pins directly and 114 drive further hold cells, and only 8 drive
a scan input. The global routes are repaired once more before the antenna
step.

Before detailed routing, a diode is placed beside the gate behind each input
port (81 in all). The top's wires reach these gates through an abstract that
carries no antenna areas, so neither the top's router nor its antenna check
would see them.

Lines from ``build/pnr/trk_part/route.log``::

    [INFO CTS-0901]  Latency 1046.2 - 1113.7 ps, skew 67.5 ps, largest slew at a register 92.1 ps, wire 45014 um
    [INFO RSZ-0032] Inserted 249 hold buffers.
    Total           534640        106493           19.92%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    scan: scan_en reaches 1714 scan enables through 369 buffers, fanout at most 8, 13 levels

Results
-------

.. image:: ../doc/images/trk_part_routed.png
   :width: 600

The logic gathers between the two SRAMs' pin edges and towards the ports on
the east edge. The west strip between the SRAMs and the south-east corner
stay sparse, and global routing peaks at 85% of the routable tracks around
(547, 216) um, south of the core's centre, with no overflow.


The flow's figures come from its own estimates and, at the end, from its own
extraction. The sign-off figures are those of ``build/signoff/trk_part``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place_taps3``
     - placed with scan
     - clock tree
     - global route
     - sign-off
   * - setup WNS, slow (ns)
     - +0.99
     - +0.82
     - +0.70
     - +0.93
     - +1.06
   * - setup TNS (ns)
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - hold WNS (ns)
     - not timed
     - not timed
     - +0.10
     - +0.10
     - +0.07 (fast), +0.20 (slow)
   * - global route overflow
     -
     -
     -
     - 0
     -
   * - router and DRC markers
     -
     -
     -
     -
     - 0 and 0
   * - cell and macro area (um^2)
     - 450,673
     - 478,883
     - 487,230
     - 490,180
     - 490,196
   * - utilization
     - 52.6%
     - 51.9%
     - 52.8%
     - 53.1%
     - 53.2%

At sign-off the clock reaches the registers 1.065 ns after the ``clk`` pin at
the slow corner, 0.674 ns at the typical and 0.449 ns at the fast one, with
0.062 ns of skew and 56 ps of slew. Those figures include the input driver
that the SDC puts on ``clk``. The timing views, written without it, give
0.871, 0.565 and 0.386 ns. The static drop is 0.03% against the limit of
0.8%, at 5.18 mW. The layout holds 21,053 placed cells besides the fillers,
among them 1,714 scan flops, 324 clock buffers, 192 delay cells and 84 diodes.

Sign-off
--------

The layout was signed off twice on the same DEF, the second time after the
bench gained ten more tests. The second run passes 26 checks, every layout,
timing and netlist check among them: placement, macros, grid, routing,
antenna, drc, lvs, ir, power, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions, structure, equiv, rtl and crossings. The
mutants check, at 70% of 30 mutants caught in the first run, passes at 86.7%
with the new tests. Two checks stay open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - gatesim
     - 6 assertion errors at 0 and 1 ns in each of 11 tests, with seeds
       ``seed1`` and ``ones``
     - The bench holds ``rst_n`` high until its first reset, and the top
       normalizer's immediate assertions fire on the random start state. The
       synthesized netlist fails in the same way, and the bench's own
       checks pass in all 88 runs.
   * - record
     - no row
     - A row is written only once a whole run passes.

The run's last line::

    SIGNOFF FAIL trk_part (not signed off): 26 passed; failed: mutants; open: gatesim, record

The mutants failure in that line is the pending row for it, which the run
asks to remove and which is now removed.

What this run leaves open
-------------------------

The first routing run stopped at its report step, on a corner option that
this version of ``report_worst_slack`` lacks; the reports now name the corner
through ``report_checks``. The timing views and the flow's own slack use the
kit's nominal extraction rules, while sign-off scales capacitance by 1.12 at
the slow corner and 0.88 at the fast one. The scan chains were traced in the
database but not shifted in simulation, and the sign-off crossings check does
not search the shift mode. The drc check ran without the density rules. The
scan enable tree is deeper than it needs to be (13 levels for 1,714 pins),
which costs nothing at the 40 ns shift period.

Sign-off after the assertion fix
--------------------------------

The gatesim failure was in the normalizer's assertions, not in the layout.
They were combinational and guarded by the synchronized reset, which itself
starts at a random value, so they judged the random start state before the
first clock edge. They are now concurrent assertions sampled at clock edges
and disabled in reset, and the bench falls into reset at time 0 (commit
``1da4d0b``, no logic change). The layout was not touched. The next whole
run then failed only ``record``, on its stale pending row, and the run after
that passed, with ``--record`` writing the partition's rows of
``runs/signoff.csv``::

    PASS  gatesim      22 of 22 items passed, 1358 s
    PASS  mutants      2 of 2 items passed, 1850 s
    SIGNOFF PASS trk_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fix
     - After
   * - gatesim
     - 0 of 22 items (assertions at 0 to 4 ns)
     - 22 of 22
   * - mutants, all and control
     - 26 of 30 and 19 of 20
     - 26 of 30 and 19 of 20
   * - setup slack, hold slack
     - +1.062 ns, +0.070 ns
     - +1.062 ns, +0.070 ns
   * - verdict
     - FAIL
     - PASS

The scan chains were shifted in simulation later, on the final netlist, by
``make sim-scan`` (all 19 chains of the block pass).
