closure: review findings, outline goals and one clean sign-off
==============================================================

This record covers the changes made after the first passing sign-off of both
levels (``route_part`` and ``route_top``): the outline goals that the locked
limits now carry, the faults that a review of the landed design found, and
the clean sign-off run of both levels at one commit. Each section gives the
cause, the fix and the figures before and after.

Outline goals
-------------

The locked limits now hold a goal on ``die_area_um2``: at most 1,000,000
um^2 for the partition and 8,900,000 um^2 for the block. The plan's
floorplan section derives both. The dies did not change: the partition is
1,065.6 x 892.08 um and the block 4,200 x 2,100 um.

Scan enable
-----------

Sign-off held ``scan_en`` by case analysis in every mode, so its buffer
tree and the capture paths at the tester's clock were timed nowhere, and
repair had buffered the enable in chains as deep as the die was wide. The
shift modes of both levels now time ``scan_en`` as an input with half the
40 ns period, which times the capture cycle too. The flow rebuilds the
enable after placement as a tree of fanout 8 by location
(``flow/scan_enable.tcl``) and keeps it from repair. Each partition's pin
gets a leaf of its own, since the layout adds an antenna diode beside every
partition input. The top's tree adds two repeaters on the wire from the
south port to its root, which repair placed for the wire's length.

``make report-scan-enable`` times the shift mode of the final layouts with
the new constraints. The figures before come from the flow of commit
``baff410``, rebuilt and reported the same way.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Buffers
     - Levels
     - Latency, slow / fast (ns)
     - Setup slack, slow (ns)
     - Hold slack, fast (ns)
   * - ``trk_part``
     - before
     - 369
     - 13
     - 1.903 / 0.852
     - 17.176
     - 0.129
   * - ``trk_part``
     - after
     - 247
     - 4
     - 1.112 / 0.477
     - 17.912
     - 0.298
   * - ``organdy_trk``
     - before
     - 682
     - 22
     - 8.877 / 3.784
     - 8.067
     - 0.342
   * - ``organdy_trk``
     - after
     - 549
     - 6
     - 2.882 / 1.254
     - 14.869
     - 0.719

The top's latency runs to the partitions' ``scan_en`` pins, and each
partition's own tree adds its latency behind them. The earlier record gave
29 levels for the top's tree, counted on another layout with buffers only.

Reset bypass
------------

Synthesis had built the test-mode bypass of the clk reset synchronizer as a
mux and an ``a21o`` that let ``rst_n`` around the synchronizer in functional
mode, and the top's place script folded the gate back into the mux. The
bypasses of the reset synchronizers and of the sequencer's partition reset
now stand behind a wrapper of their own, ``trk_reset_mux``, which holds one
``sg13g2_mux2_1``. This was an RTL change after the freeze, for this
finding. Synthesis keeps each mux, the fold is gone from the layout scripts,
the crossings check passes on a top laid out without it, and the top's
synthesized netlist is proved equal to its RTL (``make equiv-top``, new,
about 5 s, with the control rule off as ``tools/README.rst`` explains).

Power-good loss at the capture of a result
------------------------------------------

The normalizer's cancel path for a result caught by a power-good loss was
built but never exercised, and ``signoff/pending`` listed it. The bench's
new run ``test=capture_loss`` replays the first two frames of the
``history`` case and drops ``trk_pwr_good`` 0.5 ns after the edge one cycle
before, at and one cycle after the capture edge of the second result, and
18, 19 and 20 cycles after it. It finds the capture edge from the SRAM
models' history writes, checked against the first result's ``wgt_update``,
and keeps power-good low for 120 cycles. ``make sim-power-cycle`` repeats
the first three cases on the final netlist and reads the sequencer's state
cycle by cycle.

.. list-table::
   :header-rows: 1

   * - Loss after the capture edge
     - Outcome
     - ``RESULT_CANCEL``
     - Weights afterwards
   * - -1
     - the clamps close before the capture, nothing is captured
     - 0
     - the first result's
   * - 0, 1 and 18
     - captured, then discarded, no ``wgt_update``
     - 1
     - the first result's
   * - 19 and 20
     - committed, one ``wgt_update``
     - 0
     - the second result's, as the model's

Every case also checks that ``trk_pwr_req`` stays high, that the sequencer
passes ``UP_WAIT``, 16 cycles of ``UP_RESET`` and 4 of ``UP_OPEN`` before
the clamps open again, and that no partition writes its buffer from the loss
until the partition reset ends::

    capture loss at: sequencer states after the loss (code x cycles): 0 x3 3 x123 4 x16 5 x4 0 x8
    capture loss at: RESULT_CANCEL = 1, as expected
    power-cycle simulation PASS

The first version of the test expected every loss up to the commit to
discard the result, as the interface page then said, and failed at 19 and
20 cycles. The normalizer registers its last read of the partitions' held
sums 18 cycles after the capture and sees a loss through two flops, so a
later loss closes the clamps only after the result has been read whole,
and the result is right. The interface page now states that boundary, and
the test checks both sides of it. Three bad inputs fail the test: RTL
without the cancel (the at and after cases commit), RTL whose clamps ignore
power-good (the case before counts a cancel), and a netlist with the
normalizer's view of the loss tied off. The pending row is removed.

Surviving mutants
-----------------

The partition's draw changed with the new ``trk_reset_mux`` and first left
25 of 30 caught. The bench's new run ``test=test_mode_reset`` holds
``rst_n`` low in test mode just after a window's last row and requires no
SRAM access meanwhile, and the ``apb`` run checks that the four partitions
access their SRAMs at the same edges. These kill the two mutants that the
wrapper brought into the draws, one at each level. The remaining survivors
are equivalent, for the reasons below (mutant numbers of the run).

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutation
     - Why no test can catch it
   * - ``trk_part`` 4
     - ``trk_part_smoother.sv:80``, one bit of the rounded sum stuck at 0,
       only in ``quotient < BLOCK_LOWEST``
     - Clearing that bit lowers the value by 4. Only -32,768 to -32,765
       could cross the limit that way, and all of them have the bit clear.
       An exhaustive check over the 2^20 values finds no difference.
   * - ``trk_part`` 29
     - ``trk_part_smoother.sv:78``, one bit stuck at 0, only in
       ``quotient > BLOCK_HIGHEST``
     - The same: 32,768 to 36,863 all have the bit clear. Exhaustive check,
       no difference.
   * - ``trk_part`` 99 (control)
     - ``trk_part_smoother.sv:118``, ``step >= 1`` becomes ``step >= 0``
     - While the smoother is busy, ``step`` is always 1 to 11. An
       enumeration of the reachable states finds no other value.
   * - ``trk_part`` 5
     - ``trk_part_energy.sv:38``, ``total`` never reset
     - ``total`` is read only after the first square of each block has
       overwritten it. Only in test mode, whose outputs the specification
       does not define, can the stale value reach ``acc_energy``.
   * - ``trk_part`` 10
     - ``trk_sram_256x32.sv:16``, the read enable stuck at 1
     - The read data during a write is never used: ``old_block`` samples
       only at steps 2 to 5, and the step-5 write lands on the same edge.
       Only in test mode does ``old_block`` load every cycle. A read enable
       held high in a write is a use that the kit states: the datasheet of
       ``RM_IHPSG13_1P_256x32_c2_bm_bist`` lists ``A_MEN``, ``A_REN`` and
       ``A_WEN`` all at 1 as Write-Through (section Operation Tables), with
       ``A_DOUT`` giving the word written (section Timing Diagrams), and the
       kit's behavioural model of the single-port macros writes the word
       and returns it. No protocol assertion applies; the mutant changes
       only ``A_DOUT`` after a write, which the design does not read.
   * - ``organdy_trk``
     - the two survivors of each draw recorded in ``route_top``
     - unchanged, shown equivalent there

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - ``trk_part``
     - 30 over all modules
     - 25 caught, 2 proved equivalent
     - 26 caught, 2 proved equivalent
   * - ``trk_part``
     - 20 in control logic
     - 19
     - 19
   * - ``organdy_trk``
     - 30 over all modules
     - 27
     - 28
   * - ``organdy_trk``
     - 20 in control logic
     - 18
     - 18

The partition's score of 26 of 30 still stands exactly on the bar of 85%.

Planned sizes and CI time
-------------------------

The plan's units table now gives the logic cells measured at ``TAPS`` = 3
beside the first estimate, with the reasons: 17,855 a partition and 15,768
in the top, mainly the interpolator lanes and the normalizer's two
multiply-add lanes. The function is unchanged.

CI ran every step in turn and took 23 minutes under load. It now runs three
lanes side by side on four threads each: the function and mutant checks of
each level, and the layout lane (lint, synthesis, placement with its
equivalence proof and checks, the top's synthesis and its new equivalence
proof, and the early runs). A clean clone took 9.5 minutes on an idle
machine, with one step more than before.

Layout checks not yet run
-------------------------

Density was checked on neither level although both were filled with filler
cells, the top's drc ran without the kit's extra rules, and the stricter
antenna deck was never run on the top's GDS. Each was run once with its own
``--out`` on the layout as it stood before these changes, rebuilt from
commit ``baff410`` with the reset bypass wrapper in place.

Density failed on every metal of both levels, on Activ at the top, and on
TopMetal2 in the partition, which had none. ``flow/fill.py`` now fills the
streamed GDS of each level into its own top cell, with the spacings of the
kit's fill rules, and keeps Activ fill off every cell outline. A partition
alone can reach TopMetal2 density only if it owns some of that layer, so the
top's TopMetal2 straps now run in lanes of 40 um every 78 um, at the same
height in every partition (``flow/settings.tcl``), and the partition fills
its TopMetal2 between them. The top fills every layer but TopMetal2, whose
straps and the partitions' fill already give it about half the die. Density
is now on in both configurations.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit (%)
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - Activ
     - 35 to 55
     - 32.58
     - 35.54
     - 27.91
     - 35.98
   * - GatPoly
     - at least 15
     - 23.60
     - 23.60
     - 25.64
     - 25.64
   * - Metal1
     - 35 to 60
     - 25.61
     - 46.51
     - 18.53
     - 51.16
   * - Metal2
     - 35 to 60
     - 13.04
     - 38.81
     - 6.54
     - 47.92
   * - Metal3
     - 35 to 60
     - 14.95
     - 39.60
     - 9.19
     - 45.06
   * - Metal4
     - 35 to 60
     - 13.54
     - 46.90
     - 7.47
     - 50.00
   * - Metal5
     - 35 to 60
     - 8.42
     - 51.01
     - 6.83
     - 49.56
   * - TopMetal1
     - 25 to 70
     - 15.77
     - 45.94
     - 19.78
     - 46.93
   * - TopMetal2
     - 25 to 70
     - 0.00
     - 28.37
     - 49.18
     - 49.18

The figures are the global densities of the kit's density deck. Before the
fill, the partition also failed three 800 um windows on each of Metal2 to
Metal5, and the top 10 windows on Activ, 44 on Metal1 and 50 on each of
Metal2 to Metal5. After it, neither level has a marker, window rules
included. The top's figures after the fill were taken with its earlier
TopMetal2 straps, and the clean run below checks the final ones. Activ
stands only just above its minimum at both levels, since its fill may not
go over a cell and filler cells carry little Activ.

The top's drc with the extra rules took 1 hour 44 minutes and 12 GB. The
extra rules found nothing. The main rules found 6,144 ``metal1_pin_Offgrid``
markers, 1,536 in each partition, all on Metal1 pin boxes that the kit's
SRAM layouts draw on a 1 nm grid. Sign-off takes a partition as a black box
only once the partition's own drc and lvs have passed on the same GDS, which
that run lacked. ``make signoff`` runs the partition first, and with its
passing run in place the top's drc found no marker. The extra rules stay
off for the top, as at a release.

The stricter antenna deck, which counts a diode only where lower metal
joins it, ran in 15.5 minutes and found no violation on the top's GDS. With
the top's 1,236 antenna diodes removed it still found none. With the 332
diodes at the partitions' ports removed too, it found 62 gates on each of
Metal4, Metal5, TopMetal1 and TopMetal2, all inside the partitions, so it
does see nets across the partition edge and those diodes protect them.

Supply pins at the edges
------------------------

The top's supply taps were pins on each rail's outermost TopMetal2 strap,
36 to 62 um inside the north and south edges, and the VDD and VSS taps lay
behind the VDD_TRK strap. TopMetal2 is the kit's last layer, so a chip could
not reach them. Every TopMetal2 strap of the top now runs to the east and
west edges and is a pin there, for the chip's straps to abut, and sign-off
feeds each rail at both ends of each strap (``scripts/supply_sources.py``
writes the list, ``scripts/check_taps.py`` holds it to the pins and was seen
failing on a list with one point missing). The integration notes give the
strap heights.

One clean sign-off
------------------

Commit ``cb2bfb6`` was cloned into an empty folder, and ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` built both levels from the RTL to filled
GDS, ran a whole sign-off run of the partition and then of the top, the
project's own checks and the views, in 57 minutes. ``runs/signoff.csv`` is
that run's record. A ``--release`` run cannot record, so the release runs
followed on the same build, each with its own ``--out``, and compared their
figures with that record::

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
    own checks PASS
    views check PASS: 27 files

``lock`` reads as not applicable because the clone stands apart from the
locked files. In the working copy the lock check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trk_part``
     - ``organdy_trk``
   * - setup slack, slow corner (ns)
     - +1.089
     - +0.775
   * - hold slack, worst mode and corner (ns)
     - +0.092 (fast)
     - +0.049 (fast, shift)
   * - setup and hold slack, flat, ``func`` (ns)
     - +0.475 and +0.086
     -
   * - die (um), outline goal
     - 1,065.6 x 892.08 = 950,600 um^2, at most 1,000,000
     - 4,200 x 2,100 = 8,820,000 um^2, at most 8,900,000
   * - utilization
     - 53.4%
     - 50.2%
   * - logic cells
     - 17,855
     - 15,664 (87,084 with the partitions)
   * - power, typical corner, workload (mW)
     - 5.01
     - 36.87 (20.03 of it in the partitions)
   * - worst static drop
     - 0.024%
     - 0.189%
   * - line and branch coverage
     - 97.5% and 96.8%
     - 98.7% and 98.0%
   * - mutants caught, all and control
     - 86.7% and 95%
     - 93.3% and 90%
   * - drc with density, lvs, antenna
     - pass
     - pass
