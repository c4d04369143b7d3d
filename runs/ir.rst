ir: static drop of both rails at both levels
=============================================

Release 1.1 feeds each rail of the top at its four TopMetal2 taps, two on
the north edge and two on the south (specification, Power domains). Release
1.0 fed each rail at both ends of each of its TopMetal2 straps on the east
and west edges, 52 points a rail, which the chip does not provide. This
record gives both.

The release 1.1 figures come from the voltage files of the clean sign-off
runs of commit ``8978ec7`` (``build/signoff/trk_part/ir`` and
``build/signoff/organdy_trk/ir``), read by ``make ir-figures``
(``scripts/ir_figures.py``). The release 1.0 figures are those recorded
from the clean runs of commit ``cb2bfb6``. Sign-off solves each supply net
statically at the typical corner (1.20 V), with each cell's power from the
workload run (``test=workload``) and the resistances of the kit's layers.
The partition is fed at its TopMetal1 supply pins, the same in both
releases, and its layout did not change, so its figures stand for both.

A static drop is the product of current and resistance, so it scales
linearly with the current (*IR Drop, Intuitively*, section The Governing
Relationship). The column at 1.25 times the power is that scaling, not a
second run.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Feed
     - Worst drop (mV)
     - Worst drop (%)
     - At 1.25 times the power (mV)
     - Where
   * - ``trk_part``
     - VDD_TRK
     - its TopMetal1 pins
     - 0.283
     - 0.024
     - 0.354
     - filler cell row at (208.80, 661.50) in the partition
   * - ``trk_part``
     - VSS
     - its TopMetal1 pins
     - 0.293
     - 0.024
     - 0.366
     - port buffer ``input2494`` at (1,054.60, 680.61), by the east ports
   * - ``organdy_trk``
     - VDD
     - 1.0, strap ends
     - 2.272
     - 0.189
     - 2.840
     - cell row at (2,807.52, 1,009.26), in the spine's east half beside the
       channel
   * - ``organdy_trk``
     - VDD
     - 1.1, four taps
     - 4.485
     - 0.374
     - 5.606
     - repair buffer ``rebuffer556`` at (71.00, 1,031.49), the channel's
       west mouth
   * - ``organdy_trk``
     - VDD_TRK
     - 1.0, strap ends
     - 0.156
     - 0.013
     - 0.195
     - the supply pins of ``u_part3``
   * - ``organdy_trk``
     - VDD_TRK
     - 1.1, four taps
     - 0.560
     - 0.047
     - 0.700
     - the supply pins of ``u_part1``
   * - ``organdy_trk``
     - VSS
     - 1.0, strap ends
     - 2.172
     - 0.181
     - 2.715
     - cell row at (85.92, 1,020.60), the channel's west mouth
   * - ``organdy_trk``
     - VSS
     - 1.1, four taps
     - 4.164
     - 0.347
     - 5.205
     - filler cell ``FILLER_263_0`` at (32.16, 1,028.16), the channel's
       west mouth
   * - both levels
     - VDD_TRK
     - 1.0, strap ends
     - 0.439
     - 0.037
     - 0.549
     - the partition's drop on top of the top's at its pins
   * - both levels
     - VDD_TRK
     - 1.1, four taps
     - 0.843
     - 0.070
     - 1.054
     - the same
   * - both levels
     - VSS
     - 1.0, strap ends
     - 2.465
     - 0.205
     - 3.081
     - the same, for the ground
   * - both levels
     - VSS
     - 1.1, four taps
     - 4.457
     - 0.371
     - 5.571
     - the same
   * - both levels
     - VDD
     - 1.1, four taps
     - 4.485
     - 0.374
     - 5.606
     - the top's alone: VDD does not enter the partitions

The specification allows 24 mV (2% of 1.20 V) for both levels together, and
each level's limit is 0.8% (9.6 mV). With the four taps the worst sum is
5.6 mV, VDD at 1.25 times the power, and the worst level's drop is VDD at
the top, 0.47% at 1.25 times the power. Every rail passes both limits, so no
local repair was made.

The feed moved the worst point, not the kind of place. Both releases see
their worst VDD and VSS drop in the channel between the partition rows,
where the transmit pass-through's port buffers draw current at the far ends
of the channel, away from the spine's dense TopMetal1 straps: such a
cluster far from the feed carries the highest risk (*IR Drop, Intuitively*,
section Qualitative Floorplan Analysis). With the taps, the nearest feed lies about 1,000 um
north or south of the west mouth and 1,000 to 1,500 um east of it, and the
TopMetal2 straps that run along the channel carry that current, so the drop
there doubled against the east and west edge feeds of release 1.0, which
lay beside the mouths. VDD_TRK rose from 0.16 to 0.56 mV at the top, since each
partition now draws its current from one tap and the straps of its lanes,
not from 52 points.

Current through each tap
------------------------

``scripts/tap_currents.py`` (part of ``make ir-figures``) sums the current
that the sign-off solution puts through each tap's pin, on the TopMetal2
wires that cross the pin's inner end, and holds the density at 1.25 times
the power to the kit's DC limit for TopMetal2 from its technology LEF
(16 mA per um of width).

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - Centre x (um)
     - Width (um)
     - Current (mA)
     - At 1.25 times (mA)
     - mA/um at 1.25 times
   * - VDD
     - north
     - 1,597.92
     - 10
     - 3.69
     - 4.61
     - 0.46
   * - VDD
     - north
     - 2,602.08
     - 10
     - 3.87
     - 4.83
     - 0.48
   * - VDD
     - south
     - 1,597.92
     - 10
     - 3.47
     - 4.34
     - 0.43
   * - VDD
     - south
     - 2,602.08
     - 10
     - 3.60
     - 4.50
     - 0.45
   * - VDD_TRK
     - north
     - 563.04
     - 12
     - 4.17
     - 5.21
     - 0.43
   * - VDD_TRK
     - north
     - 3,636.96
     - 12
     - 4.16
     - 5.20
     - 0.43
   * - VDD_TRK
     - south
     - 563.04
     - 12
     - 4.18
     - 5.23
     - 0.44
   * - VDD_TRK
     - south
     - 3,636.96
     - 12
     - 4.18
     - 5.23
     - 0.44
   * - VSS
     - north
     - 1,095.84
     - 20
     - 7.78
     - 9.72
     - 0.49
   * - VSS
     - north
     - 3,104.16
     - 20
     - 8.21
     - 10.26
     - 0.51
   * - VSS
     - south
     - 1,095.84
     - 20
     - 7.55
     - 9.44
     - 0.47
   * - VSS
     - south
     - 3,104.16
     - 20
     - 7.79
     - 9.73
     - 0.49

The four taps of each rail carry 14.62 mA (VDD), 16.69 mA (VDD_TRK) and
31.32 mA (VSS) in all, the rails' currents at the workload.

The taps of a rail share its current within 12%, and the densest tap uses
3% of the kit's limit.

Release 1.2
-----------

Release 1.2 (commit ``0581f6f``) changed only the top's clock tree, whose new
trunk and region buffers draw VDD along the spine's run, at the hub on the
channel's centre line and at the east mouth. The figures come from the clean
sign-off run of that commit, read by ``make ir-figures``, with the same feed
at the four taps a rail. The partition's layout did not change, so its own
figures are those above.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Release 1.1 (mV)
     - Release 1.2 (mV)
     - Release 1.2 (%)
     - At 1.25 times the power (mV)
     - Where, release 1.2
   * - ``organdy_trk``
     - VDD
     - 4.485
     - 4.722
     - 0.394
     - 5.902
     - filler cell row at (107.52, 1,039.50), the channel's west mouth
   * - ``organdy_trk``
     - VDD_TRK
     - 0.560
     - 0.560
     - 0.047
     - 0.700
     - the supply pins of ``u_part1``
   * - ``organdy_trk``
     - VSS
     - 4.164
     - 4.457
     - 0.371
     - 5.571
     - filler cell row at (75.84, 1,035.72), the channel's west mouth
   * - both levels
     - VSS
     - 4.457
     - 4.750
     - 0.396
     - 5.938
     - the partition's drop on top of the top's at its pins
   * - both levels
     - VDD_TRK
     - 0.843
     - 0.843
     - 0.070
     - 1.054
     - the same

The worst sum of both levels is now 5.94 mV at 1.25 times the power (VSS),
against 24 mV, and the worst level's drop VDD at the top, 0.49% at 1.25
times the power, against 0.8%. The worst point stays at the west mouth,
where no clock buffer stands, and the drop there rose by 0.24 mV (VDD) and
0.29 mV (VSS). The VDD map shows more drop than before along the channel's
centre line in the spine, where the hub, the large gates' buffer and many
region buffers stand, on the straps that also feed the west mouth. The
block's current fell a little, and the taps' currents changed by at most
0.13 mA: VDD 3.40 to 3.75 mA a tap (14.24 mA in all),
VDD_TRK 4.16 to 4.18 mA, VSS 7.48 to 8.08 mA (30.93 mA in all), at most 0.51
mA/um at 1.25 times the power. Every rail passes both limits, so no local
repair was made.

Release 1.3
-----------

Release 1.3 (commit ``216a22f``) added spare cells to both levels and widened
the partition to 1,091.52 um, which moved the partitions' inner edges and
with them the VDD and VSS taps and the VDD_TRK taps over the partitions'
middles. The figures come from the clean sign-off run of that commit, read by
``make ir-figures``.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Release 1.2 (mV)
     - Release 1.3 (mV)
     - Release 1.3 (%)
     - At 1.25 times the power (mV)
   * - ``trk_part``
     - VDD_TRK
     - 0.283
     - 0.341
     - 0.028
     - 0.426
   * - ``trk_part``
     - VSS
     - 0.293
     - 0.270
     - 0.023
     - 0.338
   * - ``organdy_trk``
     - VDD
     - 4.722
     - 4.663
     - 0.389
     - 5.829
   * - ``organdy_trk``
     - VDD_TRK
     - 0.560
     - 0.573
     - 0.048
     - 0.716
   * - ``organdy_trk``
     - VSS
     - 4.457
     - 4.190
     - 0.349
     - 5.237
   * - both levels
     - VSS
     - 4.750
     - 4.460
     - 0.372
     - 5.575
   * - both levels
     - VDD_TRK
     - 0.843
     - 0.914
     - 0.076
     - 1.142

The worst sum of both levels is now 5.83 mV at 1.25 times the power (VDD at
the top alone), against 24 mV. The worst point stays at the channel's west
mouth. The taps carry VDD 3.56 to 3.91 mA (14.87 mA in all), VDD_TRK 4.26 to
4.30 mA (17.10 mA), VSS 7.75 to 8.37 mA (31.97 mA), at most 0.52 mA/um at
1.25 times the power against the kit's 16 mA/um. The weight hold ECO of
release 1.4 wires 16 spare cells in metal and adds no cell, so its own
sign-off run's drop is the same: VDD 4.66 mV, VSS 4.19 mV, VDD_TRK 0.57 mV.

Release 1.5
-----------

Release 1.5 (commit ``cb7fb31``) stops idle register banks with clock gates
at both levels and fills both levels with decap cells, so the power at the
workload fell from 38.36 to 33.27 mW. The partition is 0.48 um narrower, and
the taps moved with the partitions' inner edges; the sign-off sources stay
where they were, inside the moved pins. From the release build's sign-off
runs (``make ir-figures``):

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop (mV)
     - Drop (%)
     - At 1.25 times (mV)
   * - ``trk_part``
     - VDD_TRK
     - 0.237
     - 0.020
     - 0.296
   * - ``trk_part``
     - VSS
     - 0.231
     - 0.019
     - 0.289
   * - ``organdy_trk``
     - VDD
     - 4.754
     - 0.396
     - 5.942
   * - ``organdy_trk``
     - VDD_TRK
     - 0.460
     - 0.038
     - 0.575
   * - ``organdy_trk``
     - VSS
     - 4.454
     - 0.371
     - 5.567
   * - both levels
     - VSS
     - 4.685
     - 0.390
     - 5.856
   * - both levels
     - VDD_TRK
     - 0.697
     - 0.058
     - 0.871

The worst sum of both levels is 5.94 mV at 1.25 times the power (VDD at the
top alone, at ``rebuffer256`` in the channel's west mouth), against 24 mV.
The top's worst drop rose by 0.09 mV though its own power fell; the cause
was not analysed.
The taps carry VDD 3.35 to 3.58 mA (13.85 mA in all), VDD_TRK 3.41 to 3.43
mA (13.70 mA), VSS 6.80 to 6.99 mA (27.55 mA), at most 0.45 mA/um at 1.25
times the power.

Release 1.6
-----------

Release 1.6 (commit ``23d3851``) lays both levels out again for 128 MHz and
signs the layout off at both grades. The partition is 4.80 um wider, and
the taps moved with the partitions' edges (VDD and VDD_TRK 2.40 um, VSS
4.80 um), still under the sign-off sources. From the release build's runs
(``make ir-figures``, and the same scripts on the 128 MHz runs):

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Base grade, drop (mV, %)
     - At 1.25 times (mV)
     - 128 MHz, drop (mV, %)
     - At 1.25 times (mV)
   * - ``trk_part``
     - VDD_TRK
     - 0.391, 0.033
     - 0.489
     - 0.434, 0.036
     - 0.543
   * - ``trk_part``
     - VSS
     - 0.285, 0.024
     - 0.356
     - 0.316, 0.026
     - 0.395
   * - ``organdy_trk``
     - VDD
     - 4.602, 0.384
     - 5.752
     - 5.109, 0.426
     - 6.386
   * - ``organdy_trk``
     - VDD_TRK
     - 0.460, 0.038
     - 0.575
     - 0.511, 0.043
     - 0.639
   * - ``organdy_trk``
     - VSS
     - 4.094, 0.341
     - 5.118
     - 4.547, 0.379
     - 5.684
   * - both levels
     - VSS
     - 4.379, 0.365
     - 5.474
     - 4.863, 0.405
     - 6.079
   * - both levels
     - VDD_TRK
     - 0.851, 0.071
     - 1.064
     - 0.945, 0.079
     - 1.181

The worst sum of both levels is 5.75 mV at 1.25 times the power at the base
grade and 6.39 mV at 128 MHz (VDD at the top alone, in the channel's west
mouth), against 24 mV. The taps carry at most 0.46 mA/um at 1.25 times the
power at the base grade and 0.51 mA/um at 128 MHz.

The maps below are those of release 1.6 at the base grade. They show the worst drop in each
10 um bin of the top, from dark blue at none to red at the rail's worst. Grey bins hold no cell. The VDD_TRK
and VSS maps carry each partition's own drop, placed in each of the four
instances with its orientation, on top of the top's drop at that
partition's pins. ``make ir-figures`` draws them.

.. image:: ../doc/images/ir_VDD.png
   :width: 420
   :alt: static drop of VDD at the top

.. image:: ../doc/images/ir_VDD_TRK.png
   :width: 420
   :alt: static drop of VDD_TRK at the top, with the partitions

.. image:: ../doc/images/ir_VSS.png
   :width: 420
   :alt: static drop of VSS at the top, with the partitions

The analysis is static. Dynamic drop, the partitions' inrush when the load
switch closes, and the chip's own grid up to the block's edges were not
analysed.
