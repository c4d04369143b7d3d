power_cycle: clamp check and four-state power cycles on the release netlist
============================================================================

Both checks ran in ``make own-checks`` of the clean builds of commits
``cb2bfb6`` (release 1.0) and ``8978ec7`` (release 1.1), on the final
netlists of each build (``build/pnr/organdy_trk/final.v`` and
``build/pnr/trk_part/final.v``). The lines below are from release 1.1. Its
simulation log is identical to that of release 1.0 line for line, and its
clamp check differs only in the top's instance count (285,853 in release
1.0).

Clamp check
-----------

``tests/clamp_check.py`` traces every output bit of the four partition
instances in the top's netlist and requires that it reaches the always-on
logic through exactly one clamp cell, whose other input is the sequencer's
open signal::

    clamp check: 285686 instances in organdy_trk
    clamp check: 916 partition output bits, 916 clamped, 916 clamp cells, enable from u_pwrseq.u_open_test_gate
    clamp check PASS

Power-cycle simulation
----------------------

``tests/power_cycle_tb.sv`` runs the top's and the partition's final
netlists in the simulator's four-state mode, with the kit's cell models and
no timing. While VDD_TRK is down, every output of the four partitions is
forced to X, so any path that bypasses a clamp shows as an unknown.

Stimulus:

- traffic: the ``power`` case of the reference model (35,620 sample times,
  19 estimates, 9 weight updates), with the load switch taking 300 cycles to
  raise power-good and 700 to lower it;
- commanded cycles: power-down and power-up through ``PWR_CMD``, twice, one
  of them with only 75 sample times off;
- an unplanned loss: power-good falls for 300 cycles with the rail up;
- the loss-at-capture cases: the block is reset and the first two frames of
  the ``history`` case are played three times, with power-good falling one
  cycle before, at and one cycle after the capture edge of the second
  result.

At every clk and pclk edge the bench checks that no block output is
unknown (``wgt_data``, ``wgt_update``, ``tx_out_*``, ``est_ready``,
``trk_pwr_req`` and the APB outputs), that ``tx_out_*`` is ``tx_in_*`` of two
edges before, that no register of the top turns unknown and that
``wgt_data`` and ``wgt_update`` hold while the rail is down, and that every
weight update equals the model's, in order. The run ended with no fault::

    played 35620 samples: 4 power-ups, 38922 edges with VDD_TRK down, 9 weight updates, 4 first after a power-up
    [edge 98335] wgt_update 6 matches update 6 of the case, the first after power-up 2
    [edge 141374] wgt_update 9 matches update 9 of the case, the first after power-up 4
    [edge 158457] capture loss at: sequencer states after the loss (code x cycles): 0 x3 3 x123 4 x16 5 x4 0 x8
    [edge 159353] capture loss at: RESULT_CANCEL = 1, as expected
    [edge 159687] capture loss at: 0 wgt_update after the loss, wgt_data and WGT 0 to 15 hold the first result's weights, no fault
    [edge 167570] capture loss after: RESULT_CANCEL = 1, as expected
    power-cycle simulation PASS

The first weights after each of the four power-ups of the ``power`` case
equal the model's. In the loss-at-capture cases the sequencer passes
``UP_WAIT`` (3), 16 cycles of ``UP_RESET`` (4) and 4 of ``UP_OPEN`` (5)
before ``UP`` (0), and ``RESULT_CANCEL`` reads 0 before the capture and 1
at and after it.

Not covered
-----------

The simulation has no cell delays and no supply model: the partitions'
outputs are forced to X while the rail is down rather than derived from
their supply, and the partitions' internal state is not simulated as lost.
The load switch is a bench model with fixed delays. The scan outputs of the
partitions are unknown while the rail is down, as expected, and are only
used in test mode. Losses 18 to 20 cycles after the capture run only in the
RTL bench (``test=capture_loss``).
