ir: static drop of both rails at both levels
=============================================

The figures come from the voltage files of the clean sign-off runs of
commit ``cb2bfb6`` (``build/signoff/trk_part/ir`` and
``build/signoff/organdy_trk/ir``), read by ``make ir-figures``
(``scripts/ir_figures.py``). Sign-off solves each supply net statically at
the typical corner (1.20 V), with each cell's power from the workload run
(``test=workload``) and the resistances of the kit's layers. The partition
is fed at its TopMetal1 supply pins, and the top at both ends of each of its
TopMetal2 straps, where the chip's straps abut.

A static drop is the product of current and resistance, so it scales
linearly with the current (*IR Drop, Intuitively*, section The Governing
Relationship). The column at 1.25 times the power is that scaling, not a
second run.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Worst drop (mV)
     - Worst drop (%)
     - At 1.25 times the power (mV)
     - Where
   * - ``trk_part``
     - VDD_TRK
     - 0.283
     - 0.024
     - 0.354
     - filler cell row at (208.80, 661.50) in the partition
   * - ``trk_part``
     - VSS
     - 0.293
     - 0.024
     - 0.366
     - port buffer ``input2494`` at (1,054.60, 680.61), by the east ports
   * - ``organdy_trk``
     - VDD
     - 2.272
     - 0.189
     - 2.840
     - cell row at (2,807.52, 1,009.26), in the spine's east half beside the channel
   * - ``organdy_trk``
     - VDD_TRK
     - 0.156
     - 0.013
     - 0.195
     - the supply pins of ``u_part3``
   * - ``organdy_trk``
     - VSS
     - 2.172
     - 0.181
     - 2.715
     - cell row at (85.92, 1,020.60), the channel's west mouth
   * - both levels
     - VDD_TRK
     - 0.439
     - 0.037
     - 0.549
     - the partition's drop on top of the top's at its pins
   * - both levels
     - VSS
     - 2.465
     - 0.205
     - 3.081
     - the same, for the ground

The specification allows 24 mV (2% of 1.20 V) for both levels together, and
each level's limit is 0.8%. The worst sum, VSS at 1.25 times the power, is
3.1 mV. The top's VDD carries no partition current, so its drop is the top's
alone. The always-on logic in the spine sees the largest VDD drop, since it lies
about 1,400 um or more from the edge feeds along the TopMetal2 straps.
The largest VSS drop is at the channel's west mouth, whose port buffers lie
between partitions, away from any TopMetal1 strap of the spine.

The maps below show the worst drop in each 10 um bin of the top, from dark
blue at none to red at the rail's worst. Grey bins hold no cell. The VDD_TRK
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

No local repair was needed: every rail stands under a quarter of its limit.
The analysis is static. Dynamic drop, the partitions' inrush when the load
switch closes, and the chip's own grid up to the block's edges were not
analysed.
