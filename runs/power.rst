power: where the power goes, and what release 1.5 recovered
==============================================================

Release 1.4 signed off at 38.36 mW at the workload (sign-off's
``power_mw`` of the top, typical corner, with each partition at its own
run's 5.13 mW). This record breaks that figure down on the layout of the
weight hold's roll-in (commit ``318bd2a``), recovers power at its causes,
and gives release 1.5's figures beside release 1.4's.

Every figure here is sign-off's own per-instance power
(``power/instances.tsv`` of the run) grouped by ``scripts/power_report.py``
(``make power-report``), whose total equals ``power_mw`` to 0.1% or it
fails. The ``[power]`` settings of both configurations are those of release
1.4: the top's supply sources alone, no window, workload, mode, corner or
``macro_mw``. The workload is the same run in both releases:
``workload_ns`` = 1,832,563 ns.

Roll-in
-------

The roll-in's layouts were rebuilt from ``318bd2a`` in a build folder of
their own, and sign-off ran ``--only power,slack`` on each level. The
partition's RTL did not change in the roll-in, and its layout, power (5.1303
mW), setup (+1.017 ns) and hold (+0.068 ns) are those of release 1.4. The
top's own power is 17.796 mW against 17.843 mW, so the block stands at
38.317 mW (70,219 nJ over the workload) against 38.364 mW (70,304 nJ).

Partition, by kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share
   * - clock branch and leaf buffers, 357 cells
     - 0.429
     - 0.417
     - 0.846
     - 16.5%
   * - clock gates, 15
     - 0.026
     - 0.000
     - 0.026
     - 0.5%
   * - register clock pins, 1,714
     - 0.942
     - 0
     - 0.942
     - 18.4%
   * - registers without their clock pins
     - 0.301
     - 0.057
     - 0.360
     - 7.0%
   * - combinational logic, repair, hold and port buffers
     - 0.222
     - 0.214
     - 0.439
     - 8.6%
   * - SRAMs (512x64 2.482, 256x32 0.036)
     - 2.517
     - 0.000
     - 2.518
     - 49.1%

Leakage is 0.004 mW in all. The partition's clock network, its register
clock pins included, is 1.814 mW, 35% of the partition.

Top, by kind (the four partitions as one figure):

.. list-table::
   :header-rows: 1

   * - Kind
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share
   * - clock trunk, branch and leaf buffers, 948 cells
     - 1.825
     - 2.223
     - 4.048
     - 10.6%
   * - clock gates, 49
     - 0.085
     - 0.001
     - 0.086
     - 0.2%
   * - register clock pins, 3,786
     - 3.686
     - 0
     - 3.686
     - 9.6%
   * - registers without their clock pins
     - 2.063
     - 0.747
     - 2.813
     - 7.3%
   * - port buffers (the transmit bus's repeaters among them)
     - 0.923
     - 5.464
     - 6.388
     - 16.7%
   * - other logic, repair, hold and spare cells
     - 0.372
     - 0.402
     - 0.776
     - 2.0%
   * - partitions
     - 17.749
     - 2.754
     - 20.521
     - 53.6%

By unit, the partition's sample packer and buffer takes 3.161 mW (62%, its
SRAM 2.482 mW of it), its port registers and control 0.736, the correlator
0.142, the smoother 0.118, the interpolator lanes 0.099 and the energy
0.001, beside the clock network's 0.872 mW of buffers and gates. At the top
the transmit pass-through takes 9.599 mW (25% of the block: its 386
registers 3.389 mW and 6.209 mW in the repeaters of its 4,200 um bus), the
repeaters into the partitions 1.275, the sample distribution 0.954, the
APB slave 0.628, the sequencer 0.350, the scheduler 0.240, the reference
generator and NCO 0.155, the normalizer 0.074, the result gather 0.069, the
control registers 0.012, the clamps 0.000 and the spare cells 0.292,
beside the clock network's 4.134 mW of buffers and gates. Cells without a
unit's name go to the unit of the register or port that drives their chain
(``make power-report`` lists the method and the few cells left over).

Clock gating and SRAM accesses
------------------------------

In the partition 15 gates hold 1,498 of 1,714 registers, with enables high
in 0.01% (the result and smoother gates) to 1.3% (the lanes) of the cycles.
The 216 registers behind no gate take 1.199 mW, and their clock pins and
leaf buffers are 69% of the partition's clock network. 143 of them, in 31
banks, see their D toggle in under 1% of the cycles. In the top 49 gates
hold 2,834 of 3,846 registers. Of the 1,012 behind no gate, 386 are the
pass-through's, whose data change in every cycle, and 461 in 98 banks see
their D toggle in under 1% of the cycles.

The 512x64 SRAM writes 0.2487 rows a cycle, one a sample time of four
beats, and reads 0.0100, which is what the function needs: every sample is
buffered, since a window is placed only when its estimate arrives, and each
window reads its rows once. The writes take 2.293 mW at the kit's 80.0 pJ,
the reads 0.079 mW. Its write-data pins toggle 0.50 times a bit in every
cycle and take 0.604 mW, 0.454 mW of it in the three cycles of four that
write nothing. The 256x32 history SRAM is accessed in 0.04% of the cycles.

Largest consumers that the function does not need
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Consumer
     - Roll-in (mW)
     - Change that removes it
   * - partition registers clocked while they hold, 143 bits in 31 banks, four
       partitions
     - 3.49 in their clock pins and leaf buffers
     - a clock gate on each bank's enable or read strobe (made, in part)
   * - partition group registers shifting every cycle, 48 bits, and the
       SRAM's write data toggling without a write, four partitions
     - 1.55 and 1.82
     - a slot for each beat, clocked once a group (made)
   * - top registers clocked while they hold: APB crossing, sequencer,
       scheduler, 160 bits
     - 0.91 in their clock pins and leaf buffers
     - a clock gate on each bank's own enable (made)
   * - spare flops on ``clk`` leaves, 60
     - 0.477 in their clock pins and leaf buffers
     - tie their clocks, as the partition's are; not made, because design
       review DR-17 hangs them on leaves so that an ECO adds no sink to the
       trunk that was balanced by hand
   * - pass-through bus toggling while ``tx_in_valid`` is low (0.249 of the
       cycles)
     - 2.03
     - none: the interface passes the bus unchanged in every cycle, valid
       or not, and the bus is two flop stages with no other logic
   * - the transmit bus's repeaters, 4,200 um a bit from the west edge to
       the east
     - 6.21
     - none: the tile's pins fix the run. Downsizing by the spare setup
       slack (``repair_timing -recover_power``) was tried on the top's
       global routes and gave 0.08 mW for 0.17 ns of setup, so it was
       dropped
   * - the SRAMs' read strobe high while idle (0.74 and 1.00 of the cycles)
     - 0.065 a partition (0.030 in the 512x64, 0.035 in the 256x32)
     - a read strobe only with the enable; not made (design review DR-18:
       the power figure weights the SRAM's clock energy by its pins'
       probabilities taken as independent, so in a dev layout that change
       lowered the two SRAMs' figure from 2.178 to 0.894 mW a partition,
       far more than the 0.065 mW that it saves)

The partition's clock network apart from its registers (0.872 mW) and the
top's (4.134 mW) follow the registers that they clock; the top's trunk and
branches are balanced by hand to the partitions' latency (record
``clock_trunk``). The tree buffers' sizes were not examined for power.

Recovery
--------

Each change below is an RTL change after the freeze that cites these
figures in its commit. None removes a register or merges a stage: each
stops the clock of a bank that holds its value, so the ports show the same
values in every cycle, and glitches, which sign-off does not count, are not
added. The locked bench passes with the same throughput and latencies (1
sample a cycle, 7 and 40 cycles), and the pass-through stays two flop
stages.

.. list-table::
   :header-rows: 1

   * - Change
     - Level
     - Dev layout (mW)
     - Mutants
   * - gates on the read row (``rd_en``), the correlator's operands
       (``next_valid``), the token flags and the pass flags; a slot for
       each of beats 0 to 2
     - partition
     - 5.130 to 4.084
     - 86.7% and control 95%, the same survivors as release 1.4
   * - gates on the APB crossing's request and response, the sequencer's
       count, read data and timeout, and the scheduler's head and read
       registers
     - top, own power
     - 17.796 to 16.948
     - 93.3% and control 85% (90% in release 1.4)

The dev figures are ``--only power`` runs on layouts of the working tree,
with the partition's run apart (5.130 x 4 + 17.796 = 38.317 mW before,
4.084 x 4 + 16.948 = 33.285 mW after). Gates on the window and active mu,
the window mu and reference port registers and the smoother's step and
index (74 more bits, 0.455 mW of clock in each partition) were built and
held back: with them sign-off's mutant draw took in a survivor in the
smoother's old-block gate (``step[2]`` stuck at 1 in ``step > STEP_BLOCK``)
that only a bench change could catch, and the partition's score fell to
83.3%, under its bar of 85% (design review DR-21). At the top the control
draw took in one new survivor, ``u_core.u_scheduler.window_drop_event``
left without reset, which a run from a random start that reads
``WIN_DROP`` before the first window would catch. The bench is locked, so
it stays listed, and the control score (85%) stands above its bar of 70%.

Release 1.5
-----------

The clean build of the release commit gave SIGNOFF PASS at both levels with
the same ``[power]`` settings and workload (``workload_ns`` = 1,832,563 ns)
as release 1.4, and the top's goal on ``power_mw`` passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
     - Change
   * - block, ``power_mw``
     - 38.364 mW
     - 33.273 mW
     - -5.091 mW (-13.3%)
   * - block, ``workload_energy_nj``
     - 70,304 nJ
     - 60,974 nJ
     - -13.3%
   * - partition, ``power_mw``
     - 5.130 mW
     - 4.108 mW
     - -1.022 mW (-19.9%)
   * - partition, clock buffers and gates
     - 0.872 mW
     - 0.698 mW
     - -0.174 mW
   * - partition, 512x64 SRAM
     - 2.482 mW
     - 2.141 mW
     - -0.341 mW, write data held between writes
   * - top's own power
     - 17.843 mW
     - 16.839 mW
     - -1.004 mW (-5.6%)
   * - top, clock buffers and gates
     - 4.589 mW
     - 3.811 mW
     - -0.778 mW
   * - leakage, block
     - 0.024 mW
     - 0.336 mW
     - +0.312 mW, the decap cells (0.216 mW in the top, 0.024 mW in each
       partition)

By unit, the partition's sample packer and buffer fell from 3.161 to 2.451
mW, its port registers and control from 0.736 to 0.653, the correlator from
0.142 to 0.064 and its clock network from 0.872 to 0.698 mW. At the top the
APB slave fell from 0.628 to 0.277 mW, the sequencer from 0.350 to 0.091 and
the scheduler from 0.240 to 0.084; the pass-through (9.473 mW), the
repeaters (1.315) and the sample distribution (0.975) stand within 0.13 mW
of the roll-in's, as their layouts moved. The decap cells add 0.216 mW of
leakage to the top and 0.024 mW to each partition. The tables come from
``scripts/power_report.py`` run on the release build's sign-off runs.

Only the goal and the weight hold's faults differ from release 1.4 in the
two configurations (``git diff 216a22f -- signoff/organdy_trk.toml
signoff/trk_part.toml``); the ``[power]`` tables are the same.

Power by rail and mode
----------------------

``func`` is sign-off's figure: VDD 16.84 mW (the top's own power) and
VDD_TRK 16.43 mW (four partitions at 4.108 mW). ``make power-modes``
simulates the other modes on the release's final netlists (record
``power_modes``). ``trk_off``, with the workload's traffic, ``PWR_CMD`` = 1
after reset and the window in ``OFF``, draws 14.93 mW of VDD by that method and about 16.8 mW scaled to
sign-off's timer, with VDD_TRK counted 0. An idle top in ``OFF`` draws 5.88
mW (6.9 scaled), and a scan shift at 25 MHz 39.73 mW of both rails (46.9
scaled). The method's ``func`` figure is 30.28 mW, 9.0% under sign-off's, all
of it in the flops' internal power, so the scaled figures multiply that part
by 1.53. The integration notes' section Supplies gives these figures for the
chip's budget.

Not covered
-----------

Sign-off counts no glitch power, and none of the changes adds a stage of
logic to a register's input, so none was simulated with timing. The top's
spare flops, the pass-through's idle toggling and the transmit bus's
repeaters stay as the table of consumers gives them. The partition's four
held-back banks and the top's pclk-side APB registers (``scratch_q``,
``prdata_q`` and ``request_wdata_q``, 96 bits, 0.284 mW of clock at the
roll-in) are the next candidates for a gate.
