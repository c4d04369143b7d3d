synth_first: first synthesis
============================

This is the first synthesis of the whole design once the RTL passed lint, with
``TAPS`` = 4 as the package holds it. Both levels were synthesized at the slow
corner with ``make synth-part synth-top``, counted by unit with ``make cells``,
and the partition was swept over the tap counts with ``make taps``. The
partition was then placed by the physical flow through detailed placement.

Levels
------

Logic cells leave out buffers and tie cells, as the size check does.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - Planned
     - Locked limit
     - Copies
     - Placed
   * - ``trk_part``
     - 24,306
     - 16,000
     - 32,000
     - 4
     - 97,224
   * - ``organdy_trk``
     - 15,005
     - 12,000
     - 24,000
     - 1
     - 15,005
   * - total
     - 39,311
     - 28,000
     -
     -
     - 112,229

The partition holds 2,053 registers and the top 2,885. The eight SRAMs add
798,364 um^2.

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Logic cells
     - Planned
   * - Farrow interpolator (4 taps, four lanes)
     - ``g_lane[*].u_lane``
     - 15,017
     - 6,500
   * - correlator, block accumulators, energy
     - ``u_correlator``, ``u_energy``
     - 5,034
     - 4,000
   * - smoother and history SRAM
     - ``u_smoother``
     - 1,640
     - 1,500
   * - sample packer, buffer, read path
     - ``u_buffer``
     - 337
     - 1,500
   * - port registers, clock gates, control
     - ``trk_part`` itself
     - 2,278
     - 2,500

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Logic cells
     - Planned
   * - reference generator
     - ``u_core.u_refgen``, ``u_core.u_code_loader``
     - 1,042
     - 3,000
   * - window scheduler, estimate input, slip check
     - ``u_core.u_scheduler``, ``u_core.u_estimate``, ``u_core.u_slip``
     - 1,320
     - 1,300
   * - normalizer and weight registers
     - ``u_core.u_normalizer``
     - 7,952
     - 3,700 and part of 1,500
   * - transmit pass-through
     - ``u_txpass``
     - 386
     - part of 1,500
   * - APB slave, clock crossing, registers, sequencer
     - ``u_apb``, ``u_core.u_regs``, ``u_pwrseq``
     - 2,570
     - 1,500
   * - clamps and sample distribution
     - ``g_clamp[*].u_clamp``, ``u_core.u_repeater``, ``u_core.u_sample``
     - 1,417
     - 1,000
   * - control of the core and the top
     - ``u_core``, ``organdy_trk`` itself
     - 318
     -

Tap count
---------

The Organdy-TRK plan (Units and size) chooses ``TAPS`` within 2 to 6 to come
nearest 16,000 logic cells a partition. Only the interpolator lanes and the buffer's row window grow with
it.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Logic cells
     - Interpolator lanes
     - Off the plan
   * - 2
     - 13,156
     - 4,151
     - -18%
   * - 3
     - 17,828
     - 8,543
     - +11%
   * - 4
     - 24,306
     - 15,017
     - +52%
   * - 5
     - 35,082
     - 26,080
     - +119%
   * - 6
     - 43,297
     - 34,092
     - +171%

``TAPS`` = 3 comes nearest, 11% over the plan. The package still holds 4, and
the change is left to the package's owner together with the bench cases that
depend on it.

Timing
------

The plain timing of the netlist, with wires by fan-out and no buffering, misses
the 8.68 ns clock in both levels. The synthesis estimate of the layout, which
counts the buffers and sizing that placement adds, meets it with 0.09 ns to
spare in the partition and 0.02 ns in the top.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ns)
     - TNS (ns)
     - Estimate of the layout (ns)
     - Worst path
   * - ``trk_part``
     - -1.24
     - -87.2
     - +0.09
     - ``token_valid[2]`` to ``g_lane[1].u_lane.top_q[17]``, through the
       interpolator's top term
   * - ``organdy_trk``
     - -0.80
     - -18.8
     - +0.02
     - ``u_core.u_scheduler.state_q[1]`` to
       ``u_core.u_scheduler.head_start_q[23]``

After global and detailed placement with repair of slew, capacitance and
fanout, the partition's setup slack is +0.81 ns by placement parasitics, with
no negative endpoint, at 52% utilization of a 1,104 x 922 um core.

The top was then placed against the partition's placed views, at 54%
utilization of the 4,200 x 2,100 um die. Its setup slack is -3.71 ns, on paths
that begin at a partition's results or at ``trk_pwr_good``, pass the clamps
and then some twelve levels of logic in ``u_core.u_normalizer`` before the
first register (``u_lane_quadrature.operand``). The partition budgets of the Organdy-TRK plan
(Ports and budgets) give the top 5.5 ns from the partition pin to a register,
which leaves no room for logic behind the clamps. The partitions' scan outputs miss their 4.34 ns output
budget by 3.37 ns, through the clamp enable's fanout of 916 gates and the wire
to the south edge.
