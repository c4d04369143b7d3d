Organdy-TRK design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second review of the plan followed with five
more cases, the review of the weight hold (``WHOLD``), which was added
to the released top by a metal-only ECO, gave five more, and the review of
the power work of release 1.5 five more. The 128 MHz grade adds five cases
of its own, and the compact derivative four. Each row gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. A bench run
is named by its plusargs, as ``test=NAME``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Phase 0 and a carrier offset of 0.001 cycles a symbol. Pilot block 1
       starts at frame symbol 1,530 and needs 191 degrees of rotation, but an
       NCO advanced only over the 90 header symbols stands at 32 degrees,
       and the scrambler at index 0 instead of 1,440.
     - high
     - The scheduler gives each window its symbol offset d. The NCO is
       loaded with 16 phase + f d and the scrambler stands at d - 90 at the
       window's start, both stepped in the idle time.
     - ``test=dr1_offset``: weights equal to the model's at every update
   * - DR-2
     - An 8PSK normal frame with pilots has 240 slots. One pilot block after
       every 16 slots gives 15 windows, and the 15th lands on the next
       header.
     - medium
     - floor((S - 1) / 16) pilot blocks, none in a dummy frame.
     - ``test=dr2_8psk_normal``, ``test=dr2_32apsk_normal`` and the short
       frames of ``test=workload``: ``WIN_DONE`` counts
   * - DR-3
     - At 10 ppm between sample and symbol clocks, pilot block 22 of a QPSK
       normal frame lies 0.65 samples from its assumed instant.
     - medium
     - The DDC bank is locked to two samples a symbol (integration
       requirement). The scheduler counts a slip when a header is more than
       1/8 sample from the previous frame's expected end.
     - ``test=dr3_slip``: ``SLIP`` raised with drift and not without
   * - DR-4
     - ``rst_n`` released while the stream runs lands on element 2, which
       is then counted as element 0, and the sample count restarts while
       the demodulator keeps its own.
     - high
     - Beat and sample counts restart at the first beat after a low cycle.
       Headers are dropped and counted until the stream has restarted after
       a reset. The stream and the demodulator's count restart with the
       tracker's reset (integration requirement).
     - ``test=rst``: ``rst_n`` in mid-traffic with and without a restart,
       and an estimate taken in the first cycle after the reset
   * - DR-5
     - A power-off command and a power-on command ten cycles later. The
       load switch's power-good is still high, so the clamps open and the
       rail then collapses behind them.
     - high
     - Power-down ends only when the synchronized power-good is low, and a
       power-on command waits for that. Both waits time out into an error
       bit. ``trk_pwr_req`` resets to 1.
     - ``test=power``: back-to-back commands against a power-good that falls
       hundreds of cycles late
   * - DR-6
     - In shift mode the isolation, partition-reset and power-request flops
       take the shifted pattern, the clamps force the partition scan outputs
       to 0 and the partition reset clears the chains.
     - high
     - In ``test_mode`` the clamps are open, the partition reset follows
       ``rst_n`` and ``trk_pwr_req`` is held high.
     - the scan shift simulation through every chain on the final netlists
       (``make sim-scan``)
   * - DR-7
     - Power-good falls while a block result is due. The clamps close only
       after the synchronizer and the isolation register, and an unknown
       ``acc_valid`` passes them.
     - high
     - The clamp enable is the isolation register gated by the raw
       ``trk_pwr_good`` pin, an asynchronous path with a maximum-delay
       bound.
     - ``test=power`` with an unexpected loss, and the four-state
       power-cycle simulation on the final netlist (``make sim-power-cycle``)
   * - DR-8
     - ``rst_n`` held low with ``presetn`` high while the host reads a clk
       domain counter. The handshake never completes, or a write is lost.
     - medium
     - The APB slave keeps a synchronized pclk copy of the clk reset, and an
       access to a clk domain register under it completes at once with
       ``apb_pslverr``.
     - ``test=resets``
   * - DR-9
     - 24 cycles for 32 squarings, a square root, a reciprocal and 32
       scalings do not fit two multipliers in 3,500 cells: about 44 cycles,
       68 in total against 48.
     - high
     - Each partition sends its energy, computed on its own multipliers. The
       top adds four energies, takes one reciprocal square root and scales
       on a few multipliers. The budget is partition 24, top 22, 2 in
       reserve.
     - ``FIGURE weight_latency_cycles`` of ``test=workload`` against its goal
       of 48, and every weight against the model
   * - DR-10
     - 784.48 + 416.64 um of SRAM with a halo exceed both partition edges,
       and stacking hides part of the 512x64's pin row.
     - medium
     - The 512x64 along the outer long edge and the 256x32 along the
       opposite edge, both with their pins toward the logic.
     - the floorplan check in CI (macro orientation and pin side)
   * - DR-11
     - At 1,060 x 885 um and 52%, a cell gets 18.0 um^2, where scan flops,
       SRAM hold buffers, the tree and repair need 18.5 to 20.
     - medium
     - Start from 20 um^2 a cell, about 1,100 x 915 um, and derive the final
       outline from the placed area.
     - the floorplan check on the placed partition (utilization)
   * - DR-12
     - 1.5 complex products a cycle need six real multipliers and eight
       accumulators, about 3,900 cells against 3,000.
     - low
     - The correlator is planned at 4,000 cells, and ``TAPS`` may settle
       near 3.
     - cell counts by unit at the first synthesis (runs table)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - After ``rst_n`` the weights have no usable value. With zero weights
       the combined beam is zero, the demodulator finds no header, and the
       weights never change. A long power-down leaves stale weights in the
       same way.
     - high
     - Weights reset to 128 + 0j, a broadside beam. ``WINIT`` and ``WLOAD``
       let the host load weights with a ``wgt_update`` strobe, and a load
       wins over a normalizer result in the same cycle.
     - ``test=wload`` and ``test=apb``
   * - R2-2
     - The rail collapses and recovers while the partitions track. The pin
       closes the clamps, but nothing resets the partitions, so their running
       sums keep a random offset when the clamps reopen. A ``rst_n`` pulse
       between the request's fall and power-good's fall does the same.
     - high
     - A power-good loss is latched asynchronously. In any powered state it
       sets ``LOSS``, abandons the windows and reruns the whole power-up with
       a partition reset before the clamps open.
     - ``test=power`` with an unexpected loss; the first weights after it
       against the model
   * - R2-3
     - Power-good falls just before the edge that captures a result. Some
       clamps have closed and some have not, and about 20 cycles later a
       corrupt result becomes the held weights for the whole outage.
     - high
     - A result is discarded when the four ``acc_valid`` differ, or when a
       loss or a closed clamp is seen between its capture and its commit.
       A loss up to the normalizer's last read of the held sums, 18 cycles
       after the capture, is seen in time, and a later one cannot corrupt
       the result.
     - ``test=capture_loss`` drops power-good one cycle before, at and one
       cycle after the capture edge, and 18, 19 and 20 cycles after it, and
       checks the discard or the commit, ``RESULT_CANCEL``, the held weights
       and the whole power-up. ``make sim-power-cycle`` repeats the first
       three on the final netlist with the sequencer's states cycle by
       cycle
   * - R2-4
     - The DDC bank restarts its stream without a tracker reset. The frame's
       later pilot windows are then read at positions of the old count, and
       a header from before the restart looks fresh.
     - medium
     - Every restart abandons the window in flight, cancels the frame's
       remaining windows and drops a held estimate. The demodulator restarts
       its count with the stream (integration requirement).
     - ``test=restart``
   * - R2-5
     - ``rst_n`` falls just before a ``pclk`` edge while a clk domain read
       waits. An asynchronously asserted reset copy changes ``apb_pready``
       and ``apb_pslverr`` between edges, and the master can take a bad
       read as good.
     - medium
     - The reset copy passes two further ``pclk`` flops reset only by
       ``presetn`` before it drives the response. The response is driven
       only from ``pclk`` registers, and read data is held in a register
       without reset.
     - ``test=resets``

Weight hold
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - The ECO starts from a routed database that the present flow builds
       again, or from one routed anew. It then differs from the released
       masks below the metal layers, and the base layers already made no
       longer match.
     - high
     - A metal-only ECO starts from exactly the released routed database.
       The frozen scripts rebuild it, and the ECO's sign-off compares
       against it (``[frozen]`` start).
     - ``make eco-top`` and the ECO's sign-off run
   * - DR-14
     - A ``WHOLD`` write takes effect at edge W while a result commits at
       W - 1, W or W + 1. A hold sampled one cycle late lets the result of
       edge W + 1 through to the beamformer in the handover, and a decision
       made by element or apart from the strobe could send part of a result.
     - high
     - The normalizer takes the hold straight from its register in the
       commit cycle, so results with a commit edge after W follow the new
       value and the others the old one. One decision gates all sixteen
       weights, the strobe and the counts.
     - ``test=whold_edge``: setting and clearing writes whose edge falls one
       cycle before, at and one cycle after a commit, each hit counted and
       checked, with the weights, the strobe and both counters
   * - DR-15
     - The pclk side decodes the clk domain addresses on its own. With only
       the clk side's decode extended, 0x11C stays unmapped at the APB port
       and completes at once with ``apb_pslverr``, so the hold can never be
       set, and in and after the clk reset the register does not follow the
       access rules.
     - high
     - The pclk side's clk domain range takes in 0x11C. ``WHOLD`` is then a
       clk domain register like the others: an access in or just after the
       clk reset completes with ``apb_pslverr`` and has no effect, and
       ``rst_n`` clears the hold.
     - ``test=apb`` (reset value, bits 31:1), ``test=whold_resets``: a write
       and a read in the first cycle after ``rst_n`` and after ``presetn``
   * - DR-16
     - A held result is counted in ``RESULT_CANCEL``, so the host can no
       longer tell a handover from real losses. A held result that a loss,
       a mismatch or a ``WLOAD`` also discards is counted twice or not at
       all.
     - medium
     - A held result is counted in neither ``WGT_UPDATE`` nor
       ``RESULT_CANCEL``. A held result that is discarded anyway is counted
       once in ``RESULT_CANCEL``, as without the hold.
     - ``test=whold`` (counters over held results, a loss and a ``WLOAD``),
       ``test=whold_edge``: a ``WLOAD`` in a held result's commit cycle and
       a loss during a held result
   * - DR-17
     - Spare gates reconnected by metal can break the antenna rule on long
       new wires, and a spare flop must be clocked to serve as ``WHOLD``.
     - medium
     - The top's spare flops sit on ``clk`` leaves from the start, and the
       ECO repairs an antenna violation on a touched net with a spare diode
       of the nearest group and a new route of that net.
     - ``make eco-top`` and the ECO's sign-off run

Power work
----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - Power is measured where it can move without saving power. A
       ``from_ns``/``to_ns`` window between pilot windows in the
       partition's configuration (counted four times at the top), a
       ``macro_mw`` or another workload run lowers ``power_mw``, and the
       drop check with it, with no circuit change. Removing pipeline
       registers is credited for their clock pins while the glitches that
       it adds are not counted.
     - high
     - The ``[power]`` settings stay as in release 1.4, and every power
       figure is given with ``workload_ns`` and ``workload_energy_nj``
       beside release 1.4's. No register is removed and no stage merged:
       the changes stop the clock of registers that hold their value, so
       no glitch is added. An SRAM read strobe that would have lowered
       ``power_mw`` through the pins' probabilities alone was not made.
     - The configurations' ``[power]`` tables against release 1.4's
       (unchanged), ``runs/power.rst``
   * - DR-19
     - A partition clock gate that opens only in ``UP`` loses a sample after
       power-up. The sequencer releases the partition reset in ``UP_OPEN``
       and waits four cycles for the reset synchronizers, which see no edge
       while the gate is shut. Beat 0 of the first sample time reaches a
       partition register still in reset, no row is written, and a window
       over that row reads the row left from before power-down. The
       power-cycle simulation cannot see it, since partition state survives
       the off phase there.
     - high
     - ``clk`` runs at every partition pin in ``UP_RESET``, ``UP_OPEN``
       and ``UP``, and whenever ``test_mode`` is high. A gate may stop it
       only in ``DOWN_WAIT``, ``OFF`` and ``UP_WAIT``. The top has no such
       gate. Inside a partition the reset synchronizer runs on the
       ungated ``clk``, and every gate is a data enable of its own bank.
       The power-cycle simulation puts an unknown into every partition
       register, latch and SRAM word while the rail is down.
     - ``make sim-power-cycle`` (synchronizers released by the clamps'
       opening edge, first sample time written at each beat phase), which
       fails on a copy with a partition gate that opens only in ``UP``
       (``make own-bad-inputs``)
   * - DR-20
     - ``trk_off`` power is taken with an idle top. In ``trk_off`` the
       pass-through, the sample stream and the estimate stream go on, and
       the bench drives 192 new pass-through bits each cycle, so an idle-top
       figure understates the VDD power that the chip budgets.
     - medium
     - ``trk_off`` power is the workload's traffic with ``PWR_CMD`` = 1
       after reset and the window taken in ``OFF``, VDD alone and VDD_TRK
       counted 0. An idle top is a second row only.
     - ``make power-modes``: its log shows ``PWR_STATUS`` in ``OFF`` over
       the window, the pass-through toggling and ``HDR_DROP_OFF`` counting
   * - DR-21
     - A missed target or a new survivor blocks the release. A failing goal
       is open, and ``--release`` allows nothing open. The partition's
       mutant score is on its bar, and with the bench locked a new survivor
       cannot be answered by a better test.
     - medium
     - If three well-founded attempts leave the block above 34.5 mW, the
       goal stays open in ``signoff/pending`` and the release stands as
       SIGNOFF OPEN on that one row. Sign-off's mutant check runs on each
       RTL change before it lands.
     - ``--only mutants`` on each change, the release runs
   * - DR-22
     - Rolling the weight hold's patch into the RTL breaks the build. The
       ECO make file applies ``eco/whold.patch`` to a copy, ``make signoff``
       runs the ECO and takes the top's views from the ECO's layout, and
       CI's ECO lane runs the copy. With the patch already in the checkout,
       or removed, each fails before the views are built.
     - high
     - The roll-in commit removes the patch. The ECO's stages, CI lane and
       configuration run only when ``eco/`` holds a patch, and the top's
       views are then those of its own layout.
     - ``make ci`` at that commit, a clean ``make signoff`` with ``eco/``
       empty

128 MHz grade
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - Bounds derived from the base period stay as they were. The top's
       functional constraints bound ``trk_pwr_good``, the resets,
       ``trk_pwr_req`` and the APB crossing to 8.0 ns and the partition's
       ``rst_n`` to 2.88 ns, because each path must end within a cycle of
       8.680 ns. At 7.8125 ns a path of 7.9 ns into the loss register passes
       sign-off, the loss is seen one edge late, and a result read through
       closing clamps is committed.
     - high
     - Every figure derived from the period stands in the grade's table of
       constraints and is derived again by its own rule (plan, section
       Ports and budgets): 7.13 ns for the in-cycle paths and the crossing,
       11.03 ns through the clamps to ``scan_out`` and 2.55 ns for the
       partition's ``rst_n`` at 128 MHz.
     - the sdc, constrained and exceptions checks of the grade's
       configurations, on the constraints as they read them
   * - DR-24
     - The load switch's deadline shrinks by 10%. At ``PWR_TIMEOUT``'s reset
       value the sequencer's waits end after 65,536 cycles, 569 us at
       115.2 MHz and 512 us at 128 MHz. A switch built to release 1.5's
       integration notes that settles in 540 us sets ``UP_TIMEOUT`` at the
       grade, leaves the partitions off and drops every header, while the
       testbench's switch counts cycles and passes.
     - high
     - The integration notes give the deadline at both grades, 65,531
       cycles from the request (511.96 us at 128 MHz), bind a switch for
       both grades to the 128 MHz figure and give the ``PWR_TIMEOUT`` for
       a slower switch.
     - ``make sim-switch-deadline`` at 7.8125 ns, with the switch's delay
       in time: a switch inside the deadline comes up, and one beyond it
       sets ``UP_TIMEOUT``. ``make own-bad-inputs`` expects a power-up of the
       late switch and sees the check fail
   * - DR-25
     - A listed survivor fails both grades. The partition catches exactly
       26 of 30 mutants, its bar. Both grades share the RTL, the bench and
       the mutants drawn, so one new survivor fails the mutant check in
       both partition configurations and leaves both tops open through
       their levels check.
     - medium
     - An RTL change that takes either level under its bar is held back.
       Only a survivor above the bar is listed.
     - the mutant check on each RTL change, in the configurations of both
       grades. The grade made no RTL change
   * - DR-26
     - The next metal-only change is signed off at the base grade alone.
       With a patch in ``eco/``, ``make signoff`` ran the ECO's
       configuration with the base grade's limits and built the views from
       the ECO's layout, while the grade's configuration judged the layout
       from before the ECO. With the grade's small margin, a rerouted net
       could fail at 128 MHz unseen.
     - medium
     - An ECO configuration at the grade (``signoff/organdy_trk_eco_g128.toml``)
       runs beside the base grade's whenever ``eco/`` holds a patch, and
       the partition's runs under the patch cover both grades.
     - the configuration's validation now, and its run at the next
       metal-only change
   * - DR-27
     - Whole runs twice over do not fit the build machine's hours. Four
       whole runs
       and then four release runs on two unchanged GDS files, each top run
       with about 44 minutes of drc, come on top of the build, the
       project's own checks at both grades and the closure attempts. Left
       to the fallback, the grade is open and its release run fails.
     - medium
     - Closure attempts are judged with partial sign-off runs. The release
       is one clean ``make signoff`` with the release flag, the grades side
       by side. In the fallback the grade runs without the release flag.
     - the stage times in the 128 MHz grade's closure record in ``runs/``

Compact derivative
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - Spares by the base outline's tiles starve a narrow spine. One group a
       450 um tile with ten logic cells gives the compact spine, whose cells
       lie between about x = 1,136 and 1,764 um, 12 to 14 groups: 168 to
       196 spare gates and flops against about 15,600 logic cells, 1.1% to
       1.3%. The spare check fails under 1.5%, and with it ``make
       check-spares`` and ``make views``.
     - medium
     - Spares by their outcome: at least 2.5% of the logic cells, the base
       outline's share, and no logic cell farther than 500 um from a group,
       with each outline's pitch, share and reach in the outline table
       (``flow/outlines.tcl``). The compact outline's pitch is 250 um.
     - ``make check-spares OUTLINE=organdy_trk_compact``
   * - DR-29
     - The derivative has no record. A release run compares with
       ``runs/signoff.csv`` and cannot write it; with no rows for the
       derivative its record check fails, and it stays open without the
       release flag. A base outline whose DEF moved by 2.5% of cell area
       would fail its record check as well.
     - medium
     - One whole ``--record`` run of the derivative after closure, with its
       own output folder, its rows committed before the release commit and
       its time in the day's plan. The base outline's final DEF is byte for
       byte release 1.6's, so its rows stand.
     - the record check of the release runs
   * - DR-30
     - The slot is not about 2:1. 2,900 x 2,100 um is 1.38:1, and the top's
       floorplan check aimed at 2.0 +- 0.1, so the first landing that runs
       it on the derivative fails in CI. With these partitions no 2:1
       outline fits the slot: at least 2,005 um tall, so 3,800 um wide.
     - medium
     - The base outline keeps its aim of 2.0 +- 0.1; the derivative is held
       to the slot. The floorplan check and the layout figures read each
       outline's aim from the outline table, and also check the die and the
       spine against it.
     - the floorplan check of both outlines in CI, on their placements, and
       ``make check-floorplan-bad-top``, a compact die widened to 3,000 um
       that must fail on the slot (in CI and ``make own-bad-inputs``)
   * - DR-31
     - Area alone does not hold the slot. A 3,000 x 2,022 um die (a wider
       spine, the channel one strap pitch lower) passes a limit on area and
       does not fit the slot.
     - medium
     - Goals on ``die_width_um`` (at most 2,900) and ``die_height_um`` (at
       most 2,100) in the derivative's limits, beside ``die_area_um2``.
     - the goals check of the derivative's sign-off
