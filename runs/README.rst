Runs
====

Each row is a run that decided something. Its record is beside this table. Timing is at SS (0.63 V, 100 C) in
``func``, from the flow's own estimates at the stage reached: ideal clocks and placement parasitics up to
placement, propagated clocks after the tree, global-route parasitics at global route. Hold is at FF. Paths through SRAM pins rest on the
SRAMs' abstract, typical-only models, so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Core area (um2)
     - Record
   * - bench-01
     - 6d0a20d
     - RTL testbench, coverage, mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - `bench-01.rst <bench-01.rst>`_
   * - synth-01
     - 3e99015
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - --
     - `synth-01.rst <synth-01.rst>`_
   * - place-01
     - 3e99015
     - failed in detailed placement (DPL-0036)
     - --
     - --
     - not run
     - not run
     - not run
     - 30,935
     - `place-01.rst <place-01.rst>`_
   * - place-02
     - a846082
     - placement with timing repair
     - +9.9
     - 0
     - not run
     - not run
     - not run
     - 31,418
     - `place-02.rst <place-02.rst>`_
   * - cts-01
     - 9e14ae6
     - clock tree; global route failed after repair (GRT-0116)
     - +10.2
     - 0
     - +6.9
     - 0 before repair
     - not run
     - 31,418
     - `cts-01.rst <cts-01.rst>`_
   * - route-01
     - 442e36e
     - GDS, after two detailed-route iterations
     - +1.1
     - 0
     - +1.2
     - 0
     - 2,983 router markers
     - 31,418
     - `route-01.rst <route-01.rst>`_
   * - layers-01
     - 5aae1d4
     - global route and two detailed-route iterations on route-01's database
     - --
     - --
     - --
     - 0
     - 1,972 router markers
     - 31,418
     - `layers-01.rst <layers-01.rst>`_
   * - route-02
     - 5aae1d4
     - global route; the full reroute undid the setup repair
     - -159.8
     - -142,540
     - -6.0
     - 0
     - not run
     - 31,418
     - `route-02.rst <route-02.rst>`_
   * - place-03
     - e670c68
     - placement with timing repair
     - +10.0
     - 0
     - not run
     - not run
     - not run
     - 31,418
     - `place-03.rst <place-03.rst>`_
   * - route-03
     - e670c68 to this record's commit
     - GDS, clean detailed route; signoff passes all but hold (slack)
     - +20.1
     - 0
     - +3.1 (sign-off -3.3)
     - 0
     - 0 router markers; DRC and LVS pass
     - 31,418
     - `route-03.rst <route-03.rst>`_
   * - bench-02
     - b51053a
     - mutants; the survivor is equivalent
     - --
     - --
     - --
     - --
     - --
     - --
     - `bench-02.rst <bench-02.rst>`_
   * - bench-03
     - 34e7ff6
     - RTL testbench at CHANNELS_PER_BANK = 10 (tile_cycles 632)
     - --
     - --
     - --
     - --
     - --
     - --
     - `bench-03.rst <bench-03.rst>`_
   * - route-04
     - b51053a to this record's commit
     - whole flow from a clean checkout to GDS; signoff fails on one slew pin and hold
     - +2.4
     - 0
     - -8.1 (sign-off -8.1)
     - 0
     - 0 router markers; DRC and LVS pass
     - 31,418
     - `route-04.rst <route-04.rst>`_
   * - route-05
     - 9e18934 to this record's commit
     - post-route ECO again on route-04's routed database (hold buffers, full reroute from guides) to GDS;
       SIGNOFF PASS; the own clock tree check fails on 40.5 ps of local skew
     - +3.6
     - 0
     - +7.3 (sign-off +7.3)
     - 0
     - 0 router markers; DRC and LVS pass
     - 31,418
     - `route-05.rst <route-05.rst>`_
   * - route-06
     - 163f30d and b6ccadf
     - balanced clock tree and trunk rule; flow from the tree to the ECO's reroute, stopped in it when the
       session ran short; no final layout, no sign-off
     - +2.2 (routed, extracted)
     - 0
     - +3.5 (routed, extracted)
     - 0
     - 0 router markers after detailed route
     - 31,418
     - `route-06.rst <route-06.rst>`_
   * - route-07
     - 434a796
     - whole flow from a clean checkout to GDS and views in one run (6 h 24 min); SIGNOFF PASS, 28 checks;
       every own check passes, clk local skew 29.1 ps
     - +11.4
     - 0
     - +3.1 (sign-off +3.1)
     - 0
     - 0 router markers; DRC and LVS pass
     - 31,418
     - `route-07.rst <route-07.rst>`_
   * - route-08
     - 2a04b49, rebuilt by 45f7aa2
     - clear crossing mended; whole flow from a clean checkout to GDS and views in both modes in one run
       (2 h 28 min); ECO at a 1 ps hold target, no buffer; SIGNOFF PASS, 28 checks; every own check passes, clk
       local skew 29.6 ps. A second ECO pass at 3 ps (one buffer, full reroute) gave +1.7 / +0.7 ps and was
       not kept
     - +4.1
     - 0
     - +1.2 (sign-off +1.2)
     - 0
     - 0 router markers; DRC and LVS pass
     - 31,418
     - `route-08.rst <route-08.rst>`_
