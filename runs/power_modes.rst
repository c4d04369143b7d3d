power_modes: power by rail in func, trk_off and shift
=====================================================

Sign-off computes power for the ``func`` workload alone. ``make
power-modes`` adds ``trk_off`` and ``shift``, and computes ``func`` again by
the same method, so that its difference from sign-off gives the method's
tolerance. The figures below come from the clean build of release 1.5
(commit ``cb7fb31``, ``make power-modes`` among the own checks of ``make
signoff``): the final netlists of both levels (``build/pnr/*/final.v``) and
sign-off's typical extraction of each level. An earlier run of the same
method on release 1.4's data gave 34.54 mW in ``func`` against sign-off's
38.36 mW, the same shortfall of 10%.

Method
------

``tests/power_mode_tb.sv`` drives the final netlists in the simulator's
four-state mode with the kit's cell models and the testbench's SRAM models,
which start with random contents. Registers without a reset start at random
values. The traffic modes play the ``workload`` case of the reference model,
the sustained run of sign-off's power figure: a sample beat in every cycle,
its six estimates and its APB accesses, and 192 new transmit bits in every
cycle drawn as the testbench draws them. The simulator writes the activity of
the block over a window, and ``tests/saif_pins.py`` moves each net's activity
onto the cell pins on it.

``tests/mode_power.tcl`` then reads the typical corner's Liberty of the
cells and SRAMs, links the top with the partition's netlist in each of
``u_part0`` to ``u_part3``, reads the top's extraction and the partition's
under each instance, the mode's constraints with propagated clocks, and the
activity. It sums each cell's power by rail: the partitions' cells and SRAMs
on VDD_TRK, the top's cells and the 916 clamps on VDD.

.. list-table::
   :header-rows: 1

   * - Mode
     - Stimulus
     - Window
   * - ``func``
     - the workload case, partitions up
     - 20 us after reset to the end of the case
   * - ``trk_off``
     - the workload case, ``PWR_CMD`` = 1 written once the sequencer is in
       ``UP``
     - 20 us to the end of the case; ``OFF`` is reached after 609 cycles
   * - ``trk_off``, idle
     - no samples, estimates or transmit data, ``PWR_CMD`` = 1
     - 200 us from 20 us
   * - ``shift``
     - ``clk`` and ``pclk`` at 40 ns, ``test_mode`` and ``scan_en`` high,
       random data into all 19 chains
     - 400 us from 2,500 cycles, past the 1,833 of the longest chain

The checks fail a run that cannot be trusted: a missing input, a bench fault
(an unknown output, ``tx_out`` not ``tx_in`` of two cycles before, a weight
update other than the case's in ``func``, any in ``trk_off``), a window that
opens before ``OFF`` or holds a ``PWR_STATUS`` other than ``OFF`` (0x02),
``trk_pwr_req`` or ``trk_pwr_good`` high in an ``OFF`` window, a
``HDR_DROP_OFF`` other than the estimates taken, ``tx_out_data`` still in a
cycle with traffic, a ``scan_out`` bit that does not toggle or is unknown in
``shift``, more than 5% of the cell pins without activity, a driver with
loads but no parasitics, rails that do not add up to the design's total, and
a SAIF window that differs from the bench's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Window
     - VDD (mW)
     - VDD_TRK (mW)
     - Total (mW)
   * - ``func``, workload
     - 1,812.2 us, 208,777 cycles
     - 15.15
     - 15.13
     - 30.28
   * - ``trk_off``, workload traffic
     - 1,810.8 us, 208,619 cycles
     - 14.93
     - 0 (off)
     - 14.93
   * - ``trk_off``, idle
     - 200.3 us, 23,078 cycles
     - 5.88
     - 0 (off)
     - 5.88
   * - ``shift``, 25 MHz
     - 400.0 us, 10,000 cycles
     - 12.50
     - 27.23
     - 39.73

Every mode had activity on all 377,970 cell pins and parasitics on every net
but 1,920 drivers, none of which drives a load (spare cells' outputs). In
``trk_off`` the partitions, held in reset in the simulation, would draw 4.37
mW (4.13 mW idle), which counts 0 since VDD_TRK is off. In ``shift`` the
SRAMs draw 4.64 mW of VDD_TRK, because their controls come from registers on
the chains, and the clamps 0.26 mW of VDD.

Against sign-off's 33.27 mW for ``func`` the method gives 2.99 mW (9.0%)
less. Switching power agrees to the microwatt (10.837 mW both) and so does
leakage (0.336 mW). The whole difference is internal power, and it lies in
the scan flops: for the same pin activity the router's timer puts their
internal power lower than sign-off's timer (*Tools*, section Power by mode).
Over the block the flops' internal power is 5.65 mW here against 8.64 mW at
sign-off, 1.53 times as much.

.. list-table::
   :header-rows: 1

   * - ``func``
     - This method (mW)
     - Sign-off (mW)
     - Difference
   * - VDD
     - 15.15
     - 16.84
     - -1.69 mW (-10.0%)
   * - VDD_TRK
     - 15.13
     - 16.43 (4 x 4.108)
     - -1.30 mW (-7.9%)
   * - total
     - 30.28
     - 33.27
     - -2.99 mW (-9.0%)

The other modes carry the same shortfall, and more of it where flops are a
larger share. Their flops' internal power on the counted rails is 3.51 mW in
``trk_off``, 1.91 mW in the idle top and 13.52 mW in ``shift``. Scaled by
``func``'s 1.53, sign-off's timer would give about 16.8, 6.9 and 46.9 mW, so
budget with those figures until the timers agree.

From the ``trk_off`` log::

    [edge 254] APB write 100 = 00000001 at sample 56
    [edge 609] PWR_STATUS = 00000002 (OFF, request 0, power-good 0, clamps closed) before the window
    [edge 2304] activity window opens at 20000.0 ns
    [edge 12321] PWR_STATUS = 00000002 (OFF, request 0, power-good 0, clamps closed) in the window
    [edge 12337] HDR_DROP_OFF = 1 after 1 estimates taken in the window
    [edge 42337] HDR_DROP_OFF = 2 after 2 estimates taken in the window
    [edge 210904] PWR_STATUS = 00000002 (OFF, request 0, power-good 0, clamps closed) in the window
    [edge 210922] HDR_DROP_OFF = 6 after 6 estimates taken in the window
    [edge 210923] activity window closes at 1830813.4 ns: 1810813.4 ns, 208619 clk edges
    [edge 210923] trk_pwr_req and trk_pwr_good checked low at 208619 edges of the window
    [edge 210923] tx_out_data: 20021488 bit toggles over 208619 cycles, 96.0 a cycle, 0 cycles without a toggle

``PWR_STATUS`` is read every 10,000 cycles of the window, 21 times, and read
``OFF`` each time. In ``func`` the 20 weight updates and the nine counters
equal the case's, so the netlists tracked as the model does.

The whole run took 741 s at three threads in the release build, 541 s of it the ``func``
simulation. The bad input ``POWER_FROM_trk_off=2000`` (in ``make
own-bad-inputs``) opens the window in ``UP_WAIT`` and fails::

    FAULT edge 230 sample 54: no OFF window: PWR_STATUS last read 0000000b at edge 169
    FAULT edge 238 sample 56: PWR_STATUS 00000038 in the window, expected 00000002 (OFF)
    power mode simulation trk_off FAIL: simulator exit 0, 30 faults, no PASS verdict (1 s)

A missing extraction stops a mode with ``inputs missing``, and the ``func``
activity read under the wrong scope left 95.5% of the pins unannotated and
failed.

Not covered
-----------

The simulation has no cell delays, so glitches are not counted, as in
sign-off's own run. The partitions are not simulated as unpowered in
``trk_off``: they stay clocked and in reset, and VDD_TRK is counted 0 by
rule. The top's drivers of the partitions' inputs still charge those pins,
which counts on VDD. Leakage is taken at 25 C. The ``shift`` stimulus shifts
without capture cycles and holds the resets high, so a pattern set's capture
power is not included.
