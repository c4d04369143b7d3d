Weight hold ECO, release 1.4
============================

Release 1.4 adds the ``WHOLD`` register (interface page, Weight hold) to the
top as a metal-only ECO on release 1.3's routed and filled top. The RTL,
model and test changes are ``eco/whold.patch``; ``make eco-top`` applies it
to a copy of the project, synthesizes the changed RTL and wires the change
onto spare cells. The partition is not touched.

The figures come from the clean build of commit ``216a22f`` (``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``), which built release 1.3's layouts and
then the ECO.

Finding the patch
-----------------

``eco/derive_patch.py`` simulates both netlists over 32,768 random patterns
from the same register and port values and compares every endpoint:
register inputs, clock gate enables, partition pins and output ports, the
scan ports aside. Of 8,514 endpoints 48 differ and one register is new. 43
of them are the APB slave's request registers and response flags, which the
pclk side's clk domain range reaches; the other five are the weight clock
gate's enable, ``wgt_update``, ``weight_update_event``, bit 0 of the read
data and ``reg_error``.

In a first trial, copying the hold's changed cones from the synthesis took 78
of its gates, since synthesis rebuilt the whole read multiplexer of bit 0. Instead,
for each changed endpoint every net up to ten cells behind it is tried as a
point to rectify: the values it must take so that every endpoint in its
fan-out comes out right, and a function of at most three divisors (four at
an endpoint's own pin) that gives them, from the net itself, nets just
behind it, the new register and small nodes of the synthesis. Each choice is
then proved by an SMT solver over the cones of all the endpoints it reaches,
and so is every net of the synthesis reused from the routed netlist:

.. code-block:: text

   patch: rectification of net _01751_ for 43 endpoints proved over 48 endpoints
   patch: rectification of net _13282_ for 1 endpoints refuted over 2 endpoints
   patch: rectification of net _01261_ for 2 endpoints proved over 2 endpoints
   patch: rectification of pin net4270 for 1 endpoints proved over 1 endpoints
   patch: rectification of net _01494_ for 1 endpoints proved over 1 endpoints
   patch: rectification of net _01943_ for 1 endpoints proved over 1 endpoints

The 43 APB endpoints need no gate: ``_01751_``, the NAND of address bits 2
to 4 that kept 0x11C out of the range, is replaced by the buffered
``apb_paddr[4]``. The commit, gated by the hold, feeds the weight gate and
``wgt_update`` through ``_01261_``, and ``weight_update_event`` at its own
pin. The random patterns alone proposed ``_13282_`` for ``reg_error``, which
the solver refuted: it also changed ``weight_load`` when the write data is
1, a case that random patterns never hit.

The patch, 13 assignments over 16 nets of the routed top, was mapped onto
the spare kinds in synthesis: 15 gates and the new register.

Wiring
------

``eco/metal_eco.tcl`` reads the released database, moves each rectified
net's driver onto a net of its own, wires every patch gate to the nearest
free spare of its kind (aimed at the pins it meets) and the register to a
spare flop, which already hangs on a ``clk`` leaf. It checks that no cell was
added, removed, moved or resized, then routes the touched nets again with
every other wire in place.

The patch's 15 gates (five AND, four NAND, two inverters, a NOR, an OR, an
XOR and a multiplexer) and its register went to these spares; the distance
is from the centroid of the pins each one meets, along x plus y:

.. list-table::
   :header-rows: 1

   * - Spare
     - Takes
     - Distance (um)
   * - ``spare_18_sdfrbpq_1_2``
     - ``u_core.u_regs.weight_hold``, on the ``clk`` leaf net
       ``clk_region_spine_37``
     - 121.4
   * - ``spare_18_inv_1_2``, ``spare_18_inv_1_1``
     - inverters
     - 22.4, 155.9
   * - ``spare_14_and2_1_1``, ``spare_15_and2_1_1``, ``spare_19_and2_1_1``,
       ``spare_20_and2_1_1``, ``spare_10_and2_1_1``
     - AND gates
     - 13.8, 268.9, 519.0, 128.9, 429.7
   * - ``spare_14_nand2_1_2``, ``spare_15_nand2_1_1``,
       ``spare_15_nand2_1_2``, ``spare_20_nand2_1_1``
     - NAND gates
     - 158.8, 187.5, 190.7, 235.1
   * - ``spare_14_nor2_1_2``, ``spare_20_or2_1_1``, ``spare_14_xor2_1_1``
     - NOR, OR, XOR
     - 233.0, 250.3, 240.0
   * - ``spare_19_mux2_1_1``
     - multiplexer
     - 80.7

Groups 14, 15, 18, 19 and 20 stand in the spine north of the channel, where
the registers and the normalizer are; group 10 stands at the spine's north
end. Five AND gates took spares of four groups, since a group holds one; the
farthest, 519 um, is the cost of that mix.

``eco/eco_report.py`` compares the two DEFs:

.. code-block:: text

   ECO report: 277839 cells, 0 added, 0 removed, 0 moved or resized
   ECO report: 44 nets with new pins or new, 2 more routed again, 0 gone
   ECO report: layers of the touched nets: Metal1 46, Metal2 46, Metal3 46, Metal4 29, Metal5 22, TopMetal1 6, TopVia1 6, Via1 46, Via2 46, Via3 29, Via4 22
   ECO report: 16 spares in use

Of the 46 nets, 44 have new pins or are new: the patch's nets, the
rectified nets and their freed sources, the net that took ``_01751_``'s
loads, and the tie nets whose inputs left them. The router moved two more.
No cell, filler or fill on the base layers changed; the GDS's metal fill was
drawn again around the new wires.

No antenna violation was found on the new wires. The repair path, a spare
diode of the nearest group on a violating net and a new route, was run once
on a copy of the stage with one touched net forced to count as violating:
the diode was placed 124 um from the net's pins, the net routed again and
the check came out clean.

Sign-off and own checks
-----------------------

``make signoff`` ran the ECO's own sign-off configuration,
``signoff/organdy_trk_eco.toml``, from the patched copy: the top's limits,
the patched RTL's synthesis as the reference of equivalence, and a
``[frozen]`` table against release 1.3's top database.

.. code-block:: text

   SIGNOFF PASS trk_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS organdy_trk_eco: 31 passed; not applicable: lock, rebuilt, record
   frozen: base_layers 0 changes, placement 0 changes, clock_tree 0 changes, pins 0 changes,
     pin_order 0 changes, outline 0 changes; cells added 0, removed 0, resized 0, moved 0; nets rerouted 46
   equiv: 3786 of 3786 registers' next states proved equal to the synthesised netlist
   faults: hold_ignored caught by bench test=wload,strong,whold (26 errors);
     hold_late caught by bench test=capture_loss,test_mode_reset,whold_edge,whold_resets (17 errors)

``signoff run --release`` of the configuration on the same build, from the
patched copy, gave SIGNOFF PASS ``organdy_trk_eco`` with 32 checks, frozen,
faults, levels and record included.

The first line of the block above is the partition's run under the patched bench, which the
changed top's levels check reads, since the partition is tested where it
stands. As in every run from a clean clone, the lock check found no locked
folder beside the project to compare with (not applicable). The record check
had no row for the new configuration and wrote one, now in
``runs/signoff.csv``.

The project's own checks on the changed netlist (``make eco-checks``):

.. code-block:: text

   clamp check: 916 partition output bits, 916 clamped, 916 clamp cells, enable from u_pwrseq.u_open_test_gate
   [edge 168316] hold cycle: WHOLD in OFF = 1, as expected
   [edge 168595] hold cycle: WHOLD after the power-up = 1, as expected
   [edge 174376] hold cycle: first result held: wgt_data and WGT 0 to 15 as expected
   [edge 174413] hold cycle: WHOLD after the clear = 0, as expected
   [edge 175431] wgt_update 13 matches the second result of hold cycle, the first after power-up 8
   [edge 176724] hold cycle: second result applied: wgt_data and WGT 0 to 15 as expected
   power-cycle simulation PASS
   scan chains PASS: 19 chains, 10641 registers
   flat timing func: slow  setup worst slack    0.800 ns
   flat timing func: fast  hold  worst slack    0.053 ns
   ECO own checks PASS

The power-cycle simulation's hold phase is new in the patch: after a reset it
sets ``WHOLD``, powers the partitions down and up by ``PWR_CMD``, replays the
first two results of a traffic case with the hold set, clears it between
them, and checks that the first result is held and the second applied with
the model's weights. Run on release 1.3's netlist, where ``WHOLD`` does not
exist, it failed with 27 faults, as it should. The reset and scan shift
simulations and the clamp check pass as before; the spare flop that holds
``WHOLD`` stays off the chains. Flat timing is unchanged at the slow corner
and at hold; fast setup moved from +2.869 to +2.862 ns.


Slack beside release 1.3
------------------------

Sign-off's worst slack by mode and corner, release 1.3's top against the top
after the ECO (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 1.3
     - Setup, 1.4
     - Hold, 1.3
     - Hold, 1.4
   * - func, slow
     - +1.073
     - +1.072
     - +0.337
     - +0.338
   * - func, typical
     - +2.403
     - +2.331
     - +0.195
     - +0.196
   * - func, fast
     - +2.890
     - +2.863
     - +0.097
     - +0.097
   * - trk_off
     - as func
     - as func
     - as func
     - as func
   * - shift, slow / typical / fast
     - +5.860 / +6.742 / +7.228
     - the same
     - +0.228 / +0.122 / +0.063
     - the same

The worst path through the new logic, ``u_apb.u_clk_side.addr_q[10]`` into
``u_core.u_regs.read_q[0]``, keeps +1.151 ns at the slow corner. The port
budgets count from the register nearest the clock's mean arrival, and the
spare flop that became ``WHOLD`` now counts among the registers (3,786
against 3,785), so the reference register and the ports' typical and fast
slack moved by a few tens of picoseconds; the typical corner's worst is the
``est_ready`` output. Power at the workload rose from 38.364 to 38.365 mW, and
the static drop is unchanged (VDD 4.66 mV, VSS 4.19 mV, VDD_TRK 0.57 mV).

Run time
--------

On this machine at eight threads, from release 1.3's routed top:

.. list-table::
   :header-rows: 1

   * - Step
     - ECO
     - Full layout of the top
   * - synthesis of the changed RTL
     - 3 s
     - 3 s
   * - patch: compare, rectify, prove
     - 22 s
     -
   * - mapping onto spare kinds
     - under 1 s
     -
   * - placement, trees, routing and repair
     - 3 s (wiring and routing of 46 nets)
     - about 40 s
   * - stream and fill
     - about 6 min
     - about 6 min
   * - whole sign-off run
     - about 25 min, and 30 min for the partition's run under the patched
       bench
     - about 30 min

The layout steps are short at this size either way; what the ECO keeps is
the masks below the metal layers, and a change that a new placement and
clock tree would not reproduce.

Not tested
----------

The bench discards a held result on a power-good loss and on a ``WLOAD``,
and counts each once in ``RESULT_CANCEL``, but it cannot make the four
partitions' ``acc_valid`` differ from its pins, so a mismatch discard under
the hold is covered by the model and the RTL's structure alone. Of the two
bench faults, the hold seen one cycle late is caught only by
``test=whold_edge``, whose writes are aimed at commits; the traffic case
``whold`` writes hundreds of samples away from any commit.

