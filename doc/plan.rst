Organdy-TRK plan
================

Organdy-TRK is the element-space coherent tracker of one beamforming tile of
a flat-panel satcom terminal. A 256-element panel uses sixteen tiles, each
with sixteen elements and one tracker. The demodulator on the combined beam
reports where each frame header lies in the sample stream. From that report
the top rebuilds the known header and pilot symbols, and four identical
partitions of four elements each correlate their buffered samples against
them. The top normalizes the sixteen smoothed correlations into conjugate
weights and holds them on its north pins for the beamformer.

The block is built in IHP SG13G2 as one layout that is signed off at two
speed grades, the base grade at 115.2 MHz and a 128 MHz grade. This page is
the specification of its structure, sizes, clocks and budgets. The pins,
registers and arithmetic are specified in the interface page, and the
corrections that the plan received before design work are listed in the
design review page.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Supply
     - Sign-off configuration, base grade
     - Sign-off configuration, 128 MHz grade
   * - top
     - ``organdy_trk``
     - 1
     - VDD, always on
     - ``signoff/organdy_trk.toml``
     - ``signoff/organdy_trk_g128.toml``
   * - partition
     - ``trk_part``
     - ``u_part0`` to ``u_part3``
     - VDD_TRK, switched off chip
     - ``signoff/trk_part.toml``
     - ``signoff/trk_part_g128.toml``

The partition is hardened once and placed four times. The top holds the
reference generator, the window scheduler, the normalizer, the weight
registers, the APB slave, the power sequencer, the clamps and the transmit
pass-through.

Both grades share the RTL, the netlists and the layout files. A grade's
configurations judge those files with the grade's limits and constraints.

Data flow
~~~~~~~~~

1. The DDC bank sends one 8-bit I/Q sample per element per sample time, four
   beats a sample time, one element of each partition per beat. The top
   counts sample times and forwards each partition its 16 bits, the beat
   number and the buffer row.
2. Each partition packs four beats into a 64-bit row of its 512x64 SRAM,
   which holds 256 symbols at two samples per symbol. Three cycles in four
   are free for reads.
3. The estimate stream gives each header's sample position, carrier offset
   and phase, timing fraction and PLS code. The scheduler turns each frame
   into a header window and one window for each pilot block, and reads each
   window's rows from all four partitions in lockstep.
4. The reference generator rebuilds the header and the scrambled pilots and
   rotates them with a 20-bit NCO. It is stepped to each window's symbol
   offset in the idle time between windows.
5. Each partition interpolates its rows to the symbol instants with a Farrow
   filter, multiplies by the conjugate reference and sums over the window.
   A 64-block running sum, whose history is kept in a 256x32 SRAM, smooths
   the block sums. The partition sends the four running sums and their
   energy.
6. The normalizer adds the four energies, takes one reciprocal square root
   and scales the sixteen sums into 10-bit weights.

Units and size
~~~~~~~~~~~~~~

Cells are counted at the first synthesis, by unit, in the runs table. The
interpolator's tap count (``TAPS`` in ``rtl/trk_pkg.sv``) is then chosen
within 2 to 6 to come nearest 16,000 cells a partition. It does not change
the throughput. Three taps came nearest, and the table gives the measured
logic cells at that count (``make cells``, buffers and tie cells left out)
beside the first estimate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Estimated cells
     - Cells at ``TAPS`` = 3
   * - Farrow interpolator (4 taps estimated, 3 built)
     - partition
     - 6,500
     - 8,636
   * - correlator, block accumulators, energy
     - partition
     - 4,000
     - 5,046
   * - smoother and history SRAM
     - partition
     - 1,500
     - 1,642
   * - sample packer, buffer, read path
     - partition
     - 1,500
     - 273
   * - port registers, clock gates, control
     - partition
     - 2,500
     - 2,258
   * - reference generator and code loader
     - top
     - 3,000
     - 1,039
   * - window scheduler, estimate input, slip check
     - top
     - 1,300
     - 1,328
   * - normalizer
     - top
     - 3,700
     - 7,733
   * - weight and control registers, transmit pass-through
     - top
     - 1,500
     - 1,961
   * - APB slave, clock crossing, sequencer
     - top
     - 1,500
     - 1,025
   * - clamps, sample distribution, result gather
     - top
     - 1,000
     - 2,682

The partition has 17,855 logic cells and the top 15,768, so the block places
87,188 (33,623 unique) against the estimate of 76,000. The interpolator's
lanes are a third over the estimate even at three taps. The normalizer is
twice its estimate because its two 22 x 17-bit multiply-add lanes also carry
the Newton steps of the reciprocal square root, with three wide addends
each. The reference generator is smaller than estimated because its sine
table is a ROM. These measured counts are the plan from the RTL freeze on.
The locked limits allow twice the estimated count at each level (32,000 logic
cells a partition and 24,000 in the top), which the measured counts keep.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
     - Reset
   * - ``clk``
     - 115.2 MHz (8.680 ns) or 128 MHz (7.8125 ns) by grade, four times the
       element sample rate
     - top and partitions
     - ``rst_n``
   * - ``pclk``
     - 50 MHz (20 ns), asynchronous to ``clk``
     - APB slave
     - ``presetn``

The grades differ only in the ``clk`` period. Function, cycle counts,
latency bounds and throughput in samples a cycle are the same at both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base grade
     - 128 MHz grade
   * - ``clk``
     - 115.2 MHz (8.680 ns)
     - 128 MHz (7.8125 ns)
   * - element sample rate, four cycles a sample
     - 28.8 Msample/s
     - 32 Msample/s
   * - symbol rate, two samples a symbol
     - 14.4 Msym/s
     - 16 Msym/s
   * - ``pclk``
     - 50 MHz (20 ns)
     - 50 MHz (20 ns)
   * - scan shift, every clock
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)

Every register of the partitions and of the top's datapath runs on ``clk``.
Only the APB slave runs on ``pclk``. The crossing between them is a
four-phase request and acknowledge handshake through two-flop synchronizers,
with held address, data and read data. The power-good input, the resets and
the power request are asynchronous.

.. list-table::
   :header-rows: 1

   * - Mode
     - Level
     - Clocks
     - Case analysis
   * - ``func``
     - top and partition
     - ``clk`` 8.680 ns or 7.8125 ns, ``pclk`` 20 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``trk_off``
     - top
     - as ``func``
     - clamps closed by the isolation register
   * - ``shift``
     - top and partition
     - every clock 40 ns
     - ``test_mode`` = 1; ``scan_en`` timed as an input

Setup is timed at the slow corner (1.08 V, 125 C) with 5% OCV derates and
0.3 ns uncertainty. Hold is timed at the slow and the fast corner with
0.05 ns. Corners, derates and uncertainties are the same at both grades.

A register bank that holds its value between strobes sits behind a clock
gate (``trk_clock_gate``, on ``sg13g2_slgcp_1``) whose enable is the bank's
own load condition or the strobe that says when its reader takes it, and
``test_mode`` opens every gate. The bank then loads the same values in the
same cycles as without the gate. ``clk`` itself runs at every partition pin
in every state of the sequencer: the top has no gate on it, and each
partition's reset synchronizer runs on its ungated ``clk``. A gate on the
partitions' clock may stop it only in ``DOWN_WAIT``, ``OFF`` and
``UP_WAIT``, since the synchronizers must release before the clamps open
(design review DR-19). The power record in ``runs/`` (record ``power``)
names the banks and what their gates saved.

Clock distribution of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters at the spine's south end (x = 2,163.36 um) and serves four
kinds of sink. The four partitions' clock pins lie at the spine's west and
east edges, 1.1 mm to either side of the pin's column. The spine holds its
own registers and its clock gates with the registers behind them, and the
registers next to the east ports (transmit, estimate and APB) stand at the
channel's east mouth, 2.9 mm away. The partitions' pins bound the block's
latency, since each view adds its own insertion delay (about 0.89 ns at the
slow corner) behind the pin. The tree is therefore drawn from the pin
outward as a trunk whose branches end together, and the tree builder builds
only the leaves below the trunk's branch points
(``flow/organdy_trk/cts.tcl``, which finds the pin, the partitions' pins, the
channel and the register groups by query):

.. code-block:: text

      u_part0 clk <-[P]====== Metal5 ======[N]====== Metal5 ======[P]-> u_part1 clk   y = 1,649
                                            |
                 gates' regions <==========[G]  tap at the north gates' height
                                            |
                                            |  one TopMetal1 run up the spine, x = 2,163
     registers' regions <==[spine root]----[H]----[large gates' buffer]--> 6 large gates
                                            |  \
                                            |   \=== Metal5 along the channel ===[E]--> east mouth
                 gates' regions <==========[G]  tap at the south gates' height
                                            |
      u_part2 clk <-[P]====== Metal5 ======[S]====== Metal5 ======[P]-> u_part3 clk   y = 449
                                            |
                                           [R] root, beside the pin
                                            ^ clk

   R, S, N, G, H, P, E: trunk buffers (sg13g2_buf_16); regions: a buffer (sg13g2_buf_8) at the
   centre of each compact group of registers or gates, with the tree builder's leaves below it

- **Pitch.** Every trunk buffer is the kit's strongest, ``sg13g2_buf_16``,
  and no run between two of them is longer than 1,000 um. At the slow corner
  it switches 0.2 pF in about 0.19 ns with an edge under 0.1 ns, and the
  TopMetal1 run of 1,600 um up the spine with its loads is about 0.3 pF, so
  the root drives it in one stage. Longer runs, along the arms, get a buffer
  at least every 1,000 um. A region's own buffer drives only the leaves
  nearby and is an ``sg13g2_buf_8``.
- **Layers.** The run up the spine takes TopMetal1, which has about a
  fiftieth of Metal5's resistance per micron (0.013 against 0.68 ohm/um) and
  free tracks between the top's TopMetal1 power straps. The runs across the
  spine and along the channel take Metal5, the highest horizontal signal
  layer, at twice the spacing. With twice the spacing on TopMetal1 as well,
  the router kept the trunk off it, and twice the width on Metal5 changed the
  routed spread of the registers' arrivals by 0.01 ns, so neither was kept. The clock's nets above the leaves route on Metal5 and TopMetal1
  (``set_routing_layers -clock``).
- **Branch points.** The south and north branch buffers stand on the run
  level with the partitions' clock pins, so that each pin is reached by one
  straight run across, ending at a buffer beside the pin. The hub stands at
  the channel's centre line, where the spine's registers are densest and the
  east arm begins. The six clock gates with more than 64 registers behind
  them (over half of the top's registers) hang on one buffer at the hub, since
  their own trees are the deepest. The other gates lie in a few clusters, many
  at the partitions' edges. They are grouped into regions of at most eight
  gates and fed from taps on the run at their height, which reach them sooner
  than the hub would. A gate that placement left more than 300 um from its
  registers is moved to their centre; its enable has the whole period.
- **Regions.** Registers below the spine's root and below each large gate
  are grouped into compact regions of at most 64 (two levels of leaves at the
  fanout limit of 8) and no wider than 250 um, each with its buffer at the
  centre. Regions across an arm are reached by one chain first. The tree
  builder builds the leaves below each region and below each small gate, and
  where it leaves more than eight sinks on a net, the flow adds a buffer to
  each cluster of eight.
- **Arms.** Placement keeps the channel's arms free of cells. A trunk buffer
  that must stand in an arm is held there and the placement blockage is opened
  under it alone, so that no filler, repair buffer or logic takes the rest of
  the arm, whose rows keep their Activ fill.
- **Balance.** The partitions' registers, their pins' arrival plus their
  views' insertion delay, set the aim together with the slowest branch. Each
  branch that ends earlier gets delay buffers (``sg13g2_buf_4``, about 0.13 ns
  each) before its first buffer, and each leaf region that still ends more
  than 0.1 ns early gets its own, judged on global routes. A clock ECO on the
  extracted routes (``flow/organdy_trk/clock_eco.tcl``) brings the leaf
  regions to the partitions' registers once more. ``pclk``, which enters at
  the channel's east mouth and serves registers there and in the spine's east
  part, gets regions, a chain across the arm and the same balance.

Ports and budgets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Clock
     - Budget outside the block, base grade
     - Budget outside the block, 128 MHz grade
   * - ``tx_in_*``, ``tx_out_*``
     - west, east
     - clk
     - 4.3 ns in and out
     - 3.88 ns in and out
   * - ``smp_*``
     - south
     - clk
     - 3.5 ns in
     - 3.16 ns in
   * - ``wgt_*``
     - north
     - clk
     - 3.9 ns out
     - 3.52 ns out
   * - ``est_*``
     - east
     - clk
     - 4.6 ns in, and out on ``est_ready``
     - 4.15 ns in, and out on ``est_ready``
   * - ``apb_*``
     - east
     - pclk
     - 8 ns in and out
     - 8 ns in and out
   * - ``trk_pwr_req``, ``trk_pwr_good``
     - east
     - none
     - asynchronous
     - asynchronous
   * - ``scan_*``, ``test_mode``
     - south
     - clk or pclk
     - 50% of the 40 ns shift period, and 4.34 ns in ``func``
     - 50% of the 40 ns shift period, and 3.91 ns in ``func``

The neighbours' budgets on ``clk`` scale with the period. Each budget of the
128 MHz grade is the base grade's times 7.8125 / 8.680, rounded up to 10 ps.
The APB budget counts against ``pclk`` and stays at 8 ns. In ``func`` and
``trk_off`` the scan ports and ``test_mode`` get half the ``clk`` period,
rounded up to 10 ps, and ``scan_in[2]`` and ``scan_out[2]``, whose chain is
on ``pclk``, get 10 ns.

Every input is driven by ``sg13g2_buf_4`` and every output loads 15 fF. Every
port is registered inside the block, so the outside budget leaves 8.680 -
4.3 - 0.3 = 4.1 ns for the pin-to-register path in the worst case, the
transmit bus. At the 128 MHz grade it leaves 7.8125 - 3.88 - 0.3 = 3.63 ns.

Every partition port is registered on both sides of the partition's edge.
The partition's own budgets give the top most of a cycle for its wires: an
input arrives 5.5 ns after the clock at the partition pin, and an output may
take 5.5 ns outside. That leaves the partition 8.680 - 5.5 - 0.3 = 2.88 ns
between its pin and its port register, and the top 5.5 ns for a register,
a repeater and a wire across half the block.

At the 128 MHz grade the top keeps the same fraction of the period, 5.5 x
7.8125 / 8.680 = 4.9503 ns, rounded up to 4.96 ns. An input arrives 4.96
ns after the clock at the partition pin, and an output may take 4.96 ns outside. That leaves the
partition 7.8125 - 4.96 - 0.3 = 2.55 ns between its pin and its port
register, and the top 4.96 ns for a register, a repeater and a wire across
half the block. At the inputs (``smp_*``, ``rd_*``, ``win_mu``, ``ref_*``)
the share covers the clock-to-output of the top's repeater register and the
wires and repeaters up to the partition pin. At the outputs (``acc_*``) it
covers the top's clamp gate, the wires and the setup of the top's capture
register. The wires are the same at both grades, because the layout is one,
so the top's sign-off at the 128 MHz grade, which times these paths against
the partition's view, shows whether 4.96 ns holds them. The partition's
``rst_n`` leaves the top the same share (table below).

.. list-table::
   :header-rows: 1

   * - Partition budget
     - Base grade
     - 128 MHz grade
   * - the top's share at the partition's ports
     - 5.5 ns
     - 4.96 ns
   * - left inside the partition, the period less the share
     - 3.18 ns
     - 2.85 ns
   * - pin to port register, less the setup uncertainty
     - 2.88 ns
     - 2.55 ns

The asynchronous paths, the APB crossing and the partition reset are
bounded by a maximum delay instead of a clock. Each bound is derived from
the period, at every grade by its own rule, so that the path ends within
its cycle. The setup uncertainty is 0.3 ns, and 0.38 ns covers the setup
time of the receiving register and the spread of ``clk`` arrivals among the
receiving registers.

.. list-table::
   :header-rows: 1

   * - Path
     - Rule
     - Base grade
     - 128 MHz grade
   * - ``rst_n`` and ``presetn`` to their synchronizers, ``trk_pwr_good``
       to the clamps, its synchronizer and the loss register,
       ``trk_pwr_req`` from its register to the pin
     - period - 0.3 - 0.38, rounded down to 10 ps
     - 8.00 ns
     - 7.13 ns
   * - APB crossing: request, address, data and direction into ``clk``,
       acknowledge, read data and error into ``pclk``
     - the same rule on the shorter of the two periods
     - 8.00 ns
     - 7.13 ns
   * - ``trk_pwr_good`` through the partitions' clamps to their
       ``scan_out`` bits
     - the first rule plus half the period
     - 12.34 ns
     - 11.03 ns
   * - partition ``rst_n``, from the partition's pin to its
       synchronizer
     - period - the top's share - 0.3, rounded down to 10 ps
     - 2.88 ns
     - 2.55 ns

``constraints/grades.tcl`` holds each grade's given figures and these rules,
and every constraint file of both levels takes its figures from it.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Split
   * - estimate accepted at the east pins to the first buffer read in every
       partition
     - 8 cycles
     - top 5 (input register, scheduler, read register, repeater), partition
       2 (port register, SRAM), 1 for a write beat
   * - last pilot row read to ``wgt_update`` at the north pins
     - 48 cycles
     - partition 24 (to ``acc_valid`` at its pins with the energy), top 22
       (clamp, capture, normalizer, weight register), 2 in reserve

Both bounds hold without contention from another window, and they count
cycles, so they are the same at both grades. The testbench measures them on
every uncontended window of its sustained run.

Buffer margin
~~~~~~~~~~~~~

The 512-row buffer holds 256 symbols. A header window spans 2(90 - 1) + T =
181 rows at three taps, and 182 at the planned four. The demodulator reports
a header within 60 symbols of its last symbol, so its oldest row is at most
120 + 182 = 302 sample times old when the report arrives. Reading the window
at three rows in four cycles takes at most 243 cycles, in which 61 more
sample times are written. A window whose
oldest row is at most 500 sample times old is therefore read before any of
its rows is overwritten, because the read runs ahead of the write by two
rows every four cycles from the first row on. The scheduler drops older
windows (rule 3 of the interface page).

Power domains
-------------

The four partitions form VDD_TRK. An off-chip load switch cuts this rail while
the terminal holds its weights. The top stays on VDD: weight registers,
reference generator, scheduler, APB, sequencer and the transmit pass-through.
VSS is shared.

Every partition output passes an AND clamp (``trk_clamp``, on
``sg13g2_and2_1``) in the top before it meets VDD logic. No partition output is
active low, so no OR clamp is needed. The clamp is the first cell on each such
net, and the flow marks those nets don't-touch and places the clamps next to
the partition pins. The clamp enable is the isolation register gated by the
raw ``trk_pwr_good`` pin, so an unplanned loss closes the clamps within gate
delays. That path is an asynchronous input with a maximum-delay bound.

``upf/organdy_trk.upf`` declares VDD, VDD_TRK and VSS, the two domains and
the isolation that the RTL already contains.

Both levels fill their rows with the kit's decap cells (``sg13g2_decap_8``
and ``sg13g2_decap_4``) ahead of detailed routing, so that the router sees
them, and filler cells take only the gaps under four sites. The top's arms
stay empty for the Activ fill. The decap capacitance and leakage of each
rail are in the record ``decap`` in ``runs/``.

Floorplan
---------

The outline is about twice as wide as tall, set by the neighbours: the
transmit beamformer to the west and east, the beamformer to the north and
the DDC bank to the south.

.. code-block:: text

    north: wgt_* pins over the spine          VDD, VSS, VDD_TRK taps (TopMetal2)
   +-----------+---------------------+-----------+
   | u_part0   |                     | u_part1   |
   |  (NW, R0) |   spine: normalizer,|  (NE, MY) |
   +-----------+   weights, ref gen, +-----------+  <- tx_out_*, est_*, apb_*
   tx_in_* ->  W-E channel: transmit pass-through    trk_pwr_* on the east edge
   +-----------+   scheduler, APB    +-----------+
   | u_part2   |                     | u_part3   |
   |  (SW, MX) |   sample registers  | (SE, R180)|
   +-----------+---------------------+-----------+
    south: smp_*, clk, rst_n, scan pins at the spine's south end; taps again

Partition outline
~~~~~~~~~~~~~~~~~

A partition places about 16,000 cells at 20 um^2 each, to allow for scan
flops, SRAM hold buffers, the clock tree and repair, which is 320,000 um^2.
Its SRAMs add 784.48 x 191.34 + 416.64 x 118.78 = 199,590 um^2. At 52%
utilization, macros included, the core is 999,000 um^2, which at 1.2:1 is
about 1,100 by 915 um. The final outline is derived from the placed area so
that the finished partition stands at 52%.

At the RTL freeze the routed partition's cells take 292,846 um^2 and its
SRAMs 199,591 um^2, 492,437 um^2 in all (sign-off run recorded in
``runs/signoff.csv``). At 52% that needs a core of 947,000 um^2. The core
margins (6.72 um at the sides, 7.56 um at top and bottom) and about 3% for
late repair bring the die to at most 1,000,000 um^2,
which is the partition's outline goal in its limits. Since release 1.3 the
core holds the spare cells too, and keeps 232 rows: the die's height of
892.08 um lines up the top's TopMetal2 lanes over both rows of partitions
(section Block outline), so the width takes the area. The built die of
release 1.5 is 1,091.04 x 892.08 um (973,295 um^2, 1.22:1), with the core at
52.7%. Release 1.4's was 0.48 um wider, for 0.8% more cell area.

The two SRAMs do not fit along one edge (784 + 417 um against 1,100 um less
the halos). In the master, ``u_part0``, the 512x64 lies along the outer north
edge in R0 with its pins facing south into the logic, and the 256x32 lies
along the south edge, flipped so its pins face north. The ports are on the
east edge, which faces the spine. The other three partitions are mirrored
copies, so every partition's ports face the spine and its 512x64 lies on the
block's outer edge.

A partition routes signals on Metal1 to Metal5 and carries its grid on Metal5
and TopMetal1, with Metal5 straps over its SRAMs, whose supply pins run on
Metal4. Its supply pins are on TopMetal1.

Block outline
~~~~~~~~~~~~~

Two partitions and the channel between them set the height: 2 x 915 um plus
a 270 um channel is 2,100 um. At 2:1 the block is 4,200 um wide, which leaves
a 2,000 um spine between the partition columns (1,956.48 um between the
built partitions of release 1.3). The die is then
8,820,000 um^2, within the block's outline goal of at most 8,900,000 um^2 in
its limits. The spine holds all top
logic near its centre, so that the broadcast and gather paths to the four
partitions are of equal length. No top signal crosses a partition: the
transmit bus runs in the channel, the weights leave from the spine's north
end and the samples enter at its south end. The transmit pins sit in the
channel's mouths at heights given in the outline table
(``flow/outlines.tcl``), the same for both outlines.

The top routes signals up to TopMetal1 and uses TopMetal2 for power only.
Each supply is one mesh in the top's own TopMetal1 and TopMetal2, never
joined only through a partition's metal. The TopMetal2 straps are
horizontal, 8 um wide, in groups of VDD_TRK, VSS and VDD every 78 um that
run in the partitions' lanes and end at the core. The south partitions'
outer lane, where a whole group would reach below the core, carries a pair
of VSS and VDD_TRK, so that both edges end in the same two rails as the
north edge's last group, VDD_TRK and VSS.

Each of VDD, VDD_TRK and VSS enters at four TopMetal2 taps, two on the north
edge and two on the south, where the chip brings its supplies; the east and
west edges abut the transmit path's neighbours. A tap is a stub of its rail
from the rail's outermost strap to the die's edge, and its pin spans the
margin between core and die. The other rails' straps across the stub's path,
and their vias, are opened 5 um either side of it, so that the chip reaches
the pin without crossing another rail's metal. Each rail enters where its
current is drawn and returned:

- VDD at the quarter points of the spine (x = 1,610.64 and 2,589.36 um),
  whose always-on logic draws it;
- VDD_TRK over the middle of each partition (x = 575.76 and 3,624.24 um);
- VSS, which returns both, at the partitions' inner edges, between the two
  (x = 1,121.28 and 3,078.72 um).

A tap's width is sized for a quarter of its rail's current at 1.25 times the
workload's power, at no more than 0.5 mA/um, a thirty-second of the kit's DC
limit of 16 mA/um for TopMetal2, and 10 um at least: VDD 10 um (4.4 mA),
VDD_TRK 12 um (5.2 mA), VSS 20 um (9.6 mA). The power grid script
(``flow/organdy_trk/pdn.tcl``) finds the straps, the partitions and the
edges by query and draws the taps after the grid.

Compact outline
~~~~~~~~~~~~~~~

The compact derivative, ``organdy_trk_compact``, puts the same top around
the same four partitions into the 64-element panel's slot, at most
2,900 um wide and 2,100 um tall. It has the base outline's netlist,
constraints, power intent, modes, pins by interface and edge, supply rules,
clock trunk and spare, decap and scan rules; only the spine is narrower. It
is signed off at the base grade alone: the 128 MHz grade is not offered for
it. With these partitions no 2:1 outline fits the slot (two partitions and
a channel need at least 2,005 um of height, so 3,800 um of width), so the
derivative is held to the slot, and the base outline keeps its aim of
2.0 +- 0.1 (design review DR-30).

.. code-block:: text

    north: wgt_* over the spine, x = 1,142.40 to 1,756.80 um
   +-------------+-------+-------------+
   | u_part0     |       | u_part1     |
   |  (NW, R0)   | spine |  (NE, MY)   |
   +-------------+ 647.04+-------------+  <- tx_out_*, est_*, apb_*,
   tx_in_* ->   W-E channel, transmit       trk_pwr_* on the east edge
   +-------------+  um   +-------------+
   | u_part2     |       | u_part3     |
   |  (SW, MX)   |       | (SE, R180)  |
   +-------------+-------+-------------+
    south: smp_*, clk, rst_n, scan pins, x = 1,347.84 to 1,551.36 um
    die 2,899.20 x 2,100 um; taps on the north and south edges

The height stays 2,100 um: two partitions of 892.08 um, the channel and the
margins, with the TopMetal2 lanes, the channel and the transmit pins at the
base outline's heights. The spine's width is derived as the partition's
outline was, from what it must hold:

- Cells. The top's placed cells take 460,774 um^2 in release 1.6
  (``runs/signoff.csv``). At the top's placement density of 65% over the
  core's 2,037.42 um of height, that is 348 um of spine, 368 um with the
  partitions' 10 um halos.
- Pins. The 321 weight pins leave the north edge over the spine, at the base
  outline's step of 1.92 um on Metal2 and Metal4 in turn: 614.4 um between
  the outer pins' centres, 614.6 um with their widths. The derivative keeps
  that step: the weights' registers stand at the spine's north end in one
  band, and a narrower step would draw their wires closer on the two
  layers that also carry the spine's own vertical traffic. This is the
  binding floor.
- Routing. The spine carries the vertical traffic between the north and
  south ends and the channel, and the channel's horizontal buses through
  its middle. The first measure's global route at the widest spine that the
  slot allows had no overflow (record ``compact``), so routing sets no
  floor above the pins'.
- The slot. 2,900 um less the two core margins of 30.24 um and two
  partitions of 1,095.84 um leaves 647.84 um. Both pin runs are centred on
  the spine and start on the 0.48 um tracks, so the spine's half width is
  whole tracks: a multiple of 0.96 um.

The spine is the widest that the slot allows, 647.04 um, 32 um over the
pins' floor, since the pins' floor leaves the spine's centre no room beyond
the halos and the first measure found the spine's centre the busiest place
of the route. The die is 2,899.20 x 2,100 um (6,088,320 um^2, 1.38:1), with
the partitions' inner edges at x = 1,126.08 and 1,773.12 um. The spine's
utilization, the cells whose centres lie in it (fill and decap aside) over
its width times the core's height, is 31.6% on the final layout (against
about 10% in the base outline). ``flow/outlines.tcl`` holds the die, the
spine and the other given figures of both outlines; the layout's scripts
find the rest by query and stop if the die and the partitions' abstract
give another spine.

Pins follow the base outline's rules: the transmit bus in the channel's
mouths from 1,009.68 um up on both edges, the estimate stream from
1,094.94 um and APB, ``pclk``, ``presetn`` and the load switch from
969.78 um on the east edge, the weights on the north edge and the samples,
``clk``, resets and scan pins on the south edge, each run centred on the
spine (``clk`` at x = 1,512.96 um). No top signal crosses a partition.

Each rail enters at four TopMetal2 taps by the base outline's rules: VDD at
the spine's quarter points (x = 1,287.84 and 1,611.36 um), VDD_TRK over
each partition's middle (x = 578.16 and 2,321.04 um) and VSS at the
partitions' inner edges (x = 1,126.08 and 1,773.12 um), 10, 12 and 20 um
wide, at most 0.41 mA/um at 1.25 times the workload's power.

The ``clk`` trunk is the base outline's, drawn by query on the derivative's
distances: its root at the pin on the south edge, the run up the spine at
the pin's x, branches across the spine to the four partitions' clock pins
on their inner edges, the large gates at the hub in the channel, taps for
the small gates at 977 and 1,786 um, and chains along both arms to the
mouths, 1,126 um as in the base outline. The channel's bus entry band, kept
free of logic where the buses turn, stops 60 um short of the run in a
spine this narrow. The block power goal is 32.0 mW: release 1.6's 33.80 mW
less the transmit bus repeaters' share of a run about 1,300 um shorter
(6.21 mW x 1,300 / 4,200, about 1.9 mW).

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a late change can be made
in metal alone. A group holds what a change of a few gates needs:

.. list-table::
   :header-rows: 1

   * - Cells
     - For
   * - 2 x ``sg13g2_sdfrbpq_1``
     - a register bit with reset, the kind the flow already uses; its scan
       multiplexer gives it an enable
   * - ``sg13g2_mux2_1``
     - a read-data bit or a register's enable
   * - 2 x ``sg13g2_nand2_1``, 2 x ``sg13g2_nor2_1``, ``sg13g2_and2_1``,
       ``sg13g2_or2_1``
     - address decodes and gated enables
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - compares and parity
   * - 2 x ``sg13g2_inv_1``
     - polarity
   * - ``sg13g2_buf_4``
     - a long net or a hold fix
   * - 2 x ``sg13g2_antennanp``, unconnected
     - antenna repair on the new wires
   * - ``sg13g2_tielo``, one for every eight inputs
     - every input held low

After the last global placement each tile of the core at a pitch of 170 um
(partition), 450 um (base outline) or 250 um (compact outline) that holds
at least ten logic cells gets one group. The top's pitch stands in the
outline table and is set by the outcome that the spare check holds each
outline to: at least 2.5% of the logic cells in spares, the base outline's
share, and no logic cell farther than 500 um from a group. At 450 um the
compact spine's logic would fill only 12 tiles, 1.1% of the logic (design
review DR-28); at 250 um it fills 40, 3.58%. The group stands at the logic cell nearest the tile's logic centroid,
and legalization then places it among that logic, within about 50 um. Tiles
without logic, such as the top's arms and the SRAMs, get none. At these
pitches 28 groups in the partition and 29 in the top give 392 and 406 spare
gates and flops, 2.2% and 2.5% of each level's logic cells without buffers.

A tile's group serves its own logic, so the farthest logic cell lies about
a pitch from a group: at most about 0.7 times the pitch inside a tile, more
at a tile whose logic is crowded on one side. In release 1.3 that is 247 um
in the partition (beside the south-west SRAM) and 477 um in the top (a clock
trunk buffer in the east arm). ``make check-spares`` measures it on each
level's final layout, against bounds of 300 and 500 um.

The gates, tie cells, diodes and tie nets are held from repair. The flops
are left free, since the tree builder cannot take a held sink. In the top
they hang on ``clk`` leaves from the start, so that a metal-only change that
uses one adds no sink to the tree, whose balance was drawn by hand. In the
partition their clock pins are tied instead: there they took the tree's
clock arrival at the slow corner from 0.99 to 1.04 ns, which the top's trunk would have to follow,
and a tied flop can still join a leaf with room under the fanout limit of
eight. Spare flops stay off the scan chains.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 2% (24 mV) at 1.25 times the power of the sustained
tracking run. Static drop scales with current, so that is 1.6% at the run's
own power, which sign-off simulates. The drops of the two levels add, so the
budget is split equally: 0.8% from the block's taps to the partition pins,
and 0.8% from the partition pins to its cells. Both limits files carry 0.8%.

Test
----

Scan shifts at 25 MHz at both grades. Chains never cross a domain or a
clock: four chains of equal length in each partition, two on ``clk`` in the
top and one on ``pclk``, nineteen in all. In ``test_mode`` the clock gates
are open, the reset synchronizers are bypassed, the clamps are open, the
partition reset follows the ``rst_n`` pin and ``trk_pwr_req`` is held high,
so that the sequencer's own scan flops cannot disturb a shift.

Verification
------------

The reference model in ``model/`` is the executable form of the interface
page. Its case generator writes the test cases in ``tests/cases/``. The
testbench in ``tb/`` plays them against the block, compares every weight
update with the model and measures the throughput and latency figures that
the locked goals read. The partitions are tested where they stand, by the
top's bench. At the 128 MHz grade the bench runs the same cases with the
same plusargs and the grade's ``clk`` period (``+period_ns=7.8125``).
