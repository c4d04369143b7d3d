route_top: scan, clock trees and routing of the top
===================================================

This run takes ``organdy_trk`` from placement to a routed, filled and
streamed layout with the four ``trk_part`` partitions merged, and through a
whole sign-off run. It uses the partition's final views and GDS from
``route_part``. You can rebuild it with::

    make route-top gds-top picture-top
    make signoff-top

``make route-top`` places the top again when its inputs changed, then runs
``flow/organdy_trk/run_route.tcl`` on six threads. Each stage leaves a
database and a DEF in ``build/pnr/organdy_trk``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Saved as
   * - scan swap after the floorplan
     - ``scan.tcl`` (``swap_scan_flops``), from ``run_place.tcl``
     - ``2_macros`` onwards
   * - chains stitched after global placement
     - ``scan.tcl`` (``stitch_scan_chains``), from ``place.tcl``
     - ``5_place``, ``scan_chains.txt``
   * - clock trees, timing repair
     - ``cts.tcl`` with ``trunk.tcl`` (a designed trunk since release 1.2,
       record ``clock_trunk``)
     - ``6_cts``
   * - antenna diodes, global route, repair, filler cells, detailed route
     - ``route.tcl``
     - ``7_route``
   * - clock balance ECO on the extracted routes (since release 1.2)
     - ``clock_eco.tcl``
     - ``8_clock``
   * - hold ECO on the extracted routes (since release 1.1)
     - ``eco.tcl``
     - ``9_eco``
   * - checks, extraction, reports
     - ``finish.tcl``
     - ``final`` (``.odb``, ``.def``, ``.v``, ``.spef``)
   * - stream with the kit's cells and the partition's GDS
     - ``flow/def2gds.py``
     - ``final.gds``

Scan
----

All 3,785 registers of the top become their scan twins right after the
floorplan (``sg13g2_dfrbpq_1`` and ``_2`` to ``sg13g2_sdfrbpq_1`` and ``_2``),
with ``SCE`` on ``scan_en``. After the first global placement the flops are
sorted by clock, tracing each clock port through buffers and clock gates. The
clk flops are split by x into a west and an east half of equal count, and
each half and the pclk flops are threaded through vertical strips of about
40 um, up one strip and down the next. An even number of strips starts and
ends each chain at the south edge, where the scan ports are. Each
synchronizer's first stage is kept next to its second stage, so it feeds
only that flop, and no chain ends on it. The buffers that held
``scan_out[2:0]`` on the tie cell now take the last flop of each chain, and
the tie cell is removed.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Flops
   * - 0
     - clk, west half
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,832
   * - 1
     - clk, east half
     - ``scan_in[1]``, ``scan_out[1]``
     - 1,833
   * - 2
     - pclk
     - ``scan_in[2]``, ``scan_out[2]``
     - 120

The chain order is written to ``build/pnr/organdy_trk/scan_chains.txt``. Its
first line is a comment, and every other line holds one flop as five fields
separated by spaces:

.. list-table::
   :header-rows: 1

   * - Field
     - Contents
   * - chain
     - 0, 1 or 2
   * - position
     - 0 for the flop whose ``SCD`` is driven from ``scan_in``, counting up
       to the flop that drives ``scan_out``
   * - instance
     - the flop's name in ``final.v``, without the escape (for example
       ``u_apb.phase_q[0]$_DFF_PP0_``)
   * - scan input
     - the chain's input port, such as ``scan_in[0]``
   * - scan output
     - the chain's output port, such as ``scan_out[0]``

Hold buffers may stand between two flops of a chain, and none of them inverts.
``tests/scan_chains.py`` traced the 19 chains of ``final.v`` and the
partition's netlist and found the three top chains in the order of the file.

The layout flow reads ``constraints/organdy_trk/flow.sdc`` after the
functional SDC. It frees ``scan_en``, so that repair builds its buffer tree
and pads the shift paths for hold, and it makes every path from ``scan_en``
false, since sign-off holds the enable by case analysis in every mode. The
tree has 700 buffers in 29 levels, with fanout 8 at most.

Clock trees
-----------

Both trees are built with clusters of eight sinks and a skew limit of
0.15 ns. The partitions' clock pins are balanced by the insertion delay of
their Liberty view (0.93 ns at slow, 0.41 ns at fast), so the tree reaches
the partition pins that much earlier than the top's registers. After the tree
the functional SDC is read again with ``::clock_tree_built`` set, so that the
port budgets count from the mean clock arrival. Setup and hold are then
repaired with both corners loaded, hold with 0.05 ns in hand.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers' latency (ns)
     - Partition clock pins (ns)
     - Partition pins plus the view's latency (ns)
   * - clk, slow
     - 1.87 to 2.35
     - 1.08 to 1.24
     - about 2.0 to 2.2
   * - clk, fast
     - 0.83 to 1.02
     - 0.47 to 0.56
     - about 0.89 to 0.98
   * - pclk, slow
     - 0.68 to 0.79
     -
     -
   * - pclk, fast
     - 0.30 to 0.36
     -
     -

The latencies are early and late arrivals with the 5% derates, so each range
holds the derates as well as the skew. The tree of clk has 14 levels at
most, 885 buffers and 127 mm of wire, and that of pclk 22 buffers. When it
was built, the tree's own skew among the top's registers was 104 ps at the
slow corner.

Cause and fix
-------------

The first placement with scan flops missed setup by 1.39 ns on the APB
crossing. Each scan flop is built anew under its old name, and the
exceptions that the SDC had put on the old flops' pins were lost with them.
The constraints are now read after the swap.

With ``scan_en`` free, the flow timed it as a clk input into the pclk
registers' ``SCE`` pins, 0.24 ns apart, and placement missed setup by
7.15 ns. ``flow.sdc`` now makes every path from ``scan_en`` false.

The first global route left 4 gcell edges over capacity on Metal2, each by
one track, in the gather and normalizer logic at the spine's centre. All of
them lay in the columns under TopMetal1 straps of VDD and VSS, where the
Metal1 to TopMetal1 via stacks were ten cuts (4 um) wide and closed Metal2 to
Metal5 over ten tracks in every row. ``add_pdn_connect`` in
``flow/organdy_trk/pdn.tcl`` now has ``-max_columns 2``, which opened those
columns. The one to three edges that were then left over lay on Metal3 in
the channel's bus band, within 210 um of the partitions' edge, where the
transmit, estimate and APB buses leave their pin heights for the logic.
Global routing by slack had held those nets to their direct paths, so it now
routes by congestion alone (``-critical_nets_percentage 0``), and the
channel's east blockage reaches 240 um into the spine, so that the buses
turn before they meet the logic. Both the first and the repaired global
routes then end without overflow. A lower placement density (0.55, 21 edges
over), a Metal2 adjustment of 0.6 (5 edges) and Metal3 adjustments of 0.4
and 0.3 (1 or 2 edges) were tried on the way and left as they were.

The first sign-off missed ``output_setup`` in shift mode by 2.37 ns from
``rst_n`` to ``est_ready``. ``est_ready``, ``apb_pready`` and ``apb_pslverr``
are masked by the resets through gates alone, and in shift both ports are
timed at half the 40 ns period, which leaves such a path no time. The tester
moves a reset only between shift sequences, so ``shift.sdc`` makes these
paths false.

The structure check found ``apb_paddr[1:0]`` unread, as the interface page
specifies. They are listed under ``[[allow]]``. The crossings check no
longer found the partitions' scan outputs unclocked, since the partition's
final view times them, so their ``static`` entry was removed.

The crossings check also found the raw ``rst_n`` at the reset pins and clock
gate enables of about 2,600 clk registers in ``func`` and ``trk_off``.
Synthesis had built the reset bypass of ``u_clk_reset_sync`` as a mux and an
``a21o`` that ANDs ``rst_n`` with the synchronized reset and ORs in the mux,
which is the mux alone. The ``a21o`` passed ``rst_n`` around the
synchronizer even with ``test_mode`` held at 0. ``run_place.tcl`` now folds
such a gate into its mux before the floorplan, and the reset check passes
with no entry beyond those the configuration had.

The partition grew to 1065.12 x 892.08 um with scan, which moved the VDD_TRK
and VSS taps over it by 26.4 um. The ``[power]`` sources were moved with
them, and ``scripts/check_taps.py`` passes on the final DEF.

Each partition input pin and each clamp that a partition output drives gets
an ``sg13g2_antennanp`` beside it before global routing (1,236 diodes). The
clamps stay fixed beside the partition pins and their input nets keep their
don't-touch, which each diode lifts only to join the net.

Results
-------

The flow's figures are on the extracted layout of ``finish.tcl``, with both
corners loaded, after 0.3 ns of setup uncertainty and 5% derates. The
placement's figures are by placement parasitics with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place_taps3``, placement
     - ``route_top``, placement with scan
     - ``route_top``, final
   * - setup WNS, slow
     - +0.07 ns
     - +0.30 ns
     - +0.29 ns
   * - setup TNS, slow
     - 0.0 ns
     - 0.0 ns
     - 0.0 ns
   * - setup WNS, fast
     - not timed
     - not timed
     - +2.63 ns
   * - hold WNS, slow
     - not timed
     - not timed
     - +0.21 ns
   * - hold WNS, fast
     - not timed
     - not timed
     - +0.07 ns
   * - global route overflow
     - 0.0986 (placement)
     - 0.142 (placement)
     - 0 edges
   * - router and antenna violations
     -
     -
     - 0 and 0
   * - area of the top's cells
     - 361,677 um^2
     - 430,174 um^2
     - 441,059 um^2
   * - utilization of the core, partitions included
     - 46%
     - 50%
     - 50%

Cell area grew by scan (55,000 um^2), the two trees (907 buffers), 1,850
hold buffers, the ``scan_en`` tree and the 1,236 antenna diodes. Of the hold
buffers, 439 lead to a scan input, 972 to a data input and the rest to other
pins. The worst setup path runs inside the normalizer's quadrature
multiplier, and the worst hold end at the fast corner is a scan input.

Lines from ``build/pnr/organdy_trk/route.log``::

    [INFO CTS-0901]  Latency 1409.3 - 2491.0 ps, skew 1081.7 ps, largest slew at a register 92.5 ps, wire 126531 um
    [INFO CTS-0901]  Latency 824.1 - 831.7 ps, skew 7.6 ps, largest slew at a register 51.6 ps, wire 4724 um
    Added 1236 antenna diodes at the partitions
    Total          3650834        503984           13.80%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO DRT-9903] check_drc: 0 violations.
    worst slack max 0.294
    worst slack min 0.067
    tns max 0.000
    Design area 4241748 um^2 50% utilization.

The clk tree's latency range in ``CTS-0901`` includes the partition pins,
which the tree reaches early by the partition's own latency.

Sign-off
--------

``make signoff-top`` runs every check on ``final.def`` and ``final.gds``.
On the final layout every check passed but ``levels`` and ``record``, which
stayed open. These are its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - +0.58 / +2.03 / +2.72 ns
   * - hold slack, func, slow / typical / fast
     - +0.27 / +0.17 / +0.08 ns
   * - setup slack, shift, slow
     - +5.96 ns
   * - output setup slack, func, slow
     - +0.60 ns (``tx_out_data[163]``)
   * - mean clk latency at the registers, slow / fast
     - 2.27 / 0.97 ns
   * - clock skew, port skew
     - 0.22 ns, 0.12 ns (at most 0.5)
   * - clock slew at typical
     - 57.8 ps (at most 150)
   * - IR drop, VDD / VSS / VDD_TRK
     - 0.21% / 0.20% / 0.03% (at most 0.8%)
   * - power of the workload, partitions included
     - 36.9 mW
   * - cell area, utilization
     - 441,059 um^2, 50.3%
   * - signal wire, vias
     - 3.51 m, 194,095
   * - drc markers (main rules), router violations, LVS faults
     - 0, 0, 0

The worst setup path runs from ``u_core.u_normalizer.multiplier[3]`` to
``u_lane_quadrature.product_q[37]``, and the worst hold end is
``smp_data[51]`` into ``u_core.u_sample.data_q[51]`` at the fast corner.
Sign-off reads setup 0.29 ns better than the flow's own extraction.

What this run leaves open
-------------------------

``levels`` stays open until ``trk_part`` passes a whole run on the GDS that
the top merges. Its last run failed ``mutants``, and its ``gatesim`` was
open. ``record`` stays open until a whole run of the top passes.

The drc check ran the kit's main rules only, since ``[decks] extra_rules``
is false for a top of over 10,000 cells, and density was not checked. The
stricter copy of the antenna deck, which counts a diode only where lower
metal joins it, was not run on the top's GDS. Sign-off times the top against
the partition's Liberty views, so paths inside the partitions and the
balance of their clock trees against the top's are not checked flat.

``scan_en`` is held by case analysis in every sign-off mode, so its tree of
29 levels is timed nowhere. At the 40 ns shift period it has half a period
to settle when the tester changes it. The chains are traced by
``tests/scan_chains.py``, but no shift simulation of the routed netlist was
run for this page.

Chain ends after the power-cycle simulation
-------------------------------------------

The four-state power-cycle simulation on this layout (``make
sim-power-cycle``) found ``scan_out[1]`` unknown in functional mode from
reset until the first clk domain APB access. Chain 1 ended on
``u_apb.u_clk_side.data_q[31]``, a read-data register without reset, so the
port showed its unknown start value. ``scan.tcl`` now moves the last flop
that has a reset to each chain's end, tracing the reset pin through buffers
to tell a tie cell from a reset net, and leaves synchronizer stages in
place. The chains now end on ``u_txpass.tx_out_data[26]``,
``u_core.u_scheduler.frame_q[28]`` and ``u_apb.scratch_q[31]``, and the
rerouted top was rebuilt with ``make route-top gds-top`` in about a minute.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - unknown block outputs in the power-cycle simulation
     - 1 (``scan_out[1]``, edges 13 to 47,242)
     - 0
   * - flow setup WNS at slow, hold WNS at fast
     - +0.29 ns, +0.07 ns
     - +0.66 ns, +0.05 ns
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

The project's own checks then passed on the final netlists of both levels
(``make own-checks``): clamps, power cycling, reset, the shift of all 19
chains, flat timing in every mode (setup +0.661 ns at slow, hold +0.033 ns
at fast) and the layout figures.

Capacitance margin and the passing sign-off run
-----------------------------------------------

The next whole run of the top failed one electrical item on the rerouted
layout::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input7720/X 310.7 fF (at most 300)

``input7720`` is the port buffer of ``est_data[19]``. The flow repairs
against its nominal extraction, and sign-off scales the capacitance by 1.12
at the slow corner, so a net that the flow left at 277 fF read 311 fF.
``route.tcl`` now runs ``repair_design`` after global routing with 15% of
slew and capacitance margin. The top was rebuilt in under a minute, the own
checks passed again on it (flat setup +0.567 ns at slow, hold +0.031 ns at
fast), and the whole run then passed after the partition's own passing run::

    PASS  electrical   28 of 28 items passed, 524 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS organdy_trk: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - capacitance items
     - 3 failed (one pin in each mode)
     - 28 of 28 electrical items pass
   * - setup slack at slow, hold slack at fast
     - +0.58 ns, +0.08 ns
     - +0.717 ns, +0.094 ns
   * - IR drop, worst supply
     - 0.21%
     - 0.209% (2.5 mV)
   * - power of the workload
     - 36.9 mW
     - 36.0 mW

Two mutants survive in the top's draw (28 of 30 caught). One delays
``token_last`` in ``trk_part`` by a cycle, which matters only if a window's
first read follows the previous window's last read in the very next cycle,
and the scheduler always leaves at least three cycles between windows. The
other holds a bit of the reference generator's start distance at 1, and with
three taps that compare depends on the sign bit alone.
