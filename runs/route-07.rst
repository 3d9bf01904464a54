route-07: the whole flow from a clean checkout to GDS and sign-off in one run
=============================================================================

``make all`` ran in a fresh clone of commit 434a796 with an empty build folder, from synthesis to the hand-off
views, without a stop and without changing the clone. Then the whole sign-off ran on its final layout
(below). Stage times are in ``runtime.txt``; the flow used 8 threads, 14 in detailed routing and in the
ECO's reroute. Flow timing is the flow's own estimate at the stage reached. Paths through SRAM pins rest on
the SRAMs' abstract, typical-only models and are estimates.

The run repeats the earlier runs exactly where it should. Its placed database is byte-identical to the one of
the CI run of commit fd3e6b0, and its database after the tree repair is byte-identical to route-06's. From the
global route on, it differs from route-06 by the slew margin of the global route stage (commit fd3e6b0).

Results by stage
----------------

=================================  ===============================  ===============================
Figure                             route-06                         route-07
=================================  ===============================  ===============================
Balancing pass                     222 buffers, 1-99%: 296.2-317.4  the same
Tree as built, setup / hold FF     -41.5 / -33.2 ps                 the same
After tree repair, setup / hold    +7.7 / +9.4 ps                   the same (4,953 hold buffers)
Global route end, setup / hold FF  +5.4 / +10.0 ps                  +2.2 / +10.0 ps
Global route overflow, usage       0, 32.65%                        0, 32.70%
Slew repair at global route        --                               145 then 29 pins; 290 buffers,
                                                                    48 resizes
Detailed route                     7 iterations, 69 min, 0 markers  7 iterations, 87 min, 0 markers
Routed and extracted, setup SS     +2.2 ps                          +9.1 ps
Routed and extracted, hold FF      +3.5 ps (func and shift)         +1.9 ps (func and shift)
ECO first pass                     13 SLVT swaps, 1 resize          no swap, no resize, no slew pin
Hold buffers planned by the ECO    0 (3 ps target)                  5 on 5 pins (3 ps target)
clk local skew, routed             29.8 ps                          31.1 ps
=================================  ===============================  ===============================

The global route stage's slew margin did what it was meant to. The stage repaired 145 slew pins and then 29
more after its second route (290 buffers, 48 resized cells in all), and on the extracted, routed block the
ECO's first pass found no pin over the slew limit and swapped no cell, where route-06 needed 13 SLVT swaps
and one resized port buffer. Setup on the routed block is 6.9 ps better than route-06's.

Hold at FF on the routed block came out at +1.9 ps, 1.1 ps under the ECO's 3 ps target, on four scan inputs
and one SRAM's chip enable (``eco_hold_func.txt``). Both modes planned the same five BUFx2 buffers, and
inserting them starts the ECO's full reroute from guides, the step that route-06 was stopped in.

The buffers were legalized with every other cell locked (largest move 5.8 um), the 12 nets whose pins changed
were routed again globally, and all 88,527 nets were routed again in detail from their guides: 7 iterations
(16,299, 1,900, 1,256, 39, 1, 1, 0; ``eco_hold_route_markers.txt``), 84 minutes on 14 threads, peak 32.2 GB.
The ECO stage took 115 minutes in all, 93 of them in the hold stage (``runtime.txt``). The second pass found
nothing to swap. Both modes then read on the extracted final wires (``eco_final_func_slack.txt``,
``eco_final_shift_slack.txt``):

======================================  ==========  ==========  ==========  ================================
Step                                    Setup SS    Hold SS     Hold FF     Note
======================================  ==========  ==========  ==========  ================================
detailed route, extracted               +9.1 ps     +13.1 ps    +1.9 ps     0 markers
first pass                              +9.1 ps     +13.1 ps    +3.4 ps     no swap; 5 hold buffers planned
buffers in, routed again, extracted     +11.4 ps    +13.1 ps    +3.1 ps     0 markers; no swap in pass two
======================================  ==========  ==========  ==========  ================================

The worst setup path runs from ``drain_bank[0]`` into accumulator row 0 of bank 2
(``eco_final_func_setup_path.txt``). The worst hold path at FF ends on a write-data pin of the parameter
SRAM (``eco_final_func_hold_path.txt``) and rests on the SRAM's typical-only model, so it is an estimate.

The whole flow took 23,021 s (6 hours 24 minutes) of stage time, from 17:08 to 23:33 on one day. The tree
repair took 2,806 s against route-06's 2,410 s on byte-identical inputs and with the same result, and
detailed routing 5,235 s against 4,130 s on a netlist that differs by the global route's slew buffers. The
cause of the slower tree repair was not analysed. Short analysis sessions ran beside the flow: a timing session on route-06's tree database
during global placement, and the clock tree check on the routed database and the hold breakdown below
during the ECO's reroute.

Sign-off
--------

``signoff run signoff/olbia_spe.toml -j 10 --record`` ran in the working repository on this run's build
folder, with the lock compared, and ended in **SIGNOFF PASS, 28 checks passed**, none failed or open
(``signoff_summary.txt``, ``runs/signoff.csv``). Not applicable: frozen (the configuration freezes nothing),
antenna (the kit has no antenna rules), rebuilt, levels, faults and record (figures written, not compared).
It took 28 minutes. The own checks (``make scan-sim four-state-sim check-final check-clock-tree``) ran on the
same final layout and all passed (``own_checks.txt``).

==========================  ======================================  ======================================
Figure                      route-05                                route-07
==========================  ======================================  ======================================
Setup, func, SS             +3.6 ps                                 +11.4 ps (drain_bank[0] into bank 2,
                                                                    row 0)
Hold, func, FF              +7.3 ps (scan input in bank 1)          +3.1 ps (parameter SRAM write data,
                                                                    estimate)
Hold, func, TT / SS         +14.2 ps / +21.9 ps                     +6.9 ps / +13.1 ps (scan input of the
                                                                    activation buffer's word register)
Hold, shift, FF             +7.3 ps                                 +3.1 ps
Slew, SS                    0 pins over, worst 319.2 ps             0 pins over, worst 300.8 ps
Capacitance                 0 pins over, worst 20.4 of 23.04 fF     0 pins over, worst 19.3 of 23.04 fF
Clock-pin slew, TT          45.8 ps                                 28.6 ps
Port-register skew, clk SS  24.5 ps (limit 46.9)                    19.7 ps
IR drop (estimate)          1.15% VDD, 1.68% VSS                    1.15% VDD, 1.68% VSS
Power, TT (estimate)        73.5 mW                                 73.8 mW
Wire length                 577,619 um                              576,437 um
Cell area                   10,858 um2                              10,926 um2
Placed standard cells       87,403                                  88,002
SLVT share                  1.89%                                   2.44% (2,143 cells)
Utilization, final          50.57%                                  50.79%
clk local skew (own check)  40.5 ps, fails the 30 ps budget         29.1 ps, passes
clk insertion delay         206.5 to 303.1 ps                       251.0 to 309.6 ps
==========================  ======================================  ======================================

Routing, DRC (69 of 345 windows; 33,625 markers in 13 rules that stock blocks break too are not judged), LVS
(7 of 7, traced to the cells' pins, no device extraction), equivalence, RTL match, crossings, clocks, power,
IR, gate simulation (22 of 22), coverage (99.1% lines, 98.8% branches) and mutants (30 of 30, 19 of 20) pass.
Paths through SRAM pins, power and IR drop rest on the SRAMs' abstract, typical-only models and are
estimates; the worst hold path at FF is one of them.

The clock tree check on the final layout, on the hand-off SS SPEF (``own_checks.txt``)::

    check_clock_tree: 923 clock nets, at most 21 sinks (clknet_4_1_0_clk_regs), limit 24
    check_clock_tree: clk insertion delay 251.0 to 309.6 ps, spread 58.7 ps
    check_clock_tree: clk worst local skew 29.1 ps over the 1995 worst setup paths, at u_accumulate.bank[3].u_bank/row[7].value[56]$_SDFF_PP0_/D, slack 163.8 ps
    check_clock_tree: PASS

It passes with 0.9 ps to spare. On the routed database before the ECO, with the ECO's own extraction, the
same check read 31.1 ps and failed (``check_clock_tree_routed.txt``); the two readings differ by the
parasitics (the ECO's extraction of the routed block against the hand-off SPEF of the final, rerouted
block), and that difference was not broken down. The row ``clock_local_skew`` leaves ``signoff/pending``
with this run.

Hold buffers at the tree stage
------------------------------

The tree stage inserts most of the cells that the block has over its plan, so its hold buffers were broken
down on route-06's tree database, which is byte-identical to this run's. Of the 5,358 hold buffers there
(``hold*``; 4,953 from the repair in ``func`` with the scan enable free, 416 from the repair in ``shift``,
and the rest from placement), the chains end at these pins:

==============================  ======
Pin at the end of a chain       Chains
==============================  ======
Scan input (SDFH SI)            3,349
Flop data input (SDFH D)          132
Scan enable (SDFH SE)             104
SRAM write data                    82
Other logic and buffers           434
==============================  ======

and 3,488 chains start at a flop's QN. Most are the scan shift paths from each flop to the next in its chain.
On the balanced tree before repair, hold slack at FF (with the SDC's 8 ps of hold uncertainty) was under 0 ps
on 578 of the 7,678 scan inputs and under 12 ps on 3,201; the tree repair adds a 12 ps margin for the
extracted wires. So about 2,600 scan inputs are buffered for the margin alone. After routing, the ECO found
hold at FF between +1.9 and +3.5 ps on the worst scan inputs in route-06 and route-07, which suggests a smaller
margin on the short QN-to-SI paths would keep hold met with fewer buffers. That has not been tried: it would
need a run of its own through the whole flow.

Open after this run
-------------------

- Margins are thin. Hold at FF is +3.1 ps on an SRAM write-data pin, whose figure rests on the SRAM's
  typical-only model; hold at TT is +6.9 ps on a scan input; clk local skew is 0.9 ps under its budget and
  read over it on the routed block before the ECO.
- Any hold buffer or resized driver after routing still costs the ECO's full reroute from guides (93 minutes
  here, for five buffers). The whole flow took 6 hours 24 minutes of stage time.
- Cell count: 88,002 placed standard cells at C = 8, against about 50,000 planned. About 5,360 of them are
  the tree stage's hold buffers, mostly on scan shift paths (above). A smaller hold margin for those paths
  has not been tried.
- About 20 BUFx2 cells fed by tie cells drive the kept hierarchy's unused stamp and waited nets.
- Mutant survivor 95 (spe_drain.sv:90) is equivalent in function mode by simulation only.
- Why the tree repair ran 16% slower than in route-06 on identical inputs was not analysed.
