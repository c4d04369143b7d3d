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
