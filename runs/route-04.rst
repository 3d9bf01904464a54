route-04: the whole flow from a clean checkout
==============================================

``git clone`` of main into an empty folder with an empty build folder, then ``make place`` and ``make all``
(synthesis to GDS and the hand-off views) in that clone, at commit b51053a for the stages up to the detailed
route and at the commit that adds this record for the ECO and later stages, which the clone pulled before
each restart of the ECO stage (four, listed below). Every stage up to the detailed route ran once. Then one whole
``signoff run signoff/olbia_spe.toml -j 12 --record`` and the project's own checks on the result. Flow
timing is the flow's own estimate, on extracted wires from the ECO on. Paths through SRAM pins rest on the
SRAMs' abstract, typical-only models and are estimates.

Synthesis and placement repeated route-03's exactly (the placement summary is identical), which shows that
the content-hashed stages repeat at a fixed thread count.

==================================  ==========  ==========  ==========  ==================================
Stage                               Setup SS    Hold SS     Hold FF     Note
==================================  ==========  ==========  ==========  ==================================
placement                           +10.0 ps    --          --          same as place-03
clock tree, after repair            +10.2 ps    +21.8 ps    +10.0 ps    port margin on 146 registers
clock tree, shift                   --          +22.5 ps    +12.0 ps    371 buffers with the 35 ps margin
global route, before repair         -145.1 ps   +6.0 ps     -10.0 ps
global route, end of stage          -9.8 ps     +19.0 ps    -11.7 ps    TNS -82.2 ps, hold TNS -139.8 ps
detailed route, extracted           -0.4 ps     +20.3 ps    -8.1 ps     0 markers
after the ECO (17 Vt swaps)         +2.4 ps     +20.3 ps    -8.1 ps     hold buffers planned, not added
==================================  ==========  ==========  ==========  ==================================

Hold margins
------------

route-03's sign-off missed hold on two kinds of path that had lost more than the stage margins between the
tree and the extracted layout. This run gave repair 12 ps of extra hold uncertainty on the 146 registers
that capture an input port (tree and global route stages), and 35 ps between ring_clk and clk in shift
(tree stage), on clock pins and clock pairs alone, so the sign-off SDC is unchanged
(``flow_hold_margins.txt``). The shift repair took 371 buffers. On the extracted layout the acknowledge
synchronizer is no longer among the worst shift paths, and ring_in_data[1] no longer among the worst
func paths.

Global route
------------

0 overflow, 32.7% of the resources used (``global_route_congestion.txt``). Setup repair reached +5.1 ps
before the full reroute, the reroute left 1,206 endpoints at up to -48.4 ps, and the repair after it
reached +5.1 ps again. The hold repair, legalization and incremental reroute that follow it then took the
stage to -9.8 ps, with hold at FF at -11.7 ps on scan-input paths into ``u_control`` whose capture clock
arrives about 50 ps after the launch. route-03 ended this stage at +6.8 and +10.0 ps. The stage took 78
minutes against 48. Why the last steps lost this much more than in route-03 is not analysed yet.

Detailed route
--------------

0 markers after 7 iterations (16,728, 1,914, 1,421, 19, 1, 1, 0; ``detail_route_markers.txt``), 88 minutes
on 14 threads, peak 30.4 GB.

ECO
---

On extracted wires setup missed by 0.4 ps at one endpoint and 45 pins were over the slew limit. 16 drivers
went to SLVT for slew and one cell for setup, which took setup to +2.4 ps (``eco_changes.txt``).
repair_timing's own threshold swap stopped OpenROAD with a segmentation fault in the global router's
callback on this database, so the setup swaps are made by hand along each failing path.

Hold at FF was -8.1 ps on extracted wires (scan-input paths in ``u_control``). The ECO now plans hold
buffers in its extraction sessions and inserts and routes them in a session that never extracted. The plan
(145 buffers in each mode, 290 in all, since both modes see the same scan paths) took hold at FF to
+10.0 ps on estimates. Its detailed route kept the existing wires, 488 markers after the first iteration
against 996,473 in route-03, which confirms that extraction had spoilt route-03's attempt
(``eco_hold_attempt_markers.txt``). But each iteration swept the whole die in 15 minutes, and after 208
markers the route stopped with DRT-1231 on a scan-enable pin. The retry without that net's wires restarted
at 706 markers, and it was stopped for time. The stage now writes the plan and keeps the database of the
threshold swaps.

The ECO stage was restarted four times from the routed database, each time from a new commit: after
repair_timing's segmentation fault (setup swaps by hand), after the hold-buffer route was stopped (buffers
left out), after a correction of that stage's comment, which changes its content hash, and after the hold
stage failed on a ``return`` outside a procedure in a script that openroad runs directly (now ``exit``).

Sign-off
--------

``signoff run signoff/olbia_spe.toml -j 12 --record`` in the clone: SIGNOFF FAIL, 25 checks pass, electrical
fails and slack is open (``signoff_summary.txt``, ``runs/signoff.csv``). The lock check was not applicable
in the clone's folder; ``signoff run --only lock`` in the working repository passed.

==========================  ======================================  ======================================
Figure                      route-03                                route-04
==========================  ======================================  ======================================
Setup, func, SS             +20.1 ps                                +2.4 ps
Hold, func, FF              -3.3 ps, 2 endpoints (ring_in_data)     -8.1 ps, 15 endpoints (scan inputs)
Hold, shift, FF             -17.6 ps, 3 endpoints (synchronizer)    -8.1 ps, 15 endpoints (scan inputs)
Slew, SS                    pass                                    1 pin at 329 ps (limit 320)
Clock-pin slew, TT          48.0 ps                                 47.6 ps
IR drop (estimate)          1.15% VDD, 1.68% VSS                    1.15% VDD, 1.68% VSS
Power, TT (estimate)        73.4 mW                                 73.5 mW
Wire length                 --                                      577,582 um
==========================  ======================================  ======================================

The hold margins did what they were meant to do: the port captures and the ring_clk to clk synchronizer no
longer miss. The misses left are scan-input paths in ``u_control`` that the global route stage already
showed, and the flow's extracted estimate (-8.1 ps) now equals sign-off's. Routing, DRC (69 of 345
windows), LVS, equivalence, RTL match, crossings, clocks, power, IR, coverage (99.1% lines, 98.8% branches)
and mutants (30 of 30, 19 of 20) pass. The own checks on the final netlist pass (``own_checks.txt``): scan
shift through all 8 chains (7,678 flops), the four-state reset simulation, and the floorplan and scan check
(utilization 50.53%, SLVT 1,647 of 87,258 cells, 1.89%).

Open after this run:

- Hold, 15 endpoints, and one slew pin. Both need cells added after routing. The hold-buffer route now
  keeps the existing wires but takes 15 minutes an iteration over the whole die, and it stopped on DRT-1231
  at a scan-enable pin, whose wires it then removed. The next attempts are to repair these paths before
  detailed routing (the global route stage's last hold repair and reroute lost them), and to keep the
  high-fanout scan-enable net out of the DRT-1231 retry.
- The two hold plans buffer the same 145 endpoints, since func and shift see the same scan paths: the
  shift plan should start from the func plan.
- Why the global route stage lost 15 ps of setup and 22 ps of hold after its last repair, where route-03
  lost none, is not analysed.
- Cell count: 87,258 standard cells in the final layout (80,468 placed) at C = 8, against about 50,000
  planned.
