Spare cells, release 1.3
========================

Release 1.3 adds groups of spare cells to both levels, so that a late change
can be made in metal alone, and finds the cause of release 1.2's flat hold
weakness. The plan's section Spare cells gives the mix, the pitch and the
reach; this record gives the runs.

The figures come from the clean build of commit ``216a22f`` (``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``), whose partition and top layouts are
those of the first clean build of ``196bf73``; release 1.2's come from its
clean build of ``0581f6f``.

The release runs on that build, ``signoff run --release`` with their own
``--out``, gave SIGNOFF PASS ``trk_part`` (29 checks) and SIGNOFF PASS
``organdy_trk`` (30 checks), and ``make own-bad-inputs`` saw every own check
fail on its bad input, the new spare check among them.

Placement
---------

``flow/spares.tcl`` runs after the last global placement and before
legalization. It tiles the core at the level's pitch, and each tile with ten
or more logic cells gets a group at the logic cell nearest the tile's logic
centroid: 28 groups in the partition (170 um) and 29 in the top (450 um),
none in the top's arms or over the SRAMs. Legalization spreads a group over
about 50 um. ``make check-spares`` reads each level's final DEF:

.. code-block:: text

   spare cells trk_part: 392 spare gates and flops, 112 tie cells, 56 diodes; spare gates 2.16% of 18142 logic cells without buffers
   spare cells trk_part: farthest logic cell hold4433 at (63.4, 151.2) um, 247.1 um from a group (bound 300 um)
   spare cells organdy_trk: 406 spare gates and flops, 116 tie cells, 58 diodes; spare gates 2.53% of 16051 logic cells without buffers
   spare cells organdy_trk: farthest logic cell clk_region_gate49_1_1_buf at (3518.9, 1047.1) um, 477.0 um from a group (bound 500 um)

The partition's farthest cell stands by its south-west SRAM, the top's is a
clock trunk buffer held in the east arm, where no group stands.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Kept
   * - partition spare flops on ``clk`` leaves
     - the tree's mean arrival at the slow corner rose from 0.971 to 1.042 ns
       (route log), which the top's trunk would have to follow
     - no: the partition's spare flops have their clock pin tied; the top's
       hang on leaves
   * - spare tie nets named as their tie cells
     - sign-off's power and drop checks stopped: the netlist reader refuses a
       cell and a net of one name
     - no: the nets are ``spare_NN_low_N``
   * - partition core sized as before (growth 1.17)
     - finished utilization 54.4%, over the 52 +- 2% aim
     - no: growth 1.22 at a fixed 232 rows, since the die height of 892.08
       um lines up the top's TopMetal2 lanes; a taller trial failed the
       top's lane check
   * - flat timing and skew figures with spares
     - 1,946 spare outputs that drive nothing counted as missing
       parasitics, and in the clean build of ``196bf73`` two unread input
       ports too, so both own checks failed there
     - no: outputs and inputs that drive nothing are passed and counted
       apart

The wider partition (1,091.52 x 892.08 um, 973,723 um^2 within the outline
goal of 1,000,000 um^2) moved the partitions' inner edges, so the top's
supply taps moved with them and the sign-off sources were written again
from the layout (``scripts/supply_sources.py``).

Flat hold of release 1.2
------------------------

Release 1.2's records put its flat hold of +0.048 ns on a path inside
``u_part0``. That was a misreading. The first paths of the flat run's fast
hold report are the partitions' recovery and removal paths, of 0.353 ns; the
worst path was further down:

.. code-block:: text

   Startpoint: smp_data[26] (input port clocked by clk)
   Endpoint: u_core.u_sample.data_q[26]$_DFF_P_
     0.641   input external delay (reference register of the clk mean)
     0.754   clock at u_core.u_sample.data_q[26]
     0.048   slack (MET)

Two causes stood behind it. The first was the flat run itself, which read
the layout's own extraction at both corners. With sign-off's extraction of
each corner the same path on the release 1.2 build gave +0.029 ns, and the
top's own sign-off +0.060 ns. The rest is the reference of the input's
budget: it counts from the register nearest the clock's mean arrival, and a
flat run takes that mean over the partitions' registers too, which moved it
0.022 ns earlier than at the top. The second was the design: the sample
registers are clocked about 0.1 ns after the mean at the fast corner, and
the smp inputs reach them through one port buffer, so the top's hold repair,
with 0.05 ns in hand, left them at its margin.

The fixes are at both causes. Flat timing and the skew figures now read
sign-off's extraction of each corner once the level has been signed off.
The top's hold ECO puts one delay cell before each register behind an input
port that keeps less than 0.1 ns of hold (six, all on ``smp_data``); raising
the whole repair margin to 0.1 ns instead took 1,470 hold buffers, and repair
against a tighter uncertainty at the port registers took 838, so both were
dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - flat hold, fast corner, func
     - +0.048 ns (one extraction), +0.029 ns (per corner), input
       ``smp_data[26]``
     - +0.053 ns (per corner), ``u_part0/smp_data_q[4]`` into the partition's
       512x64 SRAM
   * - the same SRAM path in the partition's own sign-off
     - +0.092 ns (partition's worst)
     - +0.068 ns (partition's worst)
   * - top hold, fast, func
     - +0.060 ns
     - +0.097 ns
   * - flat setup, slow, func
     - +0.552 ns
     - +0.800 ns

The flat worst path is now inside the partition, 0.015 ns below the
partition's own run. That gap was not analysed further; it is listed as a
weakness in the README.

Figures beside release 1.2
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - partition die
     - 1,065.6 x 892.08 um, 53.4%
     - 1,091.52 x 892.08 um, 52.9%
   * - partition setup, hold
     - +1.089, +0.092 ns
     - +1.017, +0.068 ns
   * - partition clock arrival, slow
     - 1.020 ns
     - 1.104 ns
   * - partition power (its share of the workload)
     - 5.008 mW, clock 0.739 mW
     - 5.130 mW, clock 0.872 mW
   * - top setup (func, shift)
     - +0.806, +5.939 ns
     - +1.073, +5.860 ns
   * - top hold (func, shift), fast
     - +0.060, +0.060 ns
     - +0.097, +0.063 ns
   * - ``clk`` mean arrival at the top's registers, slow
     - 1.691 ns
     - 1.783 ns (specification's limit 1.961 ns)
   * - port registers from the ``clk`` mean, func, slow
     - 0.095 ns
     - 0.115 ns
   * - block power, of which clocks
     - 37.12 mW, 3.659 mW
     - 38.36 mW, 4.589 mW
   * - top static drop VDD, VSS, VDD_TRK
     - 4.722, 4.457, 0.560 mV
     - 4.663, 4.190, 0.573 mV
   * - Activ density, partition and top
     - 35.58%, 36.02%
     - 35.49%, 36.13%

The clock figures grew with the partition's new floorplan rather than with
the spares, whose flops are tied there: the tree builder gave the wider
partition a tree of 1.10 ns (1.02 before) and 0.13 mW more, and the top's
trunk, which balances its registers to the partitions' pins plus that
latency, followed by about 0.09 ns. Both stay within their limits; they are
listed as a cost of this release.
