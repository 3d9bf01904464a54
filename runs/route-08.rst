route-08: the clear crossing mended, laid out and signed off with shift-mode views
==================================================================================

The RTL changed once after the freeze, at commit 34e7ff6, for a failing test. A CONTROL clear written while an
earlier clear's request was up or settling in ``spe_cdc_pulse`` merged into that clear, so a core error taken
between the two was never cleared: the errors run's new cases with the data beats 5 and 6 ring_clk cycles
apart read ERRORS 0x010 before the mend, and the control unit test failed at 3 to 6 cycles apart. A pulse that
arrives once the request is sent now sets ``source_again`` and sends the clear again after the settle. The
change adds one flop in the ring domain (chain 7 has 139 flops). The same run carries the new hand-off views
of the shift mode (commit 6cda04a).

``make all`` ran in a fresh clone of commit 2a04b49 with an empty build folder, from synthesis to the views,
without a stop. The clone was moved forward twice during the tree stage (to de4c07e and 8da3ebf), each time
to a commit that changes no input of the stages already run or running (``flow/eco_hold_plan.tcl`` and
documents), and the first ECO pass read the same hold target as 2a04b49. The ECO
stage then ran twice from the same routed database, at a 1 ps and at a 3 ps hold target (below), and the
layout of the first pass is the one signed off. The flow used 8 threads, 14 in detailed routing. Every stage
input of that build matches commit 45f7aa2 by content (the Makefile's hash of each stage, recomputed at that
commit), so ``make all`` there rebuilds it. Paths through SRAM pins rest on the SRAMs' abstract, typical-only
models and are estimates.

Results by stage
----------------

=================================  ===============================  ===============================
Figure                             route-07                         route-08
=================================  ===============================  ===============================
Synthesized cells                  79,264                           78,451 (signoff's count)
Starting utilization               47.35%                           47.10%
Placement, setup SS                --                               +6.5 ps, 79,706 cells
Balancing pass                     222 buffers, 1-99%: 296.2-317.4  195 buffers, 1-99%: 297.0-322.3
After tree repair, setup / hold    +7.7 / +9.4 ps                   +9.1 / +8.6 ps
Global route end, setup / hold FF  +2.2 / +10.0 ps                  +5.3 / +8.9 ps
Global route overflow, usage       0, 32.70%                        0, 32.61%
Detailed route                     7 iterations, 87 min, 0 markers  8 iterations, 41 min, 0 markers
Routed and extracted, setup SS     +9.1 ps                          -1.0 ps
Routed and extracted, hold FF      +1.9 ps                          +1.2 ps
ECO                                5 hold buffers, full reroute     1 SLVT swap, no buffer
Final, setup SS / hold FF          +11.4 / +3.1 ps                  +4.1 / +1.2 ps
=================================  ===============================  ===============================

Detailed routing converged as before (16,083, 2,053, 1,258, 31, 4, 1, 1, 0 markers;
``detail_route_markers.txt``, peak 30.2 GB). The routed block missed setup by 1.0 ps, and the ECO's first pass
swapped one OAI21 to its SLVT twin (``eco_changes.txt``), which keeps footprint and wires. The whole run took
8,885 s of stage time (2 hours 28 minutes, ``runtime.txt``), against 23,021 s for route-07 on another machine
of the same kind: detailed routing took 2,449 s against 5,235 s.

The ECO's hold target
---------------------

The target was lowered from 3 to 1 ps (commit 2a04b49) before the run, because route-07's stage times put a
whole run with the ECO's reroute past a working session, and the ECO and sign-off read the same extraction.
At 1 ps the first ECO pass planned no buffer: hold at FF was +1.2 ps on a weight SRAM's address pin.
Once this run's stage times showed that a reroute fits, the target went back to 3 ps (commit 805bd93) and the
ECO stage ran again from the same routed database (``eco_3ps/``). Both modes planned one BUFx2 on that SRAM
pin, and the full reroute from guides took 2,717 s (16,275, 2,049, 1,206, 12, 0 markers, peak 32.2 GB).

=================================  ======================  ======================
Figure                             ECO at 1 ps (kept)      ECO at 3 ps
=================================  ======================  ======================
Hold buffers                       0                       1 (SRAM address pin)
Reroute                            none                    all 87,361 nets
Setup, SS                          +4.1 ps                 +1.7 ps
Hold, FF                           +1.2 ps (SRAM pin)      +0.7 ps (scan input)
=================================  ======================  ======================

The reroute moved hold by a few picoseconds on other endpoints (``eco_3ps/eco_final_func_hold_path.txt``, a
QN-to-SI path in accumulator bank 3 at +0.7 ps), so the larger target bought no margin and cost 2.4 ps of
setup. The 1 ps target is restored (commit 45f7aa2) and the first pass's layout, saved before the second
pass, was put back in the build folder and signed off. The second pass's layout was not signed off.

Sign-off
--------

``signoff run signoff/olbia_spe.toml -j 10 --record`` ran in the working repository on this build, with the
lock compared, and ended in **SIGNOFF PASS, 28 checks passed**, none failed or open (``signoff_summary.txt``,
``runs/signoff.csv``). Not applicable: frozen, antenna, rebuilt, levels, faults and record. It took 16
minutes. The own checks ran on the same final layout and all passed (``own_checks.txt``).

==========================  ======================================  ======================================
Figure                      route-07                                route-08
==========================  ======================================  ======================================
Setup, func, SS             +11.4 ps                                +4.1 ps (accumulator bank 2 port select
                                                                    into accumulate_idle)
Hold, func, FF              +3.1 ps (SRAM write data, estimate)     +1.2 ps (weight SRAM address, estimate)
Hold, func, TT / SS         +6.9 / +13.1 ps                         +10.2 / +18.2 ps (scan inputs)
Hold, shift, FF             +3.1 ps                                 +1.2 ps (the same SRAM pin)
Slew, SS                    0 pins over, worst 300.8 ps             0 pins over, worst 305.2 ps
Capacitance                 worst 19.3 of 23.04 fF                  worst 19.5 of 23.04 fF (FF)
Clock-pin slew, TT          28.6 ps                                 39.6 ps
Port-register skew, clk SS  19.7 ps                                 23.1 ps (limit 46.9)
IR drop (estimate)          1.15% VDD, 1.68% VSS                    1.15% VDD, 1.68% VSS
Power, TT (estimate)        73.8 mW                                 73.8 mW
Wire length                 576,437 um                              575,059 um
Cell area                   10,926 um2                              10,813 um2
Placed standard cells       88,002                                  86,827
SLVT share                  2.44%                                   2.26% (1,963 cells)
Utilization, final          50.79%                                  50.43%
clk local skew (own check)  29.1 ps                                 29.6 ps (budget 30)
clk insertion delay         251.0 to 309.6 ps                       255.9 to 334.0 ps
Scan chains (own check)     1,077 (0 to 5), 1,078 (6); 138 on       1,077 (0 to 5), 1,078 (6); 139 on
                            ring_clk (7)                            ring_clk (7), which now inverts
==========================  ======================================  ======================================

DRC (69 of 345 windows; 33,896 markers in 13 rules that stock blocks break too are not judged), LVS (7 of 7),
routing, equivalence, RTL match (7,725 of 7,732 registers proved, 7 on random cycles), crossings, gate
simulation (22 of 22), coverage (99.3% lines, 99.1% branches) and mutants (30 of 30, 19 of 20) pass.

CI (``.ci/run`` with an empty HOME, in a fresh clone of commit 0004112) passed in about 40 minutes, and its
placed database is byte-identical to this run's.

Shift-mode views
----------------

The views now hold the shift SDC and shift timing models at SS and FF, each written in a session of its own.
The shift sessions report the slack of the register paths between clk and ring_clk, which shift times as one
clock (``olbia_spe_shift_*_clocks.txt``)::

    hold  clk      to ring_clk worst slack     64.1 at u_control.u_status_sync/sync_stage1[5]$_DFF_P_/D
    hold  ring_clk to clk      worst slack     29.7 at layer_pixel_groups_minus1[15]$_DFFE_PP_/D
    ring_clk pin later than clk pin by at most 64.1
    clk pin later than ring_clk pin by at most 29.7

at FF, and 113.9 and 90.9 ps at SS. The integration notes give these as the skew that the top may allow
between the two clock pins in scan. A copy of the report's code was seen to fail on the placed database, where
the unbuilt trees put thousands of picoseconds between the clocks. ring_clk's insertion delay (180.9 to 289.3
ps) spreads more than in route-07 (185.8 to 236.4 ps). The balancing pass works on clk alone.

Open after this run
-------------------

- Margins are thinner than route-07's: setup +4.1 ps, hold at FF +1.2 ps on an SRAM pin (an estimate), clk
  local skew 0.4 ps under its budget.
- A post-route hold buffer still costs a full reroute, which moves hold by a few picoseconds elsewhere.
- Cell count: 86,827 placed standard cells at C = 8, against about 50,000 planned.
- The skew between the clock pins in scan is reported at SS and FF, not at TT.
- Mutant survivor 95 (spe_drain.sv:90) is equivalent in function mode by simulation only. About 20 BUFx2
  cells fed by tie cells drive unused stamp nets.
