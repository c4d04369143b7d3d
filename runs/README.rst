Runs
====

Each run of the flow that reached a stage worth keeping has a row here and a
page of its own. Slack is at the slow corner (1.08 V, 125 C) with 5% derates
and 0.3 ns of setup uncertainty. At synthesis the slack is the plain timing of
the netlist, with ideal clocks and wire loads by fan-out and no repair. Area is
that of the cells and macros, in um^2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um^2)
   * - `synth_first <synth_first.rst>`_
     - ``trk_part``
     - synthesis
     - -1.24
     - -87.2
     - not timed
     -
     -
     - 515,906
   * - `synth_first <synth_first.rst>`_
     - ``organdy_trk``
     - synthesis
     - -0.80
     - -18.8
     - not timed
     -
     -
     - 261,563
   * - `synth_first <synth_first.rst>`_
     - ``trk_part``
     - global and detailed placement
     - +0.81
     - 0.0
     - not timed
     - 0.0999
     -
     - 528,484
   * - `synth_first <synth_first.rst>`_
     - ``organdy_trk``
     - global and detailed placement
     - -3.71
     - -269.5
     - not timed
     - 0.0986
     -
     - 4,513,567
   * - `place_taps3 <place_taps3.rst>`_
     - ``trk_part``
     - synthesis
     - -1.28
     - -94.0
     - not timed
     -
     -
     - 438,420
   * - `place_taps3 <place_taps3.rst>`_
     - ``organdy_trk``
     - synthesis
     - -0.89
     - -20.4
     - not timed
     -
     -
     - 304,413
   * - `place_taps3 <place_taps3.rst>`_
     - ``trk_part``
     - global and detailed placement
     - +0.99
     - 0.0
     - not timed
     - 0.0999
     -
     - 450,673
   * - `place_taps3 <place_taps3.rst>`_
     - ``organdy_trk``
     - global and detailed placement
     - +0.07
     - 0.0
     - not timed
     - 0.0986
     -
     - 3,912,734
   * - `route_part <route_part.rst>`_
     - ``trk_part``
     - placement with scan
     - +0.82
     - 0.0
     - not timed
     - 0.0999
     -
     - 478,883
   * - `route_part <route_part.rst>`_
     - ``trk_part``
     - clock tree and repair
     - +0.70
     - 0.0
     - +0.10 (both)
     -
     -
     - 487,230
   * - `route_part <route_part.rst>`_
     - ``trk_part``
     - global route
     - +0.93
     - 0.0
     - +0.10 (both)
     - 0
     -
     - 490,180
   * - `route_part <route_part.rst>`_
     - ``trk_part``
     - detailed route, fill and sign-off
     - +1.06
     - 0.0
     - +0.07 (fast)
     - 0
     - 0
     - 490,196
   * - `route_top <route_top.rst>`_
     - ``organdy_trk``
     - placement with scan
     - +0.30
     - 0.0
     - not timed
     - 0.142
     -
     - 4,230,863
   * - `route_top <route_top.rst>`_
     - ``organdy_trk``
     - clock trees and repair
     - +0.31
     - 0.0
     - +0.05 (both)
     -
     -
     -
   * - `route_top <route_top.rst>`_
     - ``organdy_trk``
     - global route
     - +0.37
     - 0.0
     - +0.08 (both)
     - 0
     -
     -
   * - `route_top <route_top.rst>`_
     - ``organdy_trk``
     - detailed route, fill and sign-off
     - +0.29
     - 0.0
     - +0.07 (fast)
     - 0
     - 0
     - 4,241,748
   * - `route_top <route_top.rst>`_
     - ``organdy_trk``
     - sign-off after the chain-end and capacitance fixes
     - +0.72
     - 0.0
     - +0.094 (fast)
     - 0
     - 0
     - 428,410
   * - `closure <closure.rst>`_
     - ``trk_part``
     - clean build and sign-off of commit ``cb2bfb6``
     - +1.089
     - 0.0
     - +0.092 (fast)
     - 0
     - 0
     - 292,846
   * - `closure <closure.rst>`_
     - ``organdy_trk``
     - clean build and sign-off of commit ``cb2bfb6``
     - +0.775
     - 0.0
     - +0.049 (fast, shift)
     - 0
     - 0
     - 434,008
   * - `release_1_1 <release_1_1.rst>`_
     - ``trk_part``
     - clean build and sign-off of commit ``8978ec7`` (layout unchanged)
     - +1.089
     - 0.0
     - +0.092 (fast)
     - 0
     - 0
     - 292,846
   * - `release_1_1 <release_1_1.rst>`_
     - ``organdy_trk``
     - clean build and sign-off of commit ``8978ec7``, four taps a rail and
       the hold ECO
     - +0.934
     - 0.0
     - +0.062 (fast, shift)
     - 0
     - 0
     - 440,583
   * - `clock_trunk <clock_trunk.rst>`_
     - ``trk_part``
     - clean build and sign-off of commit ``0581f6f`` (layout unchanged)
     - +1.089
     - 0.0
     - +0.092 (fast)
     - 0
     - 0
     - 292,846
   * - `clock_trunk <clock_trunk.rst>`_
     - ``organdy_trk``
     - clean build and sign-off of commit ``0581f6f``, the designed ``clk``
       trunk and the clock ECO
     - +0.806
     - 0.0
     - +0.060 (fast)
     - 0
     - 0
     - 441,759
   * - `spares <spares.rst>`_
     - ``trk_part``
     - clean build and sign-off of commit ``216a22f``, spare cells, core
       widened at a fixed height
     - +1.017
     - 0.0
     - +0.068 (fast)
     - 0
     - 0
     - 300,238
   * - `spares <spares.rst>`_
     - ``organdy_trk``
     - clean build and sign-off of commit ``216a22f``, spare cells, delay
       cells on thin input hold paths
     - +1.073
     - 0.0
     - +0.063 (fast, shift)
     - 0
     - 0
     - 449,269
   * - `eco_whold <eco_whold.rst>`_
     - ``organdy_trk``
     - the same build, the weight hold as a metal-only ECO and its sign-off
     - +1.072
     - 0.0
     - +0.063 (fast, shift)
     - 0
     - 0
     - 449,269
   * - `decap <decap.rst>`_
     - ``trk_part``
     - build of commit ``318bd2a``, decap cells placed before detailed
       routing, drc
     - +0.84
     - 0.0
     - +0.06 (fast)
     - 0
     - 0
     - 300,227
   * - `decap <decap.rst>`_
     - ``organdy_trk``
     - the same build, decap cells placed before detailed routing, drc
     - +0.903
     - 0.0
     - +0.058
     - 0
     - 6,144 (the SRAMs' pin grid)
     - 452,872
   * - `power <power.rst>`_
     - ``trk_part``
     - roll-in of the weight hold (``318bd2a``), ``--only power,slack``
     - +1.017
     - 0.0
     - +0.068 (fast)
     - 0
     - not run
     - 300,238
   * - `power <power.rst>`_
     - ``organdy_trk``
     - the same build, ``--only power,slack``
     - +0.698
     - 0.0
     - +0.073 (fast)
     - 0
     - not run
     - not reported
   * - `power <power.rst>`_
     - ``trk_part``
     - clean build and sign-off of release 1.5 (``cb7fb31``): clock gates,
       beat slots, decap cells
     - +1.155
     - 0.0
     - +0.068 (fast)
     - 0
     - 0
     - 297,961
   * - `power <power.rst>`_
     - ``organdy_trk``
     - the same build and sign-off
     - +0.873
     - 0.0
     - +0.114 (fast)
     - 0
     - 0
     - 454,280
   * - `grade_128 <grade_128.rst>`_
     - ``trk_part``
     - release 1.5's layout at 128 MHz, ``--only timing``
     - +0.287
     - 0.0
     - +0.068 (fast)
     - 0
     - not run
     - 297,961
   * - `grade_128 <grade_128.rst>`_
     - ``organdy_trk``
     - the same layout at 128 MHz, ``--only timing``; flat -0.093
     - +0.229
     - 0.0
     - +0.114 (fast)
     - 0
     - not run
     - 454,280
   * - `grade_128 <grade_128.rst>`_
     - ``trk_part``
     - clean build and release runs of release 1.6 (``23d3851``), laid out
       at 128 MHz; base grade / 128 MHz
     - +1.220 / +0.353
     - 0.0
     - +0.093 (fast)
     - 0
     - 0
     - 297,382
   * - `grade_128 <grade_128.rst>`_
     - ``organdy_trk``
     - the same build and release runs; base grade / 128 MHz; flat +0.924 /
       +0.216
     - +0.987 / +0.528
     - 0.0
     - +0.102 (fast)
     - 0
     - 0
     - 460,774

   * - `compact <compact.rst>`_
     - ``organdy_trk_compact``
     - first measure: the compact outline placed with release 1.6's bus
       entry band, ideal clocks; placement / global route
     - +0.733 / +0.907
     - 0.0
     - not timed
     - 0
     -
     - 4,334,794
   * - `compact <compact.rst>`_
     - ``organdy_trk_compact``
     - the closed layout (``25cac83``), whole ``--record`` run at the base
       grade; flat +1.030
     - +1.090
     - 0.0
     - +0.061 (fast)
     - 0
     - 0
     - 449,505
   * - `compact <compact.rst>`_
     - ``organdy_trk_compact``
     - clean build and release runs of release 1.7 (``24896c1``); the same
       final DEF and figures; the base outline's layout byte for byte
       release 1.6's
     - +1.090
     - 0.0
     - +0.061 (fast)
     - 0
     - 0
     - 449,505

The record `ir <ir.rst>`_ gives the static drop of every rail at both levels
for the edge feed of release 1.0 and the taps of releases 1.1, 1.2 and 1.3, and
`power_cycle <power_cycle.rst>`_ the clamp and power-cycle results of the
release 1.0 build. The record `power_modes <power_modes.rst>`_ gives the power
of each rail in ``func``, ``trk_off`` and ``shift`` on release 1.5's layout.

``runs/signoff.csv`` holds the figures of each configuration's last whole
run with ``--record``, which release runs compare with and cannot write.
The rows of ``trk_part``, ``trk_part_g128``, ``organdy_trk`` and
``organdy_trk_g128`` come from release 1.6's record runs (their layouts are
byte for byte the same in release 1.7), and those of
``organdy_trk_compact`` from the derivative's record run on ``25cac83``'s
layout, the layout of release 1.7. The rows of ``organdy_trk_eco`` come
from release 1.4's ECO (power 38.36 mW): that configuration would now judge
another layout, so the next ECO's record run rewrites them before its
release run.
