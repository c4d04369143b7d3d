128 MHz grade
=============

The 128 MHz grade runs ``clk`` at 7.8125 ns, 0.8675 ns less than the base
grade's 8.680 ns, on one layout of both levels that is signed off at both
grades. The grade's constraints come from the same SDC files as the base
grade's, with the figures of ``constraints/grades.tcl`` (plan, section
Ports and budgets). This record gives the first measure of release 1.5's
layout at the grade, the changes that followed and their figures, and the
time each stage took.

First measure
-------------

Release 1.5's build (commit ``cb7fb31``) was judged against the grade's
constraints before any change: ``signoff run --only timing`` of
``trk_part_g128`` and ``organdy_trk_g128``, each with its own ``--out``,
and the flat timing check at ``GRADE=g128`` (slow, typical and fast
corners). The base grade's configurations were run on the same build with
the new grade table, and read exactly release 1.5's figures (setup +1.155
and +0.873 ns, hold +0.068 and +0.114 ns, bounds 2.88 and 20.34 ns), so the
table reproduces the base grade's constraints.

.. list-table:: Worst slack in ns, ``func`` setup and hold, release 1.5's layout
   :header-rows: 1

   * - Run
     - slow
     - typical
     - fast
   * - partition, base grade
     - +1.155 / +0.194
     - +2.147 / +0.120
     - +2.403 / +0.068
   * - partition, 128 MHz
     - +0.287 / +0.194
     - +1.829 / +0.120
     - +2.086 / +0.068
   * - top, base grade
     - +0.873 / +0.359
     - +2.164 / +0.208
     - +2.740 / +0.114
   * - top, 128 MHz
     - +0.229 / +0.359
     - +1.747 / +0.208
     - +2.322 / +0.114
   * - flat, base grade
     - +0.775 / +0.169
     - +2.115 / +0.108
     - +2.710 / +0.055
   * - flat, 128 MHz
     - **-0.093** / +0.169
     - +1.697 / +0.108
     - +2.292 / +0.055

Sign-off passed both levels at the grade, and flat timing failed setup by
0.093 ns at the slow corner. The worst path of each class in flat timing
at 128 MHz, slow corner (cell and wire delay of the data path, clock
arrival at the launch and capture registers):

.. list-table::
   :header-rows: 1

   * - Class
     - Slack
     - Path
     - Stages
     - Cell / wire
     - Launch / capture clock
   * - inside a partition
     - +0.082
     - ``u_part2/g_lane[3].u_lane.interpolated[6]`` to
       ``u_part2/u_correlator.sum_in_phase[107]``
     - 38
     - 6.907 / 0.041
     - 1.822 / 1.583
   * - inside the top
     - -0.093
     - ``u_core.u_normalizer.multiplier[2]`` to
       ``u_core.u_normalizer.u_lane_quadrature.product_q[37]``
     - 35
     - 7.061 / 0.035
     - 1.828 / 1.646
   * - top to partition
     - +4.041
     - ``u_core.g_part[1].u_repeater.smp_data[8]`` to
       ``u_part1/smp_data_q[8]``
     - 6
     - 2.834 / 0.067
     - 1.901 / 1.621
   * - partition through the clamps to the top
     - +4.388
     - ``u_part1/acc_data[14]`` through ``g_clamp[1].u_clamp`` to
       ``u_core.u_gather.data_q[190]``
     - 6
     - 2.533 / 0.059
     - 1.798 / 1.721
   * - input port
     - +1.129
     - ``scan_in[8]`` to ``u_part1/acc_energy[17]`` (3.91 ns outside)
     - 5
     - 1.828 / 0.032
     - port / 1.546
   * - output port
     - +0.370
     - ``u_txpass.tx_out_data[131]`` to ``tx_out_data[131]`` (3.88 ns
       outside)
     - 5
     - 2.965 / 0.197
     - 1.943 / port
   * - scan enable (``shift``)
     - +14.104
     - ``scan_en`` to ``u_apb.prdata_q[16]``
     - 6
     - 3.706 / 0.341
     - port / 0.866

Every ``clk`` slack inside the block moves by the period difference, and
the port paths by about half of it, since their budgets shrink with the
period. The top's worst path is the normalizer's multiplier (35 stages of
logic, 0.035 ns of wire), launched 0.18 ns after its capture register's
clock, and the same path reads +0.229 ns in sign-off: flat timing reads
the kit's own Liberty, whose pin capacitances are ranges, and sign-off the
flow platform's copy, whose are single values, so each of the 35 loads is
a few percent heavier on a late path in flat timing (12.0 fF against
11.2 fF at one stage). The path is logic that synthesis sized for 8.680 ns:
release 1.5's netlist was synthesized against the base grade's period.

Flat hold in release 1.5 stood at +0.055 ns on ``smp_row_q[2]`` into the
512x64 SRAM's address, against +0.068 ns in the partition's own sign-off
run. Timed again to four digits:

.. list-table:: ``u_part1/smp_row_q[2]`` to the SRAM's ``A_ADDR[2]``, fast corner
   :header-rows: 1

   * - Run
     - Launch clock (early)
     - SRAM clock (late)
     - CRPR
     - Data
     - Slack
   * - partition, sign-off's run
     - 0.4218
     - 0.4018
     - 0.0174
     - 0.4042
     - +0.0678
   * - partition alone, the kit's Liberty
     - 0.4129
     - 0.4077
     - 0.0251
     - 0.3986
     - +0.0548
   * - flat, the kit's Liberty
     - 0.6874
     - 0.7183
     - 0.0612
     - 0.3986
     - +0.0548

The partition alone and the flat run agree to 0.1 ps, so the top's tree,
its slew at the partition's clock pin (0.016 ns flat against 0.044 ns from
the port driver of the partition's run) and the derates are not the cause;
CRPR removes the common path. The 0.013 ns come from the Liberty: the
kit's revision gives early paths lighter and late paths heavier pins than
sign-off's copy (the partition's root clock net 0.1415 pF early and
0.1511 pF late, against 0.1468 pF), which takes 0.0056 ns from the data
path, 0.0047 ns from the launch branch and adds 0.0022 ns to the capture
branch. Nothing in the layout causes it, so nothing was changed for it;
the flat check keeps the kit's Liberty, the more pessimistic of the two.

Changes
-------

The layout was rebuilt from the same RTL, scripts and settings with every
SDC read at the 128 MHz grade (``FLOW_GRADE`` in the Makefile), so that
synthesis, placement, the trees and repair size the logic for 7.8125 ns.
No RTL changed, so the mutant draw and both levels' scores are release
1.5's (design review DR-25).

The first rebuild showed the top's route at -2.77 ns. Synthesis had read
none of the constraints: the level's SDC sources the grade table from the
folder above its own, which synthesis reads only when named, and a
constraint that it cannot run is a warning in its log, so the netlist was
built for area without a clock. Synthesis now names that folder, and a
step whose constraints were not all read fails (commit ``82a4d9a``).

A second rebuild used 4.95 ns for the top's share at the partition's ports;
the rule says 4.9503 ns rounded up to 10 ps, 4.96 ns, and the table was
corrected (commit ``b10afe0``). The third rebuild is the layout that was
kept. Its timing, from ``signoff run --only timing`` of each configuration
and the flat check on sign-off's parasitics of those runs:

.. list-table:: Worst slack in ns, ``func`` setup and hold, the rebuilt layout
   :header-rows: 1

   * - Run
     - slow
     - typical
     - fast
   * - partition, base grade
     - +1.220 / +0.265
     - +2.294 / +0.155
     - +2.502 / +0.096
   * - partition, 128 MHz
     - +0.353 / +0.265
     - +1.967 / +0.155
     - +2.175 / +0.096
   * - top, base grade
     - +0.987 / +0.358
     - +2.275 / +0.201
     - +2.855 / +0.102
   * - top, 128 MHz
     - +0.528 / +0.358
     - +1.828 / +0.201
     - +2.437 / +0.102
   * - flat, base grade
     - +0.924 / +0.248
     - +2.246 / +0.143
     - +2.843 / +0.060
   * - flat, 128 MHz
     - +0.216 / +0.248
     - +1.798 / +0.143
     - +2.425 / +0.060

The partition's worst path is the 512x64 SRAM's read into ``u_buffer.rows``,
and the top's the normalizer's step register into a lane's operand. Every
base-grade slack is at or above release 1.5's, but the top's hold (+0.102
against +0.114 ns) and the top's mean ``clk`` arrival (1.796 against
1.771 ns, limit 1.961 ns), which follows the partitions' view latency.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - layout of both levels to filled GDS, eight threads
     - 8 min
   * - ``signoff run --only timing``, partition, one grade, four threads
     - 1 min
   * - ``signoff run --only timing``, top, one grade, four threads
     - 4.5 min
   * - flat timing, three modes at three corners, one grade
     - 9 min

Every closure step was judged with ``--only`` runs, and each level's two
grades ran whole once, side by side, with ``--record``, to write
``runs/signoff.csv`` for the release (a release compares with the record
and cannot write it): the partition's pair took 26 min 45 s, the top's pair
46 min. The top's base run there failed its power goal at 35.62 mW, because
with both partition runs under ``build/signoff`` it had taken the 128 MHz
run (same GDS and RTL) for its partitions; the configuration now names the
base run, and ``--only levels,power,goals --record`` gave 33.80 mW in 2 min.

Release
-------

Release 1.6 is one clean ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
at commit ``23d3851``, in a new clone with an empty build folder (design
review DR-27).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis and layout of the partition to filled GDS
     - 1 min 18 s
     - the same DEF as the closure's third rebuild
   * - release runs ``trk_part`` and ``trk_part_g128``, side by side
     - 23 min 11 s
     - SIGNOFF PASS, 30 checks each
   * - synthesis and layout of the top to filled GDS
     - 7 min 53 s
     - the same DEF as the closure's third rebuild
   * - release runs ``organdy_trk`` and ``organdy_trk_g128``, side by side
     - 45 min 51 s
     - SIGNOFF PASS, 32 checks each, levels, goals, faults and record
       included
   * - own checks at the base grade, then those that read the clock at
       128 MHz
     - 39 min
     - own checks PASS at the base grade, and those at 128 MHz PASS (flat timing, skew and layout figures, power-cycle and load switch deadline simulations, power modes)
   * - views of both levels, each mode's constraints at both grades
     - 0.5 min
     - views check PASS, 34 files
   * - in all
     - 117 min 34 s
     -

.. list-table:: Release runs, slow corner setup and fast corner hold
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Base grade
     - 128 MHz
   * - partition setup, hold (ns)
     - +1.155, +0.068
     - +1.220, +0.093
     - +0.353, +0.093
   * - top setup, hold (ns)
     - +0.873, +0.114
     - +0.987, +0.102
     - +0.528, +0.102
   * - flat setup, hold (ns)
     - +0.775, +0.055
     - +0.924, +0.054
     - +0.216, +0.054
   * - block power (mW)
     - 33.27
     - 33.80 (goal 34.5)
     - 37.47
   * - top's ``clk`` mean arrival (ns)
     - 1.771
     - 1.796
     - 1.796

Nothing went unchecked in the runs. The ECO's configurations did not run,
since ``eco/`` holds no patch.
