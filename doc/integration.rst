Organdy-TRK integration notes
=============================

Organdy-TRK is delivered as one hard block, ``organdy_trk``, of 4,200 x
2,100 um in IHP SG13G2. The four partitions ``u_part0`` to ``u_part3`` and
their SRAMs are inside it. The block runs on ``clk`` at 115.2 MHz at its
base grade or at 128 MHz at its 128 MHz grade, and on ``pclk`` at 50 MHz at
both. Its always-on logic runs on VDD and its partitions on VDD_TRK, which
an off-chip load switch provides under the block's control.
Every port is registered inside the block.

Figures that depend on the layout come from the clean build and release
runs of commit ``23d3851`` (``make signoff`` with ``--release``, recorded in
``runs/signoff.csv`` and in the record ``grade_128`` of ``runs/``), and each
names the report that gave it; a figure that an earlier release gave says
so. That commit is release 1.6, which signs one layout off at both speed
grades. It carries release 1.5's RTL, so the weight hold (``WHOLD``), the
clock gates and the decap cells are as before, but both levels were laid
out again for 128 MHz. The signal pins are unchanged. The partition is
4.80 um wider than in release 1.5, because its width follows its cell area,
and the supply taps moved with the partitions' edges (section Supplies).
The README's status table (*Organdy-TRK*, section Status) gives every
figure at both grades beside release 1.5's.

Speed grades
------------

The grades share the netlists, the layout, the pins, the power intent and
the function. They differ in the ``clk`` period, and with it in the port
budgets on ``clk``, the bounds inside the block and the load switch's
deadline in time. Nothing in the block is set for the grade except
``PWR_TIMEOUT`` for a slow load switch (section Load switch).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base grade
     - 128 MHz grade
   * - ``clk``
     - 115.2 MHz (8.680 ns)
     - 128 MHz (7.8125 ns)
   * - element sample rate, symbol rate
     - 28.8 Msample/s, 14.4 Msym/s
     - 32 Msample/s, 16 Msym/s
   * - ``pclk``, scan shift clock
     - 50 MHz (20 ns), 25 MHz (40 ns)
     - 50 MHz (20 ns), 25 MHz (40 ns)
   * - sign-off configuration, partition
     - ``signoff/trk_part.toml``
     - ``signoff/trk_part_g128.toml``
   * - sign-off configuration, top
     - ``signoff/organdy_trk.toml``
     - ``signoff/organdy_trk_g128.toml``
   * - bench runs, partition and top
     - ``designs/trk_part.json``, ``design.json``
     - ``designs/trk_part_g128.json``, ``designs/organdy_trk_g128.json``
   * - sign-off configuration after a metal-only change
     - ``signoff/organdy_trk_eco.toml``
     - ``signoff/organdy_trk_eco_g128.toml``

A grade's configurations judge the same layout files with the grade's
limits and constraints. Its bench runs are the same testbench, cases and
plusargs as the base grade's, with the grade's period (``+period_ns=7.8125``
at 128 MHz). The top's configuration of each grade reads the partition's run
of the same grade for its levels check.

Pins
----

``flow/pins.tcl`` fixes the position of every signal pin, so the positions
depend only on the outline. Each pin is 0.2 um wide and 0.8 um deep and
touches the die edge. Along the east and west edges the pins are 0.42 um
apart, and along the north and south edges 1.92 um apart. A run takes its
two layers in turn, starting with the first, and buses are placed in bit
order. The table gives the centres of the first and last pins as they stand
in the top's final DEF (``build/pnr/organdy_trk/final.def``).

.. list-table::
   :header-rows: 1

   * - Run, in order
     - Edge
     - Layers
     - First pin (um)
     - Last pin (um)
   * - ``tx_in_data[0]`` to ``[191]``, ``tx_in_valid``
     - west
     - Metal3, Metal5
     - y = 1,009.68
     - y = 1,090.32
   * - ``tx_out_data[0]`` to ``[191]``, ``tx_out_valid``
     - east
     - Metal3, Metal5
     - y = 1,009.68
     - y = 1,090.32
   * - ``apb_*`` by name, ``pclk``, ``presetn``, ``trk_pwr_req``,
       ``trk_pwr_good``
     - east
     - Metal3, Metal5
     - y = 969.78
     - y = 1,005.06
   * - ``est_data[0]`` to ``[78]``, ``est_ready``, ``est_valid``
     - east
     - Metal3, Metal5
     - y = 1,094.94
     - y = 1,128.54
   * - ``wgt_data[0]`` to ``[319]``, ``wgt_update``
     - north
     - Metal2, Metal4
     - x = 1,792.80
     - x = 2,407.20
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``smp_data``,
       ``smp_valid``, ``clk``, ``rst_n``, ``scan_out``
     - south
     - Metal2, Metal4
     - x = 1,998.24
     - x = 2,201.76

The single control pins are placed as follows.

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Layer
     - Centre (um)
   * - ``clk``
     - south
     - Metal2
     - (2,163.36, 0.40)
   * - ``rst_n``
     - south
     - Metal4
     - (2,165.28, 0.40)
   * - ``scan_en``
     - south
     - Metal4
     - (2,034.72, 0.40)
   * - ``test_mode``
     - south
     - Metal2
     - (2,036.64, 0.40)
   * - ``pclk``
     - east
     - Metal5
     - (4,199.60, 1,003.80)
   * - ``presetn``
     - east
     - Metal3
     - (4,199.60, 1,004.22)
   * - ``trk_pwr_req``
     - east
     - Metal5
     - (4,199.60, 1,004.64)
   * - ``trk_pwr_good``
     - east
     - Metal3
     - (4,199.60, 1,005.06)

The transmit pins are fixed so that tiles can abut. Bit b of ``tx_in_data``
and of ``tx_out_data`` lies at y = 1,009.68 + 0.42 b um, on Metal3 for even
b and on Metal5 for odd b. ``tx_in_valid`` and ``tx_out_valid`` lie at
y = 1,090.32 um on Metal3. A tile's ``tx_out_*`` therefore meets its east
neighbour's ``tx_in_*`` at the same height and on the same layer. If you
change these heights, change them on both edges and for every tile.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Base grade
     - 128 MHz grade
   * - ``clk``
     - 8.680 ns
     - 7.8125 ns
   * - ``pclk``
     - 20 ns
     - 20 ns
   * - ``clk`` and ``pclk`` in ``shift``
     - 40 ns
     - 40 ns

Both grades are timed at the same corners with 5% OCV derates, 0.3 ns of
setup uncertainty and 0.05 ns of hold uncertainty.

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. The table gives that mean, from ``clk`` or ``pclk``
at the pin to the registers, with a ``sg13g2_buf_4`` driving the pin, and
how far from it the registers behind ports lie, with the 5% derates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean at the registers (ns)
     - Registers behind ports, farthest from the mean (ns)
   * - ``clk``
     - slow, 1.08 V, 125 C
     - 1.796
     - 0.168
   * - ``clk``
     - typical, 1.20 V, 25 C
     - 1.132
     - 0.105
   * - ``clk``
     - fast, 1.32 V, -40 C
     - 0.757
     - 0.079
   * - ``pclk``
     - slow
     - 0.822
     - 0.034
   * - ``pclk``
     - typical
     - 0.523
     - 0.016
   * - ``pclk``
     - fast
     - 0.359
     - 0.009

Both columns come from the clocks check of the top's release run of
release 1.6 in ``func``, and are the same at both grades, since the grades
share the layout. Release 1.5 had a ``clk`` mean of 1.771 ns at the slow
corner (typical 1.120, fast 0.750 ns), with the registers behind ports
within 0.094 ns of it, so your tree moves by 0.025 ns at most. The ``pclk``
means fell by 0.05 to 0.13 ns.

Since release 1.2 the block distributes ``clk`` over a designed trunk from
the pin, whose branches to the partitions, the spine's registers and clock
gates and the east mouth end together (the plan, Clocks and modes). The
``clk`` means are 1.0 ns (slow) below those of release 1.1 (2.682, 1.726 and
1.179 ns) and 0.27 ns below those of release 1.0 (1.961, 1.252 and 0.846 ns),
and the spread at the slow corner is 0.443 ns against 0.542 ns. If your tree
was balanced to release 1.1, it must now reach the block's ``clk`` pin 1.0 ns
later, or its insertion elsewhere shortens by as much. The ``pclk`` means
fell by 0.03 to 0.11 ns.

Balance your tree so that the registers at the far end of each port see
``clk`` at the same moment as the block's mean, that is, so that your tree
reaches the block's ``clk`` pin earlier than those registers by the mean in
the table. Do the same for ``pclk`` against the APB master. The block's
Liberty views carry the same delays as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``pclk``, written without a
driver on the pin, so a clock tree tool that reads them balances the block as
a sink with that insertion delay. At the slow corner and a 0.019 ns edge at
the pin they read 1.524 and 1.816 ns on ``clk`` (release 1.1: 2.428 and
2.726 ns) and 0.634 and 0.741 ns on ``pclk``. The block's own tree balances the
partitions in exactly this way.

Where a skew s remains, it moves budget between the two directions. If the
registers outside see the clock s later than the block's mean, every input
budget shrinks by s, every output budget grows by s and the hold margin of
the outputs shrinks by s. If they see it s earlier, the reverse holds and the
hold margin of the inputs shrinks by s.

Inside each partition the registers see ``clk`` 0.802, 0.522 and 0.358 ns
after the partition's clock pin at the slow, typical and fast corners, which
its Liberty view carries (the partition's views logs,
``build/pnr/trk_part/views_<corner>.log``). With the input driver of the
partition's own constraints the route log of the partition gives 0.971 ns at
slow and 0.420 ns at fast. The top's tree reaches the partition pins earlier
than its own registers by about the view's latency (``report_arrival`` lines
of the top's route log). You need none of these figures unless you time the
block flat.

Port budgets
------------

A budget is the time that the logic outside the block may use, counted from
the mean clock arrival of the previous section. For an input it is the
latest arrival at the pin, and for an output it is the time needed outside
before the next edge. Every minimum budget is 0 ns. An input must therefore
not change before the mean clock arrival, and the logic behind an output may
need no hold time after it. ``trk_off`` is ``func`` with the clamps closed,
and its budgets are the same.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` and ``trk_off``, base grade
     - ``func`` and ``trk_off``, 128 MHz grade
     - ``shift`` (40 ns), both grades
   * - ``tx_in_*``
     - clk
     - 4.3 ns in
     - 3.88 ns in
     - 20 ns in
   * - ``tx_out_*``
     - clk
     - 4.3 ns out
     - 3.88 ns out
     - 20 ns out
   * - ``smp_*``
     - clk
     - 3.5 ns in
     - 3.16 ns in
     - 20 ns in
   * - ``wgt_*``
     - clk
     - 3.9 ns out
     - 3.52 ns out
     - 20 ns out
   * - ``est_data``, ``est_valid``
     - clk
     - 4.6 ns in
     - 4.15 ns in
     - 20 ns in
   * - ``est_ready``
     - clk
     - 4.6 ns out
     - 4.15 ns out
     - 20 ns out
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - pclk
     - 8.0 ns in
     - 8.0 ns in
     - 20 ns in
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - pclk
     - 8.0 ns out
     - 8.0 ns out
     - 20 ns out
   * - ``scan_in`` and ``scan_out`` bits 0, 1 and 3 to 18
     - clk
     - 4.34 ns in and out
     - 3.91 ns in and out
     - 20 ns in and out
   * - ``scan_in[2]``, ``scan_out[2]``
     - pclk
     - 10.0 ns in and out
     - 10.0 ns in and out
     - 20 ns in and out
   * - ``scan_en``
     - clk
     - held at 0
     - held at 0
     - 20 ns in
   * - ``test_mode``
     - clk
     - held at 0
     - held at 0
     - held at 1
   * - ``rst_n``
     - clk in ``shift``
     - asynchronous, 8.0 ns inside the block
     - asynchronous, 7.13 ns inside the block
     - 20 ns in
   * - ``presetn``
     - pclk in ``shift``
     - asynchronous, 8.0 ns inside the block
     - asynchronous, 7.13 ns inside the block
     - 20 ns in
   * - ``trk_pwr_good``
     - clk in ``shift``
     - asynchronous, 8.0 ns inside the block
     - asynchronous, 7.13 ns inside the block
     - 20 ns in
   * - ``trk_pwr_req``
     - clk in ``shift``
     - asynchronous, 8.0 ns inside the block
     - asynchronous, 7.13 ns inside the block
     - 20 ns out

The budgets on ``clk`` of the 128 MHz grade are the base grade's times
7.8125 / 8.680, rounded up to 10 ps, and the scan ports get half the
``clk`` period. The budgets on ``pclk`` are the same at both grades.

The budgets assume a ``sg13g2_buf_4`` driving every input and 15 fF on every
output. A weaker driver or a heavier load comes out of the budget outside.

The asynchronous rows give the bound that the block keeps inside itself
instead of a budget. The resets reach their synchronizers, and
``trk_pwr_good`` reaches the clamps, its synchronizer and the power-loss
latch, within 8.0 ns of the pin (7.13 ns at 128 MHz). ``trk_pwr_good``
reaches the partitions' ``scan_out`` bits through their clamps within
12.34 ns (11.03 ns). ``trk_pwr_req`` leaves its register and reaches the pin
within 8.0 ns (7.13 ns). Each bound ends within one ``clk`` cycle of its
grade, as the plan derives them (section Ports and budgets). None of these has a
hold check. In ``shift`` the paths from ``rst_n`` and ``presetn`` to
``est_ready``, ``apb_pready`` and ``apb_pslverr`` are false, because these
outputs are masked by the resets through gates alone and the tester moves a
reset only between shift sequences.

Between two abutting tiles, ``tx_out_*`` of one tile is ready at
8.68 - 4.3 - 0.3 = 4.08 ns and ``tx_in_*`` of the next is expected by
4.3 ns. That leaves 0.22 ns for the connection and for the skew between the
two tiles' clocks, so keep the tiles' ``clk`` balanced against each other.
At 128 MHz ``tx_out_*`` is ready at 7.8125 - 3.88 - 0.3 = 3.63 ns and
expected by 3.88 ns, which leaves 0.24 ns. Every tile of a chain runs at the
same grade.

Supplies
--------

Each of VDD, VDD_TRK and VSS enters the block at four taps on TopMetal2, the
kit's last layer: two on the north edge and two on the south. The east and
west edges carry no supply pin. Each tap is a pin that spans the margin
between the core and the die's edge, from y = 2,067.66 um to the north edge
at 2,100.00 um, or from the south edge at 0 to y = 30.24 um, and no metal of
another rail lies between it and the edge on TopMetal2. Bring each rail to
its four pins on TopMetal2 from outside the outline, over the pin's full
width; the block holds nothing of yours within 5 um of a pin's sides.

.. list-table::
   :header-rows: 1

   * - Rail
     - Centres, x (um), on both edges
     - Width (um)
     - Current a tap (mA)
     - At 1.25 times (mA)
     - Density at 1.25 times (mA/um)
   * - VDD
     - 1,613.04 and 2,586.96, the spine's quarter points
     - 10
     - 3.47 to 3.65 (128 MHz: 3.84 to 4.05)
     - 4.57 at most (5.06)
     - 0.46 (0.51)
   * - VDD_TRK
     - 578.16 and 3,621.84, over the partitions' middles
     - 12
     - 3.43 to 3.46 (3.81 to 3.84)
     - 4.32 at most (4.79)
     - 0.36 (0.40)
   * - VSS
     - 1,126.08 and 3,073.92, the partitions' inner edges
     - 20
     - 6.87 to 7.13 (7.63 to 7.91)
     - 8.91 at most (9.88)
     - 0.45 (0.49)

The kit's DC limit for TopMetal2 is 16 mA/um of width, so the widest share
uses 3% of it. A tap's current is release 1.6's release run's solution at
the base grade, and in brackets at 128 MHz, through the pin's inner end
(``scripts/tap_currents.py``, part of ``make ir-figures``); the four taps
of a rail share its current within 7%. Against release 1.5 the VDD and
VDD_TRK taps moved 2.40 um and the VSS taps 4.80 um towards the block's
centre line, with the partitions' inner edges. Inside the block each
tap is a stub of its rail from the rail's outermost TopMetal2 strap; the
straps run east to west inside the core, in groups of VDD_TRK, VSS and VDD
every 78 um, and the other rails' straps are opened around each stub.

The block's static drop was solved with each rail held at its nominal
voltage at one point on each of its four pins, 1 um inside the edge
(``[power]`` sources of the top's sign-off configuration, written by
``scripts/supply_sources.py`` and held to the pins by
``scripts/check_taps.py``). Any drop in your grid up to the pins comes on top
of the block's budget. VDD_TRK comes from the load switch alone and must
never be joined to VDD on the chip.

The rail currents below are means over the sustained tracking workload of
the testbench (``test=workload``) at the typical corner. There each supply is
1.20 V, and the current is the power divided by that voltage.

.. list-table::
   :header-rows: 1

   * - Rail
     - Feeds
     - Power
     - Current
     - Source
   * - VDD, base grade
     - the top's always-on logic
     - 17.27 mW
     - 14.4 mA
     - the top's release run: 33.80 mW in all, less the partitions' 16.52 mW
   * - VDD_TRK, base grade
     - the four partitions
     - 16.52 mW
     - 13.8 mA
     - the partition's release run, 4.131 mW for each copy (its SRAMs
       2.18 mW of it)
   * - VSS, base grade
     - both rails' return
     - 33.80 mW
     - 28.2 mA
     - the sum of VDD and VDD_TRK
   * - VDD, 128 MHz
     - the top's always-on logic
     - 19.12 mW
     - 15.9 mA
     - the top's release run at the grade: 37.47 mW in all, less the
       partitions' 18.35 mW
   * - VDD_TRK, 128 MHz
     - the four partitions
     - 18.35 mW
     - 15.3 mA
     - the partition's release run at the grade, 4.587 mW for each copy
       (its SRAMs 2.42 mW of it)
   * - VSS, 128 MHz
     - both rails' return
     - 37.47 mW
     - 31.2 mA
     - the sum of VDD and VDD_TRK

The energy of the workload is nearly the same at both grades (61,940 and
61,798 nJ), so the power follows the clock: the 128 MHz figure is the base
grade's times 1.109, against 128/115.2 = 1.111, the leakage being the same.
Release 1.5 drew 33.27 mW at the base grade (record ``power`` in ``runs/``);
the layout for 128 MHz adds 0.53 mW there, mostly in the top's clock
buffers.

The static drop of each rail at this workload and at 1.25 times it is
recorded in ``runs/`` (record ``ir``).

For the other modes ``make power-modes`` simulates the final netlists and
sums each cell's power by rail at the typical corner. In ``trk_off`` the
partitions are off, so VDD_TRK draws nothing, while the samples, estimates
and the transmit bus keep running as in the workload. The figures below are
from release 1.6's build at both grades (``make power-modes`` and ``make
power-modes GRADE=g128``, run by ``make signoff``).

.. list-table::
   :header-rows: 1

   * - Mode
     - VDD (mW), base / 128 MHz
     - VDD_TRK (mW), base / 128 MHz
     - Scaled to sign-off's timer, total (mW), base / 128 MHz
   * - ``func``, the workload
     - 17.27 / 19.12 (sign-off)
     - 16.52 / 18.35 (sign-off)
     - 33.80 / 37.47 (sign-off)
   * - ``trk_off``, workload traffic
     - 15.36 / 17.01
     - 0
     - 17.2 / 19.1
   * - ``trk_off``, no traffic
     - 6.37 / 7.02
     - 0
     - 7.4 / 8.1
   * - ``shift``, both clocks at 40 ns, random scan data
     - 12.56
     - 27.43
     - 47.2

The same method gives 30.81 mW for the ``func`` workload at the base grade
and 34.16 mW at 128 MHz, 8.8% below sign-off's figures for the same
layout, because its timer gives the flops' internal power at 65% of
sign-off's (5.65 against 8.64 mW at the base grade). The last column scales
that part of each mode by 1.53, and it is the figure to budget with. Note
that ``shift`` draws more than ``func``, and the same at both grades since
the tester's clock is, so size the tester's supply for it. Release 1.5 gave
14.93, 5.88 and 39.73 mW unscaled for ``trk_off``, idle and ``shift``.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both are active low, asserted asynchronously and released through a two-flop
synchronizer in their own domain, so you can release them at any time
relative to the clocks. The partitions are reset only by the sequencer.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Reset pin or source
     - What it releases
   * - ``u_clk_reset_sync``
     - clk
     - ``rst_n``
     - the top's clk domain, two or three edges after ``rst_n`` rises
   * - ``u_pclk_reset_sync``
     - pclk
     - ``presetn``
     - the APB slave and ``SCRATCH``
   * - ``u_apb.u_clk_reset_sync``
     - pclk
     - ``rst_n``
     - the APB slave's copy of the clk reset, which answers a clk domain
       access with ``apb_pslverr``
   * - ``u_reset_sync`` in each partition
     - clk
     - partition reset from the sequencer
     - the partition

Each synchronizer ends in one kit mux (``sg13g2_mux2_1``), which passes the
synchronized reset while ``test_mode`` is low and the raw reset while it is
high. In test mode the tester therefore drives every reset pin of the top
from ``rst_n`` and ``presetn``, and the partition reset follows ``rst_n``.

Share ``rst_n`` with the DDC bank and the demodulator, or make every reset of
the tracker come with a restart of the sample stream and of the
demodulator's sample count. After ``rst_n`` rises, the DDC bank must start
its stream no earlier than the fourth edge of ``clk``. Reset the APB master
with ``presetn``, so that it does not offer again an access that the reset
cut. After its own reset the beamformer must use the reset weight 128 + 0j,
which is also what ``wgt_data`` holds after ``rst_n``.

Samples and estimates
---------------------

A running stream keeps ``smp_valid`` high in every cycle, four beats a sample
time. The block treats any cycle with ``smp_valid`` low followed by a high
one as a restart. It then counts the beat as element 0 of sample time 0,
abandons the window it is reading, cancels the frame's remaining windows and
drops an estimate that it holds but has not started (``HDR_DROP_STREAM``).
Every header position that the demodulator reports is a sample time on this
24-bit count.

The demodulator must therefore restart its own sample count with every
restart of the stream, count exactly two samples per symbol, and report no
header from before the restart. It should report each header within 60
symbols (120 sample times) of the header's last symbol. A later report is
still read as long as the window's oldest row is at most 500 sample times
old, and is dropped and counted in ``WIN_DROP`` beyond that. The DDC bank
must stay locked to exactly two samples per symbol, because a drift shows
only as ``SLIP``.

Load switch
-----------

The load switch sits between the board's VDD and the VDD_TRK straps. The
block asks for the rail with ``trk_pwr_req`` high, and the switch reports the
rail settled with ``trk_pwr_good`` high. The sequencer states are specified
in *Organdy-TRK interface*, section Power sequencing. In normal operation
the handshake runs as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Block
     - Load switch
   * - power-up (``PWR_CMD`` = 2, or ``rst_n``)
     - raises ``trk_pwr_req`` and keeps the clamps closed and the partitions
       in reset (``UP_WAIT``)
     - ramps VDD_TRK and raises ``trk_pwr_good`` once the rail has settled
   * - power-good seen
     - after the two-flop synchronizer, holds the partition reset for 16
       cycles (``UP_RESET``), releases it and waits 4 cycles (``UP_OPEN``),
       then opens the clamps (``UP``)
     - keeps ``trk_pwr_good`` high
   * - power-down (``PWR_CMD`` = 1)
     - in one cycle closes the clamps, asserts the partition reset and
       lowers ``trk_pwr_req`` (``DOWN_WAIT``)
     - lowers ``trk_pwr_good`` and cuts the rail
   * - power-good low seen
     - reaches ``OFF``, where a held power-up command is carried out
     - keeps ``trk_pwr_good`` low until the rail has settled again

``trk_pwr_req`` is high from ``rst_n`` on, so the partitions come up after
every reset without software, and ``rst_n`` alone never switches the rail
off.

Both waits end after ``PWR_TIMEOUT`` x 16 cycles, which at the reset value
of 4,096 is 65,536 cycles. The sequencer counts ``clk`` cycles and one
netlist serves both grades, so the switch's deadline in time is 10% shorter
at 128 MHz. The sequencer sees a rise of power-good five edges after its
synchronizer samples it and a fall after two (*Organdy-TRK interface*,
section Power sequencing), so the deadlines are a few cycles inside the
wait. They count from the ``clk`` edge that changes ``trk_pwr_req``.

.. list-table::
   :header-rows: 1

   * - At ``PWR_TIMEOUT`` = 4,096
     - Cycles
     - Base grade
     - 128 MHz grade
   * - wait
     - 65,536
     - 569 us
     - 512 us
   * - ``trk_pwr_good`` high after ``trk_pwr_req`` rises
     - 65,531
     - 568.8 us
     - 511.96 us
   * - ``trk_pwr_good`` low after ``trk_pwr_req`` falls
     - 65,534
     - 568.8 us
     - 511.98 us

Meet these, or the sequencer sets ``UP_TIMEOUT`` or ``DOWN_TIMEOUT`` in
``PWR_ERR`` and goes to ``OFF``. A late power-good at power-up leaves the
partitions off, and every header is then dropped into ``HDR_DROP_OFF``. A
switch that must work at both grades is bound by the 128 MHz figures, and
a switch built to release 1.5's figure of 569 us can miss them.

A slower switch needs a larger ``PWR_TIMEOUT``, written before the power-up
command. For a switch that raises power-good a time t after the request,
at a ``clk`` period T, ``PWR_TIMEOUT`` must be at least ceil((t / T + 5) /
16), with T of the fastest grade that the chip runs. A 700 us switch at
128 MHz needs 700,000 / 7.8125 = 89,600 cycles and so ``PWR_TIMEOUT`` =
ceil(89,605 / 16) = 5,601, which allows 700.09 us. The register holds 16
bits, so the longest deadline is 1,048,555 cycles, 8.19 ms at 128 MHz.
``rst_n`` sets ``PWR_TIMEOUT`` back to 4,096, and the power-up that follows
a reset starts at once with it. With a slower switch that power-up ends in
``UP_TIMEOUT``, so write ``PWR_TIMEOUT``, clear ``PWR_ERR`` and power up
with ``PWR_CMD`` = 2.

``make sim-switch-deadline`` simulates the top's RTL at the grade's period
with a load switch whose delay is given in microseconds, and powers the
partitions down and up by ``PWR_CMD``. A switch about 1 us inside the
deadline must bring the partitions up without an error, and one about 1 us
beyond it must end in ``OFF`` with ``UP_TIMEOUT`` set.

An unplanned fall of ``trk_pwr_good`` closes the clamps through gates alone,
within the bound of the port budgets (8.0 ns, 7.13 ns at 128 MHz), and is
latched at once, so a dip of any length is seen. The sequencer sets
``LOSS`` and runs the whole power-up again, partition reset included, once
power-good returns. The switch must therefore lower ``trk_pwr_good`` at
least 8.0 ns before VDD_TRK leaves its operating range, which covers both
grades, and keep it low until the rail has settled again.

Weights are held in every power state. Estimates that arrive while the
partitions are not up are dropped and counted in ``HDR_DROP_OFF``.

From release 1.5 each partition's rows hold the kit's decap cells. In
release 1.6 they are 32,812 cells, 1.10 nF a partition and 4.40 nF on
VDD_TRK in all (per-cell capacitance from the record ``decap`` in
``runs/``). The switch charges them with the rail at every power-up, 5.3 nC
at 1.2 V,
so size its ramp for that charge beside the partitions' own current. The
block's inrush current was not analysed.

Scan test
---------

The block has 19 scan chains, none of which crosses a clock or a supply. The
top has two chains on ``clk``, split into a west and an east half of equal
count, and one on ``pclk``. Each partition has four chains on ``clk``.
Chain c of partition p (``u_part<p>``) is on ``scan_in[3 + 4p + c]`` and
``scan_out[3 + 4p + c]``. The lengths come from the chain files of the two
layouts (``build/pnr/organdy_trk/scan_chains.txt`` and
``build/pnr/trk_part/scan_chains.txt``).

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Ports
     - Flops
   * - top
     - 0, west half
     - clk
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,832
   * - top
     - 1, east half
     - clk
     - ``scan_in[1]``, ``scan_out[1]``
     - 1,833
   * - top
     - 2
     - pclk
     - ``scan_in[2]``, ``scan_out[2]``
     - 120
   * - each partition
     - 0 and 2
     - clk
     - ``scan_in[3 + 4p]``, ``scan_in[5 + 4p]`` and the same ``scan_out``
     - 428 each
   * - each partition
     - 1 and 3
     - clk
     - ``scan_in[4 + 4p]``, ``scan_in[6 + 4p]`` and the same ``scan_out``
     - 429 each

The block holds 10,641 scan flops. The longest chain sets the load of one
pattern at 1,833 shift cycles, 73.3 us at the tester's period. Every chain
ends on a flop with a reset, and no chain ends on a synchronizer stage, so
each ``scan_out`` bit has a known value after ``rst_n`` also in functional
mode. Both stages of each synchronizer stand next to each other in their
chain.

The spare flops (54 in the top, 56 in each partition) are on no chain. Their
scan pins and reset are tied low, so they hold 0 through a test. A spare flop
that a late change puts to use stays off the chains too, so count it among
the flops that the patterns do not reach.

Set up the tester as follows.

.. list-table::
   :header-rows: 1

   * - Signal
     - During the test
   * - ``test_mode``
     - high throughout, which opens every clock gate and every clamp,
       bypasses every reset synchronizer, makes the partition reset follow
       ``rst_n`` and holds ``trk_pwr_req`` high
   * - VDD_TRK
     - on, so the load switch must follow ``trk_pwr_req`` during the test
   * - ``clk``, ``pclk``
     - both from the tester at 40 ns (25 MHz)
   * - ``scan_en``
     - high to shift and low to capture, settled within 20 ns of the clock
   * - ``scan_in``, other inputs
     - changed between the clock edge and 20 ns after it
   * - ``scan_out``, other outputs
     - strobed in the second half of the period, since they settle within
       19.7 ns (half the period less the 0.3 ns uncertainty)
   * - ``rst_n``, ``presetn``
     - moved only between shift sequences

``scan_en`` is timed in the shift mode as an input on ``clk`` with half the
period, 20 ns, as its budget. It is held at 0 in ``func`` and ``trk_off``,
so keep it and ``test_mode`` low in functional operation. Its tree is built
by location with fanout 8 and keeps each partition's pin on a leaf of its
own. ``make report-scan-enable``
gives the figures below on the layout of commit ``0581f6f``
(``build/pnr/<level>/scan_enable_<corner>.log``).

.. list-table::
   :header-rows: 1

   * - Level
     - Tree
     - Corner
     - Latency to the last pin (ns)
     - Setup slack (ns)
     - Hold slack (ns)
   * - top
     - 3,789 pins, 549 buffers, 6 levels
     - slow
     - 2.927 (``u_part3/scan_en``)
     - 14.847
     - 1.846
   * - top
     -
     - fast
     - 1.270
     - 17.650
     - 0.701
   * - partition
     - 1,714 pins, 247 buffers, 4 levels
     - slow
     - 1.112
     - 17.912
     - 0.813
   * - partition
     -
     - fast
     - 0.477
     - 18.950
     - 0.298

``make sim-scan`` shifts a pattern through all 19 chains of the final
netlists and checks it at ``scan_out``.

Compact derivative
------------------

``organdy_trk_compact`` is the same block in the 64-element panel's slot:
the same netlist, pins by interface and edge, constraints, power intent,
modes and partitions, in a die of 2,899.20 x 2,100 um instead of
4,200 x 2,100 um, with the spine between the partition columns 647.04 um
wide (plan, section Compact outline). It is signed off at the base grade
alone (``signoff/organdy_trk_compact.toml``); the 128 MHz grade is not
offered for it. Everything in these notes holds for it but the positions,
currents and powers below. Its views stand in
``build/views/organdy_trk_compact/`` under the outline's name, and hold the
cell ``organdy_trk``, the same as the base outline's: a chip holds one of
the two. No ECO configuration exists for the derivative; a metal-only
change of it would need its own.

Its pins keep the base outline's heights on the east and west edges, so its
transmit pins meet a neighbouring tile as the base outline's do. The runs on
the north and south edges are centred on its spine:

.. list-table::
   :header-rows: 1

   * - Run, in order
     - Edge
     - Layers
     - First pin (um)
     - Last pin (um)
   * - ``tx_in_data[0]`` to ``[191]``, ``tx_in_valid``
     - west
     - Metal3, Metal5
     - y = 1,009.68
     - y = 1,090.32
   * - ``tx_out_data[0]`` to ``[191]``, ``tx_out_valid``
     - east, x = 2,898.80
     - Metal3, Metal5
     - y = 1,009.68
     - y = 1,090.32
   * - ``apb_*`` by name, ``pclk``, ``presetn``, ``trk_pwr_req``,
       ``trk_pwr_good``
     - east
     - Metal3, Metal5
     - y = 969.78
     - y = 1,005.06
   * - ``est_data[0]`` to ``[78]``, ``est_ready``, ``est_valid``
     - east
     - Metal3, Metal5
     - y = 1,094.94
     - y = 1,128.54
   * - ``wgt_data[0]`` to ``[319]``, ``wgt_update``
     - north
     - Metal2, Metal4
     - x = 1,142.40
     - x = 1,756.80
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``smp_data``,
       ``smp_valid``, ``clk``, ``rst_n``, ``scan_out``
     - south
     - Metal2, Metal4
     - x = 1,347.84
     - x = 1,551.36

``clk`` lies at (1,512.96, 0.40) and ``rst_n`` at (1,514.88, 0.40),
``scan_en`` at (1,384.32, 0.40) and ``test_mode`` at (1,386.24, 0.40); the
east edge's control pins are at the base outline's heights, at
x = 2,898.80 um.

Each rail enters at four TopMetal2 taps on the north and south edges, by the
base outline's rules, and the pins span the same margin from the core to
the edge. Currents are the derivative's release build at the workload,
typical corner, through each pin's inner end:

.. list-table::
   :header-rows: 1

   * - Rail
     - Centres, x (um), on both edges
     - Width (um)
     - Current a tap (mA)
     - At 1.25 times (mA)
     - Density at 1.25 times (mA/um)
   * - VDD
     - 1,287.84 and 1,611.36, the spine's quarter points
     - 10
     - 2.87 to 3.14
     - 3.93 at most
     - 0.39
   * - VDD_TRK
     - 578.16 and 2,321.04, over the partitions' middles
     - 12
     - 3.43 to 3.46
     - 4.32 at most
     - 0.36
   * - VSS
     - 1,126.08 and 1,773.12, the partitions' inner edges
     - 20
     - 6.25 to 6.62
     - 8.27 at most
     - 0.41

The derivative draws 31.03 mW at the workload (its sign-off run), 2.77 mW
less than the base outline at the base grade, mostly in the transmit bus's
shorter repeater chain (1.70 mW) and the top's clock (0.63 mW):

.. list-table::
   :header-rows: 1

   * - Mode
     - VDD (mW)
     - VDD_TRK (mW)
     - Scaled to sign-off's timer, total (mW)
   * - ``func``, the workload
     - 14.51 (sign-off)
     - 16.52 (sign-off)
     - 31.03 (sign-off)
   * - ``trk_off``, workload traffic
     - 12.57
     - 0
     - 14.5
   * - ``trk_off``, no traffic
     - 5.63
     - 0
     - 6.7
   * - ``shift``, both clocks at 40 ns, random scan data
     - 11.43
     - 27.43
     - 46.1

The modes other than ``func`` come from ``make power-modes
OUTLINE=organdy_trk_compact`` on the derivative's final netlist, whose timer
gives the flops' internal power 9.8% under sign-off's in ``func`` (27.99
against 31.03 mW); the last column scales the flops' internal power of each
mode by 1.54 (8.74 against 5.69 mW in ``func``). Its static drop is 0.394%
on VDD, 0.302% on VSS and 0.038% on VDD_TRK, 5.91 mV for both levels at
1.25 times the power (record ``compact`` in ``runs/``). Its VDD carries
2.26 nF of decap cells, against 9.59 nF in the base outline.

Late changes
------------

Both levels hold groups of spare cells (the plan's section Spare cells), so
a late change can be made in metal alone, on the layout of a release. The
views list them with their places in ``<level>_spares.csv``. The weight hold
of release 1.4 was made in this way. Release 1.5 carries the weight hold in
its RTL and is a new full layout, so ``eco/`` now holds no patch, and
``make`` runs none of the ECO's stages, runs or checks and builds the top's
views from its own layout. The ECO's scripts stay as the way to make the
next metal-only change on release 1.5. They last ran at release 1.4, which
you rebuild from its commit (``216a22f``). A change is signed off at both
grades, so the 128 MHz grade has an ECO configuration of its own beside the
base grade's. It has not run yet, since no patch is pending. The steps are
these:

1. Write the change as RTL and tests, and keep it as a patch in ``eco/``.
   The release's own RTL, tests and layout scripts stay as they are, so that
   ``make`` rebuilds the released database.
2. ``make eco-tree`` applies the patch to a copy of the project in
   ``build/eco/tree``, and ``make eco-synth`` synthesizes the changed RTL as
   the release's was synthesized.
3. ``make eco-top`` compares the routed netlist with that synthesis
   endpoint by endpoint, finds the nets where a small function of existing
   nets and the new registers makes every changed endpoint right, proves
   each such change with a solver, maps the new logic onto the spare kinds
   and wires it to the nearest free spares. Only the touched nets are routed
   again. No cell is added, removed, moved or resized.
4. ``make signoff-eco-part`` runs the partition's sign-off of both grades
   under the patched RTL and bench, which the changed top's levels check
   reads. ``make signoff-eco`` then runs the whole sign-off of the changed
   top from the patched copy at both grades side by side, each with its
   grade's limits and a ``[frozen]`` check against the released database,
   and ``make eco-checks`` runs the project's own checks on its netlist.

A change that needs more than the spares near it, a new clock gate, or a
new port needs a new layout instead.

Views
-----

``make views`` writes the hand-off views of both levels into
``build/views/organdy_trk`` and ``build/views/trk_part`` from their final
layouts and the parasitics of their sign-off runs, so run it after sign-off.
``make check-views`` then fails on any view that is missing or malformed.
``make views OUTLINE=organdy_trk_compact`` writes the compact derivative's
into ``build/views/organdy_trk_compact``, named after the outline
(``organdy_trk_compact.lef`` and so on) and holding the cell
``organdy_trk``, with each mode's constraints at the base grade alone; its
abstract is 2,899.20 x 2,100 um.
Each level's files are named after it (``organdy_trk.lef``,
``organdy_trk_slow.lib`` and so on), with the corners ``slow``, ``typical``
and ``fast`` and the modes ``func``, ``trk_off`` (top only) and ``shift``.

.. list-table::
   :header-rows: 1

   * - Step
     - Take from ``build/views/organdy_trk``
     - Notes
   * - floorplanning
     - ``organdy_trk.lef``
     - the abstract of 4,200 x 2,100 um with every signal pin and the
       TopMetal2 supply straps as pins. Every layer that the block uses, TopMetal2 included, is blocked
       over the whole die, so route nothing over the block.
   * - synthesis and timing
     - ``organdy_trk_<corner>.lib``
     - the timing model of ``func``, with the partitions inside and the
       clock insertion delays as clock tree path arcs. It leaves out path
       exceptions given with ``-through`` or ``-to``, so it can be tighter
       than flat timing.
   * - timing of ``trk_off`` and ``shift``, or flat
     - ``organdy_trk.v``, ``organdy_trk_<corner>.spef``,
       ``organdy_trk_<mode>.sdc``, and the partition's ``trk_part_<corner>.lib``
     - the constraints are written flat and refer each port budget to the
       register nearest the mean clock arrival (``-reference_pin``). The
       parasitics are those of sign-off.
   * - physical verification
     - ``organdy_trk.gds``, ``organdy_trk.pg.v``
     - the GDS holds the partitions and their SRAMs, so no other GDS of the
       block is needed. The netlist with supply pins serves LVS.
   * - power intent
     - ``organdy_trk.upf``
     - VDD, VDD_TRK and VSS, the switched domain of the four partitions with
       its supply states, the clamps as isolation already in the netlist,
       and no retention. The partition has its own ``trk_part.upf``.
   * - simulation
     - ``organdy_trk.v`` and ``build/views/trk_part/trk_part.v``
     - the top's netlist instantiates ``trk_part`` by name, so read both. For
       power-aware simulation take the ``.pg.v`` netlists with the UPF.

The netlists leave out cells without signal pins, such as fillers. The
spare lists ``organdy_trk_spares.csv`` and ``trk_part_spares.csv`` give every
spare cell with its group and place, in micrometres from the level's
origin; after an ECO the used spares are still listed, since their places
are unchanged.
