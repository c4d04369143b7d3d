clock_trunk: the top's clk trunk and release 1.2
================================================

Release 1.1 signed off, but its top built ``clk`` with one call of the tree
builder, which put 8 to 18 buffers in series ahead of every register: a mean
arrival of 2.682 ns at the slow corner, against 1.961 ns in release 1.0 (the
record ``release_1_1`` gives the cause). The top's clock stage now draws a
trunk from the pin outward, as the plan's clocking section describes and
draws, and leaves only the leaves to the builder. The RTL did not change,
and neither did the partition's layout or the top's placement.

The structure
-------------

``flow/organdy_trk/cts.tcl`` finds the clock pin, the partitions' clock
pins, the spine, the channel and its arms, and the groups of sinks by query
(procedures in ``flow/organdy_trk/trunk.tcl``), then:

- places a root beside the pin, driving one TopMetal1 run up the spine with
  the south and north branch buffers on it, level with the partitions' clock
  pins, each driving a buffer beside two of those pins across Metal5;
- places a hub on the run at the channel's centre line, with the root of the
  spine's registers, one buffer for the six large clock gates (896, 420, 320,
  85, 84 and 79 registers behind them) and a chain along the east arm to the
  28 registers of the APB slave's clock side at the mouth;
- feeds the other 43 gates from two taps on the run, at the height of each
  half of them, each tap driving a buffer at the centre of each region of up
  to eight gates;
- moves the eight gates that placement left more than 300 um from their
  registers to the registers' centre (up to 2,086 um);
- cuts the spine's registers and every large gate's registers into compact
  regions of at most 64 and 250 um, each with a buffer at its centre and a
  chain where the region lies across the arm, and lets the builder build the
  leaves below them;
- buffers each cluster of eight sinks on the nets that the builder left
  whole;
- balances the branches with delay buffers on global routes, then each leaf
  region that still ends early, and once more on the extracted routes in a
  new clock ECO stage (``flow/organdy_trk/clock_eco.tcl``, saved as
  ``8_clock``; the hold ECO is now ``9_eco``).

``pclk``, which enters at the channel's east mouth and also clocks APB
registers in the spine, gets regions, a chain across the arm and the same
balance. The arms stay closed to placement. A trunk buffer that stands in an
arm is held, and the placement blockage is opened under it alone.

Trials
------

The trials ran on the working build from release 1.1's placement, in the
order given. Figures at "global routes" are those of the tree stage's own
report on global-route parasitics; "routed" figures are from the top's route
log on extracted parasitics, earliest and latest register with the 5%
derates, as the integration notes give them; sign-off figures are from quick
sign-off runs (slack, electrical, clocks and some more checks).

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Kept or dropped, and why
   * - Release 1.1, one call of the builder
     - sign-off mean 2.682 ns, 8 to 18 buffers from the pin to a register
     - replaced
   * - Commit ``8886239``, arms opened to the builder
     - sign-off mean 2.117 ns, Activ density 34.05% (minimum 35%)
     - dropped: fillers took the arms' Activ fill
   * - Trunk (root, south, north, hub), the builder from one root over all
       the spine's sinks, balanced on the placement's estimate
     - the estimate priced the trunk's runs as lower layers (a 0.79 ns edge at
       the hub, 0.12 ns on global routes); on that estimate the gated
       registers ended at 2.14 to 2.71 ns, the others at 1.62 to 1.67 ns
     - changed: balance on global routes, gates apart from registers
   * - Gates on a root of their own, large nets cut into regions of equal
       count
     - latest branch 2.05 ns; the builder's tree over the 49 gates took four
       levels and 0.82 ns, wandering between their clusters
     - changed: the large gates on one buffer at the hub
   * - Large gates on one buffer at the hub
     - latest branch 1.73 ns, but registers from 1.44 to 2.31 ns: regions of
       equal count spread up to 1 mm, and gates far from their registers
     - changed: compact regions, far gates moved
   * - The builder's ``-distance_between_buffers`` (400, 800 um),
       ``-sink_clustering_max_diameter`` (100, 200 um), ``-no_tree_balance``
     - no gain (400 um: mean 2.80 against 2.72 ns on global routes)
     - dropped
   * - Compact regions (nearest centre, 250 um), far gates moved
     - mean 1.68 ns on global routes, registers 1.49 to 1.83 ns; at the finish
       region nets of up to 39 sinks, which the builder had left unbuffered,
       broke the fanout limit of 8
     - changed: leaf buffers for such nets. A first sign-off run read a mean
       of 1.298 ns, far below the tree stage's 1.662 ns, and its ``ir`` check
       failed, since a buffer and a net shared a name (``clk_leaf_east_1``)
       that the netlist reader refused. Trunk buffers' names now end in
       ``_buf``, and later runs agreed with the tree stage within 0.05 ns
   * - ``pclk`` by the builder alone
     - ``pclk`` registers 0.70 to 0.97 ns once routed (the builder could place
       no repeater in the arm), removal in ``shift`` -0.007 ns at the fast
       corner
     - changed: ``pclk`` regions and a chain across the arm; removal passes
   * - Small gates from two taps on the run
     - routed spread 1.262 to 1.978 ns (0.715 ns)
     - kept
   * - Small gated nets cut only by count, group or distance, not by span
     - routed spread 1.256 to 1.876 ns (0.619 ns)
     - kept
   * - Leaf regions brought to within 0.1 ns of the aim on global routes
     - 1.572 to 1.827 ns on global routes, but routed 1.285 to 1.874 ns: the
       estimate missed some long runs by up to 0.12 ns either way
     - kept, with the clock ECO below
   * - Metal5 of the trunk at twice the width as well as the spacing
     - routed spread 0.589 against 0.600 ns without
     - dropped: no gain
   * - Clock ECO on the extracted routes
     - routed spread 1.402 to 1.860 ns (0.458 ns)
     - kept
   * - Setup repair of the tree stage on global routes
     - power 39.57 mW against 37.58 mW, 6,044 rebuffer cells against 4,483:
       that estimate is pessimistic, and the repair on the placement's
       estimate of release 1.1 had taken out 2,028 of them
     - dropped: setup repair back on the placement's estimate, hold on global
       routes
   * - Region buffers ``sg13g2_buf_8`` in place of ``sg13g2_buf_16``
     - power 37.12 mW, clk tree cells 3.46 mW
     - kept

Arms and fill
-------------

The arms' rows stay empty where no trunk buffer stands, so they keep the
top's Activ fill as in release 1.1. Filler cells carry no Activ and push the
fill out (commit ``8886239`` lost 316,000 um^2 of Activ fill that way), and
the routing script leaves the kit's decoupling cells out, since they break
Metal1 spacing (M1.b). In release 1.2 six trunk buffers stand held in the
channel's blocked east part, the arm and the spine's bus entry: one on the
chain to the APB clock side's registers at the mouth, three on the chains of
large gates' regions at the mouth, one at a region of the gather gate's
registers, and one on ``pclk``'s chain to the spine. The west arm holds none,
since no register stands at the west mouth. The top's Activ fill came to
598,598 um^2 against 599,049 um^2 in release 1.1, and the global Activ
density stayed at 36.02%. The partition's layout is byte for byte that of
release 1.1, so its density (Activ 35.58%) is unchanged.

Release 1.2
-----------

Commit ``0581f6f`` was cloned into an empty folder, and ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` built both levels from the RTL to filled
GDS, ran a whole sign-off run of the partition and then of the top, the
project's own checks and the views, in 59 minutes. ``runs/signoff.csv`` is
that run's record. The partition's final DEF and GDS and the top's placement
came out byte for byte those of release 1.1. The whole runs and own checks::

    SIGNOFF PASS trk_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS organdy_trk: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    clamp check PASS
    power-cycle simulation PASS
    reset simulation PASS
    scan shift simulation PASS
    flat timing PASS
    clock skew and layout figures PASS
    taps: 0 faults
    32 passed, 0 failed
    own checks PASS
    views check PASS: 27 files

The release runs followed on the same build, each with its own ``--out``::

    SIGNOFF PASS trk_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS organdy_trk: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` reads as not applicable because the clone stands apart from the
locked files; in the working copy the lock check passes. ``make
own-bad-inputs`` ran on the same build afterwards, its nine checks each on a
bad input::

    --- clock skew, one leaf clock net loaded: failed on its bad input, as it should
    --- tap check, a VDD source at a strap end of release 1.0: failed on its bad input, as it should
    own bad inputs PASS: every check failed on its bad input

(two of the nine case lines, and the verdict). ``scripts/clock_power.py``
was seen to fail on a missing cell list and on a list that names a cell
absent from the power table.

Commit ``adfd609`` later moved the steps that the clock ECO and the hold ECO
share into two procedures of ``flow/organdy_trk/run_route.tcl``. Routed again
from the release build's placement, it gave the top's final DEF, netlist and
parasitics byte for byte, so the release's layout and figures stand for it.

The top's route log on that build gives the tree stage's balance::

    trunk: clk round 1, aim 1.652 ns, south 1.521, north 1.526, spine 1.230, spine_large_gates 1.652, gates_1 1.376, gates_2 1.179, east 0.967
    trunk: clk round 2, aim 1.652 ns, south 1.664, north 1.669, spine 1.622, spine_large_gates 1.625, gates_1 1.648, gates_2 1.708, east 1.616
    trunk: clk_regions round 1, aim 1.652 ns, 114 branches from 1.400 to 1.799 ns
    trunk: clk_regions round 3, aim 1.652 ns, 114 branches from 1.553 to 1.797 ns
    clock ECO: aim 1.733 ns; of 114 leaf regions 12 end earlier and 3 later than it by over 0.10 ns
    clock ECO: 15 delay buffers added, 0 nets routed again
    clk tree: 846 buffers and inverters, 3665 registers, levels 7 to 11, arrival 1.636 to 1.884 ns, mean 1.736 ns
    clk tree: partitions' pins and view latency u_part3/clk 0.817+0.890, u_part2/clk 0.823+0.890, u_part1/clk 0.839+0.891, u_part0/clk 0.842+0.890

The figures, with those of release 1.1 (commit ``8978ec7``, clean build) beside
them. Slacks and means are sign-off's; the spread is the earliest and the
latest register in the top's route log with the 5% derates, as the
integration notes give it; the tree's figures are from the route log's last
lines; power is sign-off's, at the typical corner with the workload's
activity; the clk tree's own power is ``make clock-power`` (release 1.1's
from the same script, with the tree's cells listed from its final database
by the same procedure).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - ``clk`` mean arrival at the top's registers, slow, typical, fast (ns)
     - 2.682, 1.726, 1.179
     - 1.691, 1.065, 0.713
   * - ``clk`` earliest to latest register, slow (ns)
     - 2.230 to 2.772 (0.542)
     - 1.441 to 1.884 (0.443)
   * - ``clk`` earliest to latest register, fast (ns)
     - 0.994 to 1.214
     - 0.587 to 0.807
   * - registers behind ports, farthest from the ``clk`` mean, ``func``, slow
       (sign-off's bound 0.5 ns)
     - 0.110 ns
     - 0.095 ns
   * - partitions' registers (pin plus view) against the top's registers'
       mean, route log (ns)
     - 2.581 to 2.638 against 2.642
     - 1.707 to 1.732 against 1.736
   * - ``pclk`` mean arrival, slow, typical, fast (ns)
     - 0.832, 0.528, 0.355
     - 0.724, 0.462, 0.318
   * - setup slack, slow: ``func`` and ``trk_off``, ``shift`` (ns)
     - +0.934, +5.704
     - +0.806, +5.939
   * - hold slack, fast: ``func`` and ``trk_off``, ``shift`` (ns)
     - +0.094, +0.062
     - +0.060, +0.060
   * - flat timing of both levels, ``func``: setup slow, hold fast (ns)
     - +0.608, +0.092
     - +0.552, +0.048
   * - flat timing: every ``clk`` register of both levels, late arrival (ns)
     - 2.450 to 2.772
     - 1.601 to 1.885
   * - ``clk`` tree: buffers and inverters, levels from the pin to a register
     - 840, 12 to 18
     - 846, 7 to 11
   * - ``clk`` tree's cells, power at the typical corner (mW)
     - 3.721, 21.2% of the top's own 17.549 and 9.9% of the block's 37.58
     - 3.460, 20.2% of the top's own 17.087 and 9.3% of the block's 37.12
   * - static drop of the top, VDD and VSS (mV)
     - 4.485, 4.164
     - 4.722, 4.457
   * - worst sum of both levels at 1.25 times the power (mV, limit 24)
     - 5.6
     - 5.94
   * - top's Activ density (minimum 35%)
     - 36.02%
     - 36.02%
   * - top's cells, cell area
     - 25,124, 440,583 um^2
     - 25,142, 441,759 um^2

The floor that the distance sets: the north-west partition's clock pin lies
2,717 um from the clock pin (Manhattan), so at least three
``sg13g2_buf_16`` stages of at most 1,000 um stand between them, about
0.19 ns each at the slow corner, and the partition's view adds 0.89 ns behind
its pin: a floor of about 1.5 ns for the registers that a branch to it
reaches. The drawn branch, with no delay buffer, reached the partitions'
registers at 1.52 ns on global routes (first round above). What stands
between that floor and the result is the large gates' branch, which set the
aim at 1.65 ns on global routes: a clock gate of the kit comes in one size
only and takes about 0.25 ns to drive the buffer beside it, and its registers
need a region buffer and leaves below that. Extraction and the clock ECO
then brought the registers to the partitions' 1.73 ns in the route log; the
sign-off mean is 1.691 ns.

Weaknesses
----------

- Flat hold is +0.048 ns and the top's hold +0.060 ns, against +0.092 and
  +0.062 ns in release 1.1; both pass. The flat worst path lies inside
  ``u_part0``, a removal check from its reset synchronizer to
  ``u_smoother.step[2]``, which the partition's own sign-off puts at +0.092
  ns or more. The partition's clock pin is now driven from a trunk buffer
  beside it, with an edge of about 0.02 ns at the fast corner, and flat
  timing with that clock leaves the path at least 0.044 ns less than the
  partition's own run does. The cause within the partition's tree was not
  analysed, and the partition's layout was not changed.
- The global routes' estimate of the trunk's long runs differs from
  extraction by up to 0.12 ns, so the tree stage's balance is rough and the
  clock ECO corrects it after routing, with 15 delay buffers on this build.
  Three leaf regions still end more than 0.1 ns after the aim; no delay can
  bring them back.
- The placement's estimate still prices the trunk's runs as lower layers, and
  the tree stage repairs setup on it, as release 1.1 did; hold waits for the
  global routes.
- The trunk's procedures assume two partitions south and two north of the
  channel, as the floorplan has them, and stop with an error otherwise.
- Sign-off's routing check holds nets with a non-default rule to the LEF's
  spacing, not to the rule's, so the trunk's double spacing on Metal5 is
  drawn but not checked.
