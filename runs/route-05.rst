route-05: hold buffers and a resized driver after routing, signed off
=====================================================================

The ECO stage and everything after it, run again on route-04's routed database in the same clone of main
(``make all``; the stages up to the detailed route were unchanged by content and not run again). The ECO ran at
commit 9e18934, where it stopped after 5 minutes on its own footprint check (below), and from commit 24561ea
on to the hand-off views. Then the whole sign-off ran twice in the clone, at 24561ea and at eba2b94, which
only removes the two pending rows that the first run found nothing failing under, and once in the working
repository at eba2b94 (below). The project's own checks ran on the final netlist of the same run. Flow timing is the
flow's own estimate on extracted wires. Paths through SRAM pins rest on the SRAMs' abstract, typical-only
models and are estimates.

======================================  ==========  ==========  ==========  ================================
Step                                    Setup SS    Hold SS     Hold FF     Note
======================================  ==========  ==========  ==========  ================================
detailed route (route-04), extracted    -0.4 ps     +20.3 ps    -8.1 ps     0 markers
first pass, 17 threshold swaps          +2.4 ps     +20.3 ps    -8.1 ps     45 slew pins, then 0
first pass, hold buffers planned        +2.4 ps     +22.9 ps    +10.0 ps    145 a mode, on estimates
buffers in, routed again, extracted     -0.9 ps     +21.9 ps    +7.3 ps     0 markers
second pass, 1 threshold swap           +3.6 ps     +21.9 ps    +7.3 ps     shift hold +7.3 ps at FF
======================================  ==========  ==========  ==========  ================================

ECO
---

The first pass extracts the routed block in each mode. In ``func`` it swaps 16 slew drivers and one
setup cell to SLVT (``eco_changes.txt``). The slew round found one pin left, the D pin of
``u_accumulate.bank[3].u_bank/port1_products[11]``, whose driver ``_23351_`` sits 113 um away in the
lanes and had become SLVT in the first round. The pass now takes such a driver to the next drive strength
of its function, here AO221x1 to AO221x2 (``eco_resize.txt``), which changes its footprint and is made with
the hold buffers. The first start of this stage stopped on its own footprint check, which compared the
resized cell against its master before the first round's swap; the check now matches a resized driver by
name and final master.

Both modes planned 145 BUFx2 hold buffers on the same 129 pins, since they see the same scan paths. A pin
now gets the larger of the two counts, so 145 buffers went in, where route-04's plan would have made 290.
The buffers and the resized driver were legalized with every other cell locked and a free site on each
side of a new buffer; the largest move was 4.6 um. The 282 nets whose pins changed were routed again
globally, every net had guides after it, and then the wires of all 87,658 routed nets were removed and the
block routed again in detail from its guides: 8 iterations (16,764, 1,934, 1,230, 32, 8, 3, 3, 0;
``eco_hold_route_markers.txt``), 80 minutes on 14 threads, peak 32.0 GB, against 7 iterations and 88 minutes
for route-04's detailed route. Setup moved by 0.5 ps and hold at FF ended 2.7 ps under the planned +10.0 ps.

The second pass extracts the new wires and repairs by threshold swaps alone: one cell for setup
(``eco_trim_changes.txt``), no slew pin. Both modes then read +3.6 ps setup at SS and +7.3 ps hold at FF
(``eco_final_func_slack.txt``, ``eco_final_shift_slack.txt``). The worst hold path is now a scan-input path
in accumulator bank 1 with 28 ps of clock skew (``eco_final_func_hold_path.txt``).

The ECO stage took 105 minutes (``runtime.txt``), 90 of them in the hold stage.

Sign-off
--------

The first whole run (at 24561ea) passed every check but two, electrical and slack, and those failed only
because nothing failed under their pending rows any more: it asked for the rows to be removed. With the rows
removed (eba2b94) the second whole run in the clone ended in SIGNOFF PASS, 27 checks passed, and the lock
check, not applicable in the clone, passed in the working repository. A third whole run,
``signoff run signoff/olbia_spe.toml -j 12 --record`` in the working repository at eba2b94 on the same build
folder, ended in **SIGNOFF PASS, 28 checks passed** with the lock compared, and nothing failed or open
(``signoff_summary.txt``, ``runs/signoff.csv``). Not applicable: frozen (the configuration freezes nothing),
antenna (the kit has no antenna rules), rebuilt, levels, faults and record (figures written, not compared).

==========================  ======================================  ======================================
Figure                      route-04                                route-05
==========================  ======================================  ======================================
Setup, func, SS             +2.4 ps                                 +3.6 ps (drain_clear to drain_data[23])
Hold, func, FF              -8.1 ps, 15 endpoints (scan inputs)     +7.3 ps (scan input in bank 1)
Hold, func, TT / SS         --                                      +14.2 ps / +21.9 ps
Hold, shift, FF             -8.1 ps, 15 endpoints (scan inputs)     +7.3 ps
Slew, SS                    1 pin at 329 ps (limit 320)             0 pins over, worst 319.2 ps
Capacitance                 pass                                    0 pins over, worst 20.4 of 23.04 fF
Clock-pin slew, TT          47.6 ps                                 45.8 ps
Port-register skew, clk SS  22.7 ps (limit 46.9)                    24.5 ps
IR drop (estimate)          1.15% VDD, 1.68% VSS                    1.15% VDD, 1.68% VSS
Power, TT (estimate)        73.5 mW                                 73.5 mW
Wire length                 577,582 um                              577,619 um
Cell area                   10,847 um2                              10,858 um2
==========================  ======================================  ======================================

Routing, DRC (69 of 345 windows; 33,540 markers in 13 rules that stock blocks break too are not judged), LVS
(7 of 7, traced to the cells' pins, no device extraction), equivalence, RTL match, crossings, clocks, power,
IR, coverage (99.1% lines, 98.8% branches) and mutants (30 of 30, 19 of 20) pass. The margins are thin:
setup +3.6 ps on a register-to-register path and the worst slew pin 0.8 ps under its limit. Paths through
SRAM pins, power and IR drop rest on the SRAMs' abstract, typical-only models and are estimates.

The own checks on the final netlist (``own_checks.txt``) pass for scan shift through all 8 chains (7,678
flops), the four-state reset simulation (no unknown control output after reset), and the floorplan and
scan check (utilization 50.57%, SLVT 1,648 of 87,403 cells, 1.89%).

The clock tree check is new in this run (``scripts/check_clock_tree.tcl``), since no earlier own script
measured skew or insertion delay. It fails on local skew::

    check_clock_tree: 701 clock nets, at most 21 sinks (clknet_4_1_0_clk_regs), limit 24
    check_clock_tree: clk insertion delay 206.5 to 303.1 ps, spread 96.5 ps
    check_clock_tree: ring_clk insertion delay 182.2 to 240.7 ps, spread 58.5 ps
    check_clock_tree: clk worst local skew 40.5 ps over the 1998 worst setup paths, at u_accumulate.bank[2].u_bank/row[7].value[89]$_SDFF_PP0_/D, slack 110.8 ps
    check_clock_tree: FAIL: clk local skew over the 30.0 ps budget

The worst path runs from ``u_accumulate.bank[2].u_bank/port0_select[7]`` into row 7. The launch clock reaches
it through the register tree and its delay buffer at 272.4 ps, the capture clock through the row's clock gate
and two buffers at 230.3 ps, 42.1 ps apart, less 1.6 ps of reconvergence credit (SS, without derates and
uncertainty, which OpenSTA's clock skew would otherwise include). The tree builder does not balance the gated row branches against the ungated registers. Setup
signs off with this skew at +3.6 ps, but the specification's stage budget assumed 30 ps, so the miss is
listed in ``signoff/pending``. A first version of the check counted the 30 ps setup uncertainty into the
skew (70.5 ps) and was corrected before this record. The check was seen to fail on the
placed database before the tree, where clk drives 4,106 sinks (``check_clock_tree_placed.txt``).

Open after this run:

- Local skew on clk: 40.5 ps against the 30 ps budget (above). Balancing the gated row branches, for
  example by useful-skew buffers on the row gates' leaves, has not been tried.
- Cell count: 87,403 standard cells in the final layout (80,468 placed) at C = 8, against about 50,000
  planned.
- About 20 BUFx2 cells fed by tie cells drive the kept hierarchy's unused stamp and waited nets.
- Mutant survivor 95 (spe_drain.sv:90) is equivalent in function mode by simulation (bench-02), with no
  formal proof.
- Why route-04's global route stage lost 15 ps of setup and 22 ps of hold after its last repair is still
  not analysed; the ECO now absorbs it.
