Organdy-TRK interface
=====================

This page specifies what you see at the pins of ``organdy_trk`` and of its
partition ``trk_part``, the registers behind the APB port, and the arithmetic
that makes the weights. It is written to verify from: every rule that a
testbench or the reference model needs is stated here once. Clock cycles are
cycles of ``clk`` unless ``pclk`` is named. The block has two speed grades,
which differ only in the ``clk`` period: 8.680 ns (115.2 MHz) at the base
grade and 7.8125 ns (128 MHz) at the 128 MHz grade. Every rule on this page
counts cycles and holds at both. An *edge* is a rising edge of
``clk``, and a signal is *sampled at* the edge that captures it.

Block ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - tracker clock, four times the element sample rate: 115.2 MHz
       (28.8 Msample/s an element) at the base grade, 128 MHz
       (32 Msample/s) at the 128 MHz grade
   * - ``rst_n``
     - in
     - 1
     - async
     - clk domain reset, active low, asynchronous assert
   * - ``pclk``
     - in
     - 1
     -
     - 50 MHz APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - pclk domain reset, active low, asynchronous assert
   * - ``smp_data``
     - in
     - 64
     - clk
     - one element sample per partition and beat (see Sample stream)
   * - ``smp_valid``
     - in
     - 1
     - clk
     - sample beat valid
   * - ``est_data``
     - in
     - 79
     - clk
     - header estimate (see Estimate stream)
   * - ``est_valid``
     - in
     - 1
     - clk
     - estimate valid
   * - ``est_ready``
     - out
     - 1
     - clk
     - estimate ready; a transfer takes place at an edge where both are high
   * - ``wgt_data``
     - out
     - 320
     - clk
     - sixteen conjugate weights, element e at bits ``[20e+19:20e]``
   * - ``wgt_update``
     - out
     - 1
     - clk
     - high for one cycle in the first cycle that a new ``wgt_data`` is driven
   * - ``tx_in_data``, ``tx_in_valid``
     - in
     - 192, 1
     - clk
     - transmit element bus from the west neighbour
   * - ``tx_out_data``, ``tx_out_valid``
     - out
     - 192, 1
     - clk
     - the same bus, two cycles later, to the east neighbour
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - pclk
     - read data, ready and error
   * - ``trk_pwr_req``
     - out
     - 1
     - none
     - request to the off-chip load switch of VDD_TRK, high for on
   * - ``trk_pwr_good``
     - in
     - 1
     - async
     - power-good of VDD_TRK from the load switch
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - 
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19 each
     - clk or pclk
     - scan chains (see Scan)

Clocks and resets
-----------------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain. ``pclk`` may be stopped while ``presetn``
is low; tracking does not depend on it. The table says what a reset of one
domain alone does.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` low, ``presetn`` high
     - Every clk domain register takes its reset value: the scheduler, the
       reference generator, the normalizer, the counters, the sequencer, the
       weights (each 128 + 0j), the weight hold (clear) and the transmit
       pass-through (all zero).
       ``est_ready`` is low while the clk domain is in reset, which ends
       two or three edges after ``rst_n`` rises. The sequencer restarts a power-up (see Power
       sequencing), so the partitions are reset too. The APB slave stays
       usable: an access to a clk domain register completes with
       ``apb_pslverr`` high and has no effect (see Access rules). pclk domain
       registers keep their values.
   * - ``presetn`` low, ``rst_n`` high
     - The APB slave and its pclk registers (``SCRATCH``) take their reset
       values, an access in progress is abandoned and ``apb_pready`` is held
       low until ``presetn`` is released. Tracking, weights, the weight hold
       and the power state are not disturbed. A clk domain access that was
       abandoned is either completed in the clk domain or not at all, never
       twice.
   * - partition reset
     - Driven only by the sequencer. Clears the partition's port registers,
       packer, read path, datapath, block index and fill counter. The two
       SRAMs keep their contents and are never read before they are written
       again.

No port accepts a transfer while the logic behind it is in reset:
``est_ready`` is low, sample beats are ignored, and ``apb_pready`` is low
while ``presetn`` is low. The first cycle after a reset ends is an ordinary
cycle: an estimate offered at the first edge at which ``est_ready`` is high
is taken, and an APB access that starts in the first ``pclk`` cycle after
``presetn`` rises completes normally. The APB requester is reset by
``presetn`` too, so that an access cut by ``presetn`` is not offered again.

Sample stream
-------------

``smp_data[16p+15:16p]`` carries one 8-bit I (low byte) and 8-bit Q (high
byte) sample, in two's complement, for partition p. ``smp_valid`` is high for
four consecutive beats per sample time, elements 0, 1, 2 and 3 of each
partition in that order, and a running stream keeps ``smp_valid`` high in
every cycle. Element e of the block is element ``e mod 4`` of partition
``e / 4``.

The stream *starts* at the first beat with ``smp_valid`` high after a cycle
with ``smp_valid`` low. That beat is element 0 and sample time 0. The block
samples ``smp_valid`` while ``rst_n`` is low too, so a stream that the DDC
bank holds low during the reset starts at its first beat afterwards, and a
stream that runs on through a reset does not start until its next restart. The top counts sample times in a 24-bit counter C that
wraps, and a sample time is *complete* once its fourth beat has been accepted.
A stream that stops in the middle of a sample time leaves that sample
incomplete, and it is never read. Any cycle with ``smp_valid`` low followed by
a high one is a restart: the counter returns to 0, the window being read is
abandoned and the windows still due for the current frame are cancelled. An
estimate that is held in the top and not yet started is dropped and counted
(``HDR_DROP_STREAM``).

Each partition stores sample time c at row ``c mod 512`` of its 512x64
buffer, element k at bits ``[16k+15:16k]``. A row is written in the cycle
after its fourth beat reaches the partition.

Estimate stream
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Field
     - ``est_data``
     - Meaning
   * - position
     - [23:0]
     - sample time of the header's first symbol, on the counter C
   * - frequency f
     - [43:24]
     - carrier offset in cycles per symbol, two's complement, 2^20 is one cycle
   * - phase
     - [59:44]
     - carrier phase at the header's first symbol, 2^16 is one cycle
   * - mu
     - [71:60]
     - timing fraction in samples, unsigned, 2^12 is one sample
   * - PLS code
     - [78:72]
     - MODCOD in [78:74], short frame in [73], pilots on in [72]

Frames follow the DVB-S2 physical layer framing (ETSI EN 302 307-1, clause
5.5). The slot count S follows from MODCOD and the frame size:

.. list-table::
   :header-rows: 1

   * - MODCOD
     - Constellation
     - S (normal)
     - S (short)
     - Pilot blocks (normal, short)
   * - 1 to 11
     - QPSK
     - 360
     - 90
     - 22, 5
   * - 12 to 17
     - 8PSK
     - 240
     - 60
     - 14, 3
   * - 18 to 23
     - 16APSK
     - 180
     - 45
     - 11, 2
   * - 24 to 28
     - 32APSK
     - 144
     - 36
     - 8, 2
   * - 0
     - dummy frame
     - 36
     - 36
     - 0, 0
   * - 29 to 31
     - reserved
     - unknown
     - unknown
     - 0, 0

With pilots on, a frame holds P = floor((S - 1) / 16) pilot blocks, none in a
dummy frame, and a frame is 90 + 90 S + 36 P symbols long. Pilot block k
(1 to P) begins at frame symbol d = 1476 k + 54. The DDC bank is locked to
exactly two samples per symbol, so symbol n of the frame lies at sample time
``position + mu / 4096 + 2 n``.

Windows
-------

Each frame gives one header window (d = 0, N = 90 symbols) and one pilot
window for each pilot block (d = 1476 k + 54, N = 36). With the interpolator's
tap count T (``TAPS``, 3 in this release) and L = floor((T - 1) / 2), a window
reads the rows of sample times ``start = position + 2d - L`` to ``end = position
+ 2(d + N - 1) + T - 1 - L``, that is 2(N - 1) + T consecutive rows.

The scheduler in the top is the only source of reads, and drives the same
reads to all four partitions. It takes one window at a time, in this order of
rules:

1. An accepted estimate opens a new frame and cancels the windows still due
   for the previous one. The header window is due from the second cycle after
   the one in which the estimate is taken, and each pilot window, in order of
   k, from the third cycle after the one in which the previous window's last
   row is read or that window is dropped.
2. A window's rows are complete when ``C - start`` modulo 2^24 lies between
   2(N - 1) + T and 2^23 - 1. The scheduler starts a window, or drops it by
   rule 3, in the first cycle in which the window is due, its rows are
   complete and the reference generator stands at its symbol d. A pilot
   window that is due while the code loads is dropped as soon as its rows
   are complete.
3. At its start a window is dropped and counted (``WIN_DROP``) when its
   oldest row is more than 500 sample times old (``C - start > 500``, modulo
   2^24), when one of its rows was written before the partitions' last
   power-up or before the stream's last start, or when a pilot window is due
   while the scrambling code is loading. Rule 3 is checked with C as it
   stands in the cycle in which the scheduler decides to start the window.
   A sample time counts as written after a power-up when the sequencer was
   in ``UP`` for all four of its beats, and such sample times are counted
   since the stream's last start. When a code load ends while a frame is
   open, the reference generator starts again from the frame's symbol 0
   with the new code and steps to the next window. A pilot window that is
   being read when a load starts is finished with the previous code.
4. While a window is read, the scheduler reads one row in every cycle but the
   one in which it drives a fourth beat to the partitions, so three rows in
   four cycles at full stream.

An estimate is held in a one-entry register. ``est_ready`` is high while that
register is empty and the clk domain is out of reset. The entry is taken in
the first cycle after its acceptance in which no window is being read and no
restart or ``abandon`` falls, so an estimate that arrives during a window
waits until that window's last row has been read. It is then dropped and
counted in ``HDR_DROP_STREAM`` if the stream has not started since the reset,
else dropped and counted in ``HDR_DROP_OFF`` if the partitions are not up,
else it opens a frame and is counted in ``HDR_ACCEPT``. A restart drops an
estimate still in the register and counts it in ``HDR_DROP_STREAM``. The
windows of a frame that a new estimate replaces are cancelled without a
count.

The demodulator reports a header within 60 symbols (120 sample times) of its
last symbol. Such a header window is at most 120 + 180 + T sample times old
when it is due, well inside the 500 of rule 3. A later report is read as long
as rule 3 holds, and dropped beyond it.

Without contention from another window, the first row of a header window is
sampled by every partition's buffer at most 8 edges after the edge at which
the estimate was accepted. Without contention, the first row of a pilot
window is sampled by every partition's buffer at most 8 edges after the later
of the edge that samples the fourth beat of its last row and the edge at
which the reference generator reaches its symbol d.

Timing slips
~~~~~~~~~~~~

Each estimate taken since the stream's last start is compared with the
previous header when the previous header's frame has a known length, whether
the new estimate opens a frame or is counted in ``HDR_DROP_OFF``. The
previous header is the last such estimate. The scheduler compares ``4096
position + mu`` of the new header with that of the previous one plus 8192
times the previous frame's length in symbols. A difference of more than 512
(1/8 sample) either way, taken modulo 2^36, increments ``SLIP``. The new
frame is read as usual.

Reference generator
-------------------

When a frame opens, the generator starts at the frame's symbol 0. It moves on
one symbol for each reference that a window uses. From the cycle after a
window's last row is read or the window is dropped, it steps toward the next
window's symbol d, one symbol a cycle.

For symbol n (0 to N - 1) of a window at offset d, the reference is a unit
phasor of angle index

  a(n) = ((16 phase + f (d + n) + 2^17 + 2^18 q(n)) mod 2^20) >> 10

with ``ref_I = round(511 cos(2 pi a / 1024))`` and ``ref_Q = round(511 sin(2
pi a / 1024))``, rounded half away from zero, each 10 bits in two's
complement. The quadrant q(n) is:

- in the header, ``q = 2 u(n) + (n mod 2)`` for the pi/2-BPSK symbol of bit
  u(n). Bits 0 to 25 are the start-of-frame field 0x18D2E82, most
  significant bit first. Bits 26 to 89 are the PLS code: the bits b1 to b7
  (``est_data[78]`` down to ``est_data[72]``) give the (32, 6) first-order
  Reed-Muller code word y1 to y32 of b1 to b6, sent as y1, y1 ^ b7, y2, y2 ^
  b7 and so on, and XOR-ed with the scrambling sequence
  0x719D83C953422DFA, most significant bit first.
- in a pilot block, ``q = R(i)`` at scrambling index i = d - 90 + n, where R
  is the physical layer scrambling sequence of the Gold code index held in
  ``PL_CODE`` (ETSI EN 302 307-1, clause 5.5.4): x and y are the m-sequences
  of x^18 + x^7 + 1 and x^18 + x^10 + x^7 + x^5 + 1 with x(0) = 1, x(1..17) =
  0 and y(0..17) = 1, z(i) = x((i + code) mod (2^18 - 1)) ^ y(i), and R(i) = 2
  z((i + 131072) mod (2^18 - 1)) + z(i).

The Reed-Muller generator rows, most significant bit first, are 0x55555555,
0x33333333, 0x0F0F0F0F, 0x00FF00FF, 0x0000FFFF and 0xFFFFFFFF for b1 to b6.

Partition ports
---------------

Every partition port is registered at the partition's edge, in both
directions. The top drives each partition input from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - tracker clock
   * - ``rst_n``
     - in
     - 1
     - partition reset from the sequencer, active low; released inside the
       partition through a two-flop synchronizer
   * - ``smp_valid``, ``smp_beat``, ``smp_data``, ``smp_row``
     - in
     - 1, 2, 16, 9
     - one beat of this partition's samples, its element number and the row
       ``C mod 512`` of its sample time
   * - ``rd_en``, ``rd_row``
     - in
     - 1, 9
     - read of one buffer row
   * - ``rd_first``, ``rd_last``
     - in
     - 1 each
     - with ``rd_en``: first and last row of a window
   * - ``win_mu``
     - in
     - 12
     - the window's mu, valid with ``rd_first``
   * - ``ref_valid``, ``ref_data``
     - in
     - 1, 20
     - reference symbol, Q in [19:10] and I in [9:0]
   * - ``acc_valid``
     - out
     - 1
     - high for one cycle when a block has been added to the running sums
   * - ``acc_data``
     - out
     - 176
     - running sums, element k's I in ``[44k+21:44k]`` and Q in
       ``[44k+43:44k+22]``, held until the next ``acc_valid``
   * - ``acc_energy``
     - out
     - 48
     - sum of the four ``I^2 + Q^2`` of ``acc_data``, held likewise
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the partition's four scan chains

The top keeps these rules, and the partition may rely on them:

- ``smp_valid`` beats come in groups of four with ``smp_beat`` 0 to 3. A
  group cut short by a restart is followed by a beat 0.
- ``rd_en`` is never high in a cycle in which ``smp_valid`` is high with
  ``smp_beat`` 3. Reads and writes therefore never meet at the buffer, which
  samples both two edges after the partition's pins carry them.
- The rows of a window are read in increasing order (modulo 512), without
  gaps in the sequence, ``rd_first`` with the first and ``rd_last`` with the
  last. A window that is abandoned ends without ``rd_last``, and the next
  window begins with ``rd_first``.
- ``ref_valid`` is high, with the reference of symbol n, in the same cycle
  as the ``rd_en`` of the window's row 2n + T - 1, the last row that symbol n
  needs.

``acc_valid`` rises at most 24 cycles after the edge at which the buffer
samples the read of a window's last row. A partition accepts a window's
``rd_first`` in the cycle after the previous window's ``rd_last``.

Partition arithmetic
--------------------

All products and sums are exact in two's complement unless a rounding is
stated. ``>>>`` is an arithmetic shift right, so it rounds toward minus
infinity.

Interpolator
  Symbol n of a window uses the window's rows 2n to 2n + T - 1, which are the
  samples x(j) at offsets j = -L to T - 1 - L from sample time ``position +
  2(d + n)``. The Lagrange basis polynomial of offset j, expanded in powers
  of mu, has coefficients c(j, k), k = 0 to T - 1. The Farrow matrix is
  ``C(k, j) = round(1024 c(j, k))``, rounded half away from zero. For each of
  I and Q, ``v(k) = sum over j of C(k, j) x(j)``, then ``h = v(T - 1)`` and,
  for k = T - 2 down to 0, ``h = ((h * mu) >>> 12) + v(k)``. The interpolated
  value is ``(h + 512) >>> 10``, saturated to 10 bits (-512 to 511).

Correlator
  With the interpolated sample (xI, xQ) and the reference (rI, rQ), the
  product with the conjugate reference is ``pI = xI rI + xQ rQ`` and ``pQ =
  xQ rI - xI rQ``. Each element's products are summed over the window's N
  symbols to (AI, AQ).

Block sum
  ``B = (A + 128) >>> 8``, saturated to 16 bits, for I and Q.

Smoother
  Entry ``{block index mod 64, k}`` of the 256x32 history holds element k's
  block sum of that block, I in [15:0] and Q in [31:16]. For each block the
  partition reads the entry that is about to be overwritten, writes the new
  one, and updates the 22-bit running sum ``S = S + B - B_old``, where B_old
  is zero until 64 blocks have been written since the partition's reset. The
  block index and the fill counter then advance. S is computed modulo 2^22,
  and the result is exact because the sum of 64 block sums always fits 22
  bits. ``acc_data`` and ``acc_energy`` stay constant from one ``acc_valid``
  to the next.

Energy
  ``acc_energy = sum over k of (S_I(k)^2 + S_Q(k)^2)``, exact in 48 bits.

Normalizer and weights
----------------------

The top takes the four partitions' results in the cycle in which all four
``acc_valid`` are high. Let E be the sum of the four energies (50 bits) and
S(e) the running sum of element e = 4p + k. If E is 0 the weights are kept
and ``ZERO_ENERGY`` is incremented. Otherwise, with integer operations only:

1. p = the index of E's most significant one, and s = floor(p / 2).
2. ``m = E << (30 - 2s)`` if 2s is at most 30, else ``m = E >> (2s - 30)``,
   so that 2^30 <= m < 2^32.
3. ``i = m >> 26`` (16 to 63) and ``y0 = round(65536 / sqrt((i + 0.5) /
   16))``, rounded half away from zero, from a table of 48 entries.
4. ``a = (y0 y0) >> 16``, ``b = (m a) >> 30``, ``y1 = (y0 (196608 - b)) >> 17``.
5. ``g = 511 y1``.
6. ``wI(e) = (SI(e) g + 2^(15 + s)) >>> (16 + s)`` and ``wQ(e) = (-SQ(e) g +
   2^(15 + s)) >>> (16 + s)``, each saturated to 10 bits.

This is ``w = round(511 conj(S) / ||S||)`` to within one unit. The sixteen
weights are written together, and ``wgt_update`` is high in the first cycle
in which ``wgt_data`` carries them. ``wgt_data`` changes at no other time
except a reset. Without contention, ``wgt_update`` is seen high by the
beamformer at most 48 edges after the edge at which the buffers sample the
read of a window's last row.

A result is captured in the cycle in which all four ``acc_valid`` are high.
Its weights are committed 20 cycles later, and ``wgt_update`` is high 21
cycles after the capture. A result is discarded, and counted in
``RESULT_CANCEL``, when the four ``acc_valid`` differ (once for each such
cycle), when the normalizer sees a loss of power-good or a closed clamp in
any cycle from the result's capture to its commit, both included, or when
another ``acc_valid`` arrives while it is in flight. The normalizer reads the
running sums from the partitions' held outputs while a result is in flight,
which the partitions hold until their next ``acc_valid``, at least 70
cycles later. Its last read of them is registered two edges before the
commit. It sees a loss of power-good through a two-flop synchronizer, so a
loss up to that edge, 18 cycles after the capture, discards the result. A
later loss reaches the normalizer after the commit, and the result, read
wholly while the clamps were open, is committed. An APB weight load
(``WLOAD``) that is due in the same cycle as a normalizer commit wins, and the
normalizer's result is discarded and counted likewise.

After ``rst_n`` every weight is 128 + 0j, a broadside beam, which lets the
demodulator find headers before the first update. ``WLOAD`` copies the
sixteen ``WINIT`` registers into the weights with a ``wgt_update`` strobe,
which lets the host point the beam after a reset or a long power-down.

Weight hold
~~~~~~~~~~~

While a terminal hands over between satellites, you can keep the present
weights and let the tracker go on correlating by setting bit 0 of ``WHOLD``.
The partitions keep their running sums, so the first result after you clear
the hold already rests on the last 64 blocks. A power-down (``PWR_CMD`` = 1)
stops the updates too, but it resets the partitions, and their weights are
good again only after 64 new blocks.

While the hold is set, a result that would commit is held instead. It
changes neither ``wgt_data`` nor ``WGT``, raises no ``wgt_update``, is
counted in neither ``WGT_UPDATE`` nor ``RESULT_CANCEL``, and is dropped,
never applied later. The first result that commits after you clear the hold
is applied. A result that is discarded for one of the reasons above is
counted once in ``RESULT_CANCEL``, held or not, and a zero-energy result is
counted in ``ZERO_ENERGY`` as usual. ``WLOAD`` loads the weights from
``WINIT`` with a ``wgt_update`` strobe whatever the hold. ``rst_n`` clears
the hold. ``presetn``, the power commands, every power state and a loss of
power-good leave it unchanged.

A write to ``WHOLD`` takes effect at one edge W, before its APB access
completes. It is the edge at which a ``WLOAD`` write would take effect whose
setup phase was sampled at the same ``pclk`` edge. A result's *commit edge*
C is the edge that ends its commit cycle, at which ``wgt_data`` takes the
weights. The normalizer decides with the hold as it stands in the commit
cycle, so a write is seen by the results whose commit edge comes after W:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Commit edge
     - Hold used
     - Write of 1 (set)
     - Write of 0 (clear)
   * - C = W - 1
     - before the write
     - applied
     - held
   * - C = W
     - before the write
     - applied
     - held
   * - C = W + 1
     - as written
     - held
     - applied

The sixteen weights and the strobe follow from one decision and are written
at one edge, so a result is applied whole or not at all.

A ``WLOAD`` write that takes effect at edge E raises the load in the next
cycle, the weights change at edge E + 1 and ``wgt_update`` is high in the
cycle after that. A ``WHOLD`` write cannot meet a ``WLOAD`` in one cycle,
because the APB slave carries one clk domain access at a time and each
reaches the registers in a single cycle. The next access reaches them only
after the previous one has completed on ``pclk`` and a new request has
crossed into ``clk``, many cycles later. The load does not depend on the
hold in any case.

Power sequencing
----------------

The partitions form the VDD_TRK domain. Every partition output passes an AND
clamp in the top, so it reads 0 while the clamp is closed. The clamp is open
when ``test_mode`` is high, or when the isolation register is clear and the
``trk_pwr_good`` pin is high. The pin acts through gates only, so an
unplanned loss of power-good closes the clamps before the collapsing
partition's outputs reach a top register. Opening always waits for the
isolation register, which only the sequencer clears.

The sequencer runs on ``clk``. Its states are read in ``PWR_STATUS``:

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 10 10 48

   * - Code
     - State
     - Request
     - Isolate
     - Reset
     - Leaves when
   * - 0
     - ``UP``
     - 1
     - 0
     - 0
     - a power-down command, or a power-good loss
   * - 1
     - ``DOWN_WAIT``
     - 0
     - 1
     - 1
     - synchronized power-good is low, or the timeout
   * - 2
     - ``OFF``
     - 0
     - 1
     - 1
     - a power-up command
   * - 3
     - ``UP_WAIT``
     - 1
     - 1
     - 1
     - power-good is high and no loss is latched, or the timeout
   * - 4
     - ``UP_RESET``
     - 1
     - 1
     - 1
     - after 16 cycles
   * - 5
     - ``UP_OPEN``
     - 1
     - 1
     - 0
     - after 4 cycles, to let the partitions' reset synchronizers release

A power-down command in ``UP`` abandons the window in flight, cancels the
frame's remaining windows, closes the clamps, asserts the partition reset and
drops ``trk_pwr_req``, all in the same cycle. Only when the synchronized
power-good is low does the sequencer reach ``OFF``. A power-up command that
arrives earlier is held and carried out after one cycle in ``OFF``. A later
command replaces a held one, so the opposite command cancels it, and a
command that asks for the state already held or reached is ignored. A
power-down command that arrives during a power-up is held and carried out
after one cycle in ``UP``. When a
power-down command and a loss of power-good meet in ``UP``, the command
wins: the sequencer goes to ``DOWN_WAIT`` and also sets ``LOSS``.

A loss of power-good is latched asynchronously, so a dip of any length is
seen, and the latch is read through a synchronizer. A loss in ``UP``,
``UP_RESET`` or ``UP_OPEN`` sets ``LOSS`` in ``PWR_ERR``, abandons and cancels
windows as above, and returns to ``UP_WAIT``, so the partitions are reset
again before their clamps open. ``UP_WAIT`` clears the latch while power-good
is high.

Each wait times out after ``PWR_TIMEOUT`` x 16 cycles, at the end of its
last cycle, and a timeout of 0 ends the wait after one cycle. At the reset
value that is 65,536 cycles, 569 us at 115.2 MHz and 512 us at 128 MHz. A
condition met in the same cycle as the timeout wins, with no error. A
timeout in ``DOWN_WAIT`` sets ``DOWN_TIMEOUT`` and goes to ``OFF``. A
timeout in ``UP_WAIT`` sets ``UP_TIMEOUT``, drops ``trk_pwr_req``, discards
a held command and goes to ``OFF``. ``PWR_CMD`` acts only on the exact
values 1 and 2.

A rise of power-good acts in ``UP_WAIT`` five edges after the synchronizer
first samples it: two synchronizer stages, the clear of the latch and two
stages of the latch's synchronizer. A fall acts in ``DOWN_WAIT`` after the
two synchronizer stages. A power-up is therefore sure to end without
``UP_TIMEOUT`` when power-good is sampled high within ``PWR_TIMEOUT`` x 16 -
5 cycles of the edge that raises ``trk_pwr_req`` (65,531 cycles at the reset
value), and a power-down without ``DOWN_TIMEOUT`` when it is sampled low
within ``PWR_TIMEOUT`` x 16 - 2 cycles of the edge that lowers it.

After ``rst_n`` the sequencer starts in ``UP_WAIT`` with ``trk_pwr_req``
high, so ``rst_n`` alone never switches the rail off and the partitions come
up by themselves. The latch is set by ``rst_n``. While ``test_mode`` is high,
the clamps are open, the partition reset follows the ``rst_n`` pin and
``trk_pwr_req`` is high, whatever the sequencer's registers hold.

Weights and ``WHOLD`` are kept through every power state. The scheduler
counts a window as valid only when all its rows were completed after the
partitions left ``UP_OPEN`` (see Windows).

APB registers
-------------

The slave is APB with wait states. Registers below 0x100 are in the pclk
domain and complete in the access phase's first cycle. The others are in the
clk domain. An access to them is carried across by a request and acknowledge
handshake, and completes within 12 ``pclk`` cycles of its access phase, the
completing cycle included.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x4F54524B
     - identification
   * - 0x004
     - ``SCRATCH``
     - RW
     - 0
     - pclk register, cleared by ``presetn`` only
   * - 0x100
     - ``PWR_CMD``
     - WO
     -
     - 1: power down; 2: power up; other values are ignored; reads 0
   * - 0x104
     - ``PWR_STATUS``
     - RO
     - 0x0B
     - [2:0] state, [3] ``trk_pwr_req``, [4] synchronized power-good, [5]
       clamps open, [6] command held
   * - 0x108
     - ``PWR_ERR``
     - W1C
     - 0
     - [0] ``DOWN_TIMEOUT``, [1] ``UP_TIMEOUT``, [2] ``LOSS``
   * - 0x10C
     - ``PWR_TIMEOUT``
     - RW
     - 4096
     - [15:0] wait limit in units of 16 cycles
   * - 0x110
     - ``PL_CODE``
     - RW
     - 0
     - [17:0] Gold code index, taken modulo 2^18 - 1 and read back as
       written (0x3FFFF reads 0x3FFFF and loads code 0); a write starts
       loading the code
   * - 0x114
     - ``TRK_STATUS``
     - RO
     - 0
     - [0] code loading, [1] stream started since ``rst_n``, [2] a window
       of the open frame still to start or being read, [3] window being read
   * - 0x118
     - ``WLOAD``
     - WO
     -
     - 1: load the weights from ``WINIT``; other values are ignored; reads 0
   * - 0x11C
     - ``WHOLD``
     - RW
     - 0
     - [0] hold the weights (see Weight hold)
   * - 0x140 + 4e
     - ``WINIT`` e
     - RW
     - 128
     - initial weight of element e, I in [9:0], Q in [19:10]
   * - 0x180 + 4e
     - ``WGT`` e
     - RO
     - 128
     - present weight of element e, as ``WINIT``
   * - 0x200
     - ``HDR_ACCEPT``
     - RO
     - 0
     - estimates that opened a frame
   * - 0x204
     - ``HDR_DROP_STREAM``
     - RO
     - 0
     - estimates dropped before the stream started or at a restart
   * - 0x208
     - ``HDR_DROP_OFF``
     - RO
     - 0
     - estimates dropped while the partitions were not up
   * - 0x20C
     - ``WIN_DROP``
     - RO
     - 0
     - windows dropped by rule 3
   * - 0x210
     - ``WIN_DONE``
     - RO
     - 0
     - windows read to their last row
   * - 0x214
     - ``SLIP``
     - RO
     - 0
     - timing slips
   * - 0x218
     - ``ZERO_ENERGY``
     - RO
     - 0
     - results with zero energy
   * - 0x21C
     - ``WGT_UPDATE``
     - RO
     - 0
     - weight updates by the normalizer
   * - 0x220
     - ``RESULT_CANCEL``
     - RO
     - 0
     - results discarded

Counters are 16 bits, saturate and are cleared by ``rst_n``. Loading
``PL_CODE`` steps the x sequence from index 0 to the code index as written,
one step a cycle, so a load lasts one cycle more than that index, up to
262,144 cycles (2.3 ms at 115.2 MHz, 2.0 ms at 128 MHz).

Access rules
~~~~~~~~~~~~

- An address that is not in the table completes in its first access cycle
  with ``apb_pslverr`` high. A write to a read-only register is ignored and
  completes without error. Bits above a register's fields read 0 and ignore
  writes.
- While the clk domain is in reset, and for an access whose setup phase is
  sampled by one of the first four ``pclk`` edges after ``rst_n`` rises (also
  the fifth when ``rst_n`` rises close to an edge), an access to a clk domain
  register completes in its first access cycle with ``apb_pslverr`` high.
  Writes are then ignored and reads return 0. The pclk copy of the clk reset
  lags ``rst_n`` by two ``pclk`` edges, so an access that starts in the first
  two ``pclk`` cycles after ``rst_n`` falls completes with ``apb_pslverr``
  within three cycles instead. An access whose setup phase is sampled by one
  of the first four ``pclk`` edges after ``presetn`` rises, and that these
  rules answer with ``apb_pslverr``, may take up to five access cycles to do
  so (five edges and six cycles when ``presetn`` rises close to an edge), or
  complete normally if ``rst_n`` rose before the first of those edges. A clk
  domain access that completes with ``apb_pslverr`` has no effect that
  outlasts the reset.
- When ``rst_n`` is asserted while a clk domain access waits, the access
  either completes normally (it took effect before the reset, which then
  cleared it) or completes with ``apb_pslverr`` high. ``apb_pready`` and
  ``apb_pslverr`` are driven from ``pclk`` registers fed only through
  synchronizers, so they never change between ``pclk`` edges.
- Writes to one register from APB and from the hardware in the same cycle:
  a W1C write to ``PWR_ERR`` and a new error in the same cycle leave the bit
  set, and a counter read returns its value before that cycle's increment.
- A power command that arrives during a window takes effect in the next
  cycle, and the window is abandoned.

Transmit pass-through
---------------------

``tx_out_data`` and ``tx_out_valid`` are ``tx_in_data`` and ``tx_in_valid``
delayed by exactly two cycles, through two always-on flop stages with no other
logic. Both stages are cleared by ``rst_n``. The bus is unaffected by the
partitions' power state.

Scan
----

In test mode every clock gate is open and every reset synchronizer is
bypassed. ``scan_in[0]`` and ``scan_in[1]`` feed the top's two clk chains,
``scan_in[2]`` its pclk chain, and ``scan_in[3 + 4p + c]`` chain c of
partition p. ``scan_out`` matches. A partition's scan outputs pass its clamps,
which ``test_mode`` holds open. The chains are stitched after placement, and
until then the RTL ties the scan outputs low.

Integration requirements
------------------------

- The DDC bank is locked to exactly two samples per symbol. A drift of the
  sample clock against the symbol clock moves the pilot windows away from the
  symbol instants, and shows only as ``SLIP``.
- The tracker's ``rst_n`` is shared with the DDC bank and the demodulator, or
  each reset of the tracker comes with a restart of the sample stream and of
  the demodulator's sample count. After ``rst_n`` rises, the DDC bank starts
  its stream no earlier than the fourth edge of ``clk``, when the tracker has
  left reset. The demodulator restarts its count with
  every restart of the stream, and reports no header from before it.
- The load switch lowers power-good while VDD_TRK is still within its
  operating range, and keeps it low until the rail has settled again.
- The beamformer takes ``wgt_data`` at ``wgt_update``, and after its own
  reset uses the reset value 128 + 0j.
