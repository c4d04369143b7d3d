Decap cells before detailed routing
===================================

Up to release 1.4 both levels filled their rows with filler cells alone,
since the kit's decap cells (``sg13g2_decap_4``, ``sg13g2_decap_8``) were
said to break Metal1 spacing (M1.b). No marker, neighbour or run was ever
recorded for that. This record first looks for the markers on a layout made
the way that was feared, then puts decap cells into both levels' fill ahead
of detailed routing.

The figures come from the build of commit ``318bd2a`` (the weight hold in
the RTL), rebuilt with ``make route-part gds-part views-part route-top
gds-top THREADS=4``. The run before the change is that same build with
filler cells alone.

Decap cells after routing
-------------------------

Run ``decap_after_route`` took the partition's routed database
(``8_route.odb``) and filled it as the finish step does, with the decap
cells added. The widest cell that fits is placed first, so the list leaves
out ``sg13g2_fill_4`` and ``sg13g2_fill_8``:

.. code-block:: tcl

   read_db build/pnr/trk_part/8_route.odb
   filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

That placed 32,193 decap cells next to the existing wires. The DEF was
streamed and filled as ``make gds-part`` does, and the kit's KLayout deck ran
every table of its main rules on it, density aside. For the top, the fillers
of the finished top were removed and replaced the same way (274,721 decap
cells), and the deck's Metal1 table ran on the streamed GDS.

.. code-block:: text

   KLayout DRC run for tables 'metal1' completed in 102.39 seconds    (partition)
   KLayout DRC run for tables 'metal1' completed in 555.55 seconds    (top)
   KLayout DRC Check Passed: No DRC violations detected in the layout.   (top, Metal1)

Neither level has an M1.b marker, nor any other Metal1 marker. The
partition's run had markers of one kind only, 1,536 ``metal1_pin_Offgrid``
on the pin boxes of its two SRAMs. The kit draws those on a 1 nm grid, and
they appear in every run of the partition's GDS that does not take the SRAMs
as black boxes (record ``closure``). So that the clean result cannot be
blamed on the deck, a control layout of two ``sg13g2_decap_4`` cells, one
with a Metal1 wire 0.10 um from its VDD finger and one with a wire 0.30 um
away, gave exactly one marker:

.. code-block:: text

   Violated rules are : {'M1.b'}
   edge-pair: (1.89,2.07;1.89,3)|(1.79,3.15;1.79,2.22)

No cause was found, so the old claim does not hold for this flow. Both
levels route signals from Metal2 up (0 um of Metal1 wire in both route logs),
so a late decap cell meets only the Metal1 of its neighbours. Measured on
the kit's GDS, every core cell keeps the Metal1 inside its rails at least
0.105 um from its left and right edges, ``sg13g2_decap_4`` 0.13 um and
``sg13g2_decap_8`` 0.155 um. Abutted cells are therefore at least 0.235 um
apart, against the 0.18 um of M1.b. The risk would return if Metal1 were
opened to signal routing with the fill left until after routing.

Flow
----

Both levels now fill before detailed routing, with
``{sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}``
(``filler_cells`` in ``flow/settings.tcl``). Every gap of four sites or more
takes decap cells, and at most three sites of it are left to filler cells.
The partition's fill moved from its finish step to just before its detailed
route, and the top's fill and the refill of each ECO round use the same
list. ``remove_fillers`` takes the decap cells out with the fillers, since
both are spacer cells.

Nothing else changed. The top's 19 placement blockages in the arms hold no
fill or decap cell, so the arms keep their Activ fill. ``make check-spares``
gives the same groups as before (392 spare gates and flops in the partition,
406 in the top), and the partition's global routes are byte for byte those
of the run before (``7_grt.def``).

Results
-------

The capacitance of each cell was simulated in ngspice with the kit's PSP
models at the typical corner, as the imaginary part of the supply current
at 1 MHz with 1.2 V across the cell. ngspice does not expand ``$PDK_ROOT``,
so write the path out:

.. code-block:: text

   Decap cell capacitance between VDD and VSS at typical
   .lib $PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/models/cornerMOSlv.lib mos_tt
   .include $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
   .temp 25
   Vdd4 vdd4 0 dc 1.2 ac 1
   Vdd8 vdd8 0 dc 1.2 ac 1
   X4 vdd4 0 sg13g2_decap_4
   X8 vdd8 0 sg13g2_decap_8
   .control
   pre_osdi $PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/osdi/psp103.osdi
   pre_osdi $PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/osdi/psp103_nqs.osdi
   ac lin 1 1e6 1e6
   let decap_4 = -imag(i(vdd4)) / (2 * pi * 1e6)
   let decap_8 = -imag(i(vdd8)) / (2 * pi * 1e6)
   print decap_4 decap_8
   .endc
   .end

This gives 17.92 fF for ``sg13g2_decap_4`` (1.42 um^2 of gate) and 35.47 fF
for ``sg13g2_decap_8`` (2.84 um^2), about 12.6 fF/um^2 with the overlaps.
Leakage is Liberty's at the typical corner (1.20 V, 25 C): 395.59 and
791.20 pW a cell. At the fast corner it is 3.7 times as much.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trk_part`` (each of four)
     - ``organdy_trk``
   * - decap cells
     - 32,194 (3,482 ``decap_4``, 28,712 ``decap_8``)
     - 274,638 (4,480 ``decap_4``, 270,158 ``decap_8``)
   * - decap area
     - 389,936 um^2
     - 3,463,737 um^2
   * - decap capacitance
     - 1.081 nF on the partition's VDD, 4.32 nF on VDD_TRK for all four
     - 9.66 nF on VDD
   * - decap leakage, typical
     - 24.1 uW, 96.4 uW on VDD_TRK for all four
     - 215.5 uW on VDD
   * - Activ density, release 1.4
     - 35.49%
     - 36.13%
   * - Activ density, decap cells
     - 40.91%
     - 43.78%
   * - Metal1 density, decap cells
     - 42.16%
     - 44.65%
   * - detailed route violations
     - 0
     - 0 (``check_drc`` on the finished top)
   * - drc
     - SIGNOFF PARTIAL, drc PASS, 862 rules and density, 0 violations
     - drc FAIL on 6,144 ``metal1_pin_Offgrid`` markers, all inside the
       eight SRAMs; 0 elsewhere, 590 rules and density

The density figures are those of sign-off's drc runs. Each level's leakage
adds about 0.5% to release 1.4's power (5.13 mW for the partition, 38.36 mW
for the top).

Sign-off takes a partition as a black box only after a run in which its drc
and its lvs passed on the same GDS. The partition's run here was drc alone,
so the top's drc checked inside the partitions and counted the kit's SRAM
pin boxes, as in record ``closure``. A script placed every one of the 6,144
markers inside one of the eight SRAM outlines.

Timing
------

The partition's slack comes from the finish step's report in its route log.
The top's placement depends on the partition's timing views, which the fill
changed by a few picoseconds, so the top was placed again. A control run
routed that new placement with filler cells alone, to tell the decap cells
from the new placement.

.. list-table::
   :header-rows: 1

   * - Figure (route log, extracted)
     - Before
     - Decap cells
     - Control
   * - ``trk_part`` setup, clk, slow
     - +0.85 ns
     - +0.84 ns
     -
   * - ``trk_part`` hold, clk, slow and fast
     - +0.13 ns, +0.06 ns
     - +0.13 ns, +0.06 ns
     -
   * - ``trk_part`` mean clock arrival, slow
     - 1.048 ns
     - 1.049 ns
     -
   * - ``organdy_trk`` worst setup
     - +0.658 ns
     - +0.903 ns
     - +0.909 ns
   * - ``organdy_trk`` worst hold
     - +0.094 ns
     - +0.058 ns
     - +0.057 ns
   * - ``organdy_trk`` hold ECO cells
     - 702
     - 20
     - 20

The decap cells cost the top 0.006 ns of setup against the control and no
hold. The top's hold margin went from +0.094 to +0.058 ns with the new
placement, whose hold ECO needed 20 delay cells where the run before needed
702. It stays above the ECO's 0.05 ns margin.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - probe fill after routing, partition
     - 0.2 s
   * - partition GDS stream and fill, then the deck's main rules on 4 threads
     - 1 min 19 s, then 14 min 24 s (extra rules not run)
   * - top GDS stream, then the deck's Metal1 table
     - 7 s, then 9 min 21 s
   * - ``make route-part`` (placement and route), of which detailed routing
     - 17.9 s, 2.8 s (1.1 s before, on six threads)
   * - ``make gds-part``
     - 1 min 18 s
   * - partition's drc (``signoff --only drc -j 4``)
     - 17 min 41 s
   * - ``make views-part``, ``make route-top`` (placement and route)
     - 5.4 s, 59.6 s
   * - ``make gds-top``
     - 8 min 3 s
   * - top's drc (``signoff --only drc -j 4``)
     - 41 min 45 s

Release 1.5
-----------

The clean build and whole sign-off of release 1.5 (commit ``cb7fb31``) carry
the decap cells at both levels with the clock gates of that release, and
close what the runs above left open: lvs passed at both levels, the
partition's drc and lvs passed, and the top's drc then took the partitions
as black boxes and passed, 0 markers with density on.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trk_part`` (each of four)
     - ``organdy_trk``
   * - decap cells
     - 32,476 (3,722 ``decap_4``, 28,754 ``decap_8``)
     - 274,569 (4,314 ``decap_4``, 270,255 ``decap_8``)
   * - decap capacitance
     - 1.087 nF on the partition's VDD, 4.35 nF on VDD_TRK for all four
     - 9.66 nF on VDD
   * - decap leakage, typical, in sign-off's power
     - 24.2 uW, 96.8 uW on VDD_TRK for all four
     - 215.5 uW on VDD
   * - Activ density, release 1.4
     - 35.49%
     - 36.13%
   * - Activ density, release 1.5
     - 40.90%
     - 43.76%

Sign-off's power table holds every decap cell with its leakage
(``power/instances.tsv``), so the power figures of release 1.5 count it
(record ``power``). The top's drc took 2,627 s in the release build's run,
against 1,431 s for release 1.4, as the decap cells' shapes add to the
deck's work.

Not checked
-----------

The load switch's inrush into the decap cells on VDD_TRK, and the
decoupling that they give against dynamic drop, were not analysed.
