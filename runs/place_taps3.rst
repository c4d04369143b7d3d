place_taps3: three taps and a capture register behind the clamps
================================================================

The first synthesis (``synth_first``) put the partition 52% over its planned
16,000 logic cells at four taps, and the first top placement missed setup by
3.71 ns on the partition results. This run takes both findings into the RTL
and places both levels again with ``make synth-part place-part synth-top
place-top``.

Cause and fix
-------------

``TAPS`` was set to 3 in ``rtl/trk_pkg.sv``, the count that comes nearest
16,000 cells a partition in the tap sweep of ``synth_first``. The reference
model reads the tap count from the package, and the test cases were
regenerated with it. The window then spans 2(N - 1) + 3 rows, and the
partition's latency from its last read to ``acc_valid`` falls by one cycle.

The top's worst paths ran from a partition pin through its clamp into twelve
levels of the normalizer's operand selection, because the normalizer read the
running sums straight from the clamps. ``u_core.u_gather`` now captures the
four partitions' results in the cycle after the clamps, and the normalizer
starts from that register. The weight latency grows by one cycle, to 40
cycles in the testbench's workload run, against the limit of 48.

Results
-------

Slack is at the slow corner with ideal clocks, by placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``synth_first``
     - ``place_taps3``
   * - partition logic cells
     - 24,306
     - 17,804
   * - top logic cells
     - 15,005
     - 15,766
   * - partition utilization after placement
     - 52%
     - 52.6%
   * - partition setup WNS after placement
     - +0.81 ns
     - +0.99 ns
   * - top setup WNS after placement
     - -3.71 ns
     - +0.07 ns
   * - top setup TNS after placement
     - -269.5 ns
     - 0.0 ns

Lines from the placement logs::

    build/pnr/trk_part/place.log:    Design area 450673 um^2 52% utilization.
    build/pnr/trk_part/place.log:    worst slack max 0.99
    build/pnr/organdy_trk/place.log: Design area 3912734 um^2 46% utilization.
    build/pnr/organdy_trk/place.log: worst slack max 0.07

What this run leaves open
-------------------------

Hold was not timed, since no clock tree exists yet. The partition's views
that the top placement used come from the placed partition, at the slow corner
only. The top's logic spreads over the spine instead of gathering near its
centre, which the picture shows; the scheduler and normalizer cluster near
the middle, and the clamps sit along the partitions' inner edges as planned.
The placement overflow was 0.0999 at the partition and 0.0986 at the top.
