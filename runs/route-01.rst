route-01: first pass to GDS, with a one-iteration detailed route
================================================================

``make gds DETAIL_ROUTE_ITERATIONS=1`` at commit 442e36e: the frozen RTL (commit 88fff33) through synthesis,
scan, floorplan, placement with the chains stitched, clock tree, global route with repair, one iteration of
detailed routing, fill and GDS. Timing below is from the flow's own estimates, at SS and FF in ``func``; the
sign-off figures are in the sign-off section.

==================================  ==========  ==========  ==========  ==========
Stage                               Setup SS    Hold SS     Hold FF     Cells
==================================  ==========  ==========  ==========  ==========
placement (ideal clocks)            +5.9 ps     --          --          80,847
clock tree, before repair           -42.2 ps    -60.3 ps    -55.9 ps    --
clock tree, after repair            +9.0 ps     +18.9 ps    +9.7 ps     --
global route, before repair         -22.6 ps    +9.6 ps     -0.7 ps     --
global route, after repair          +1.1 ps     +9.6 ps     +1.2 ps     --
==================================  ==========  ==========  ==========  ==========

Hold repair after the tree added 5,380 buffers and took 26 minutes of the stage's 28. Global routing used 27%
of the resources with no overflow on any layer, and M7 carries 0.3% of the demand
(``global_route_congestion.txt``). The worst setup path at global route runs from the fetch unit's word
buffer count to a lane FIFO counter (``global_route_worst_setup.txt``), one of the two long-wire stages that
the plan budgeted at 720 ps. 17 pins still broke the 320 ps slew limit after the last reroute
(``global_route_electrical.txt``), all on nets that synthesis buffered with BUFx2, because repair_design ran
before setup repair and the full reroute rather than after them.

A full detailed route (64 iterations) was started first and stopped by hand after 63 minutes: the first
iteration took 45 minutes at eight threads and ended with 14,063 markers, and the second had reached 30% in
17 minutes with 14,467, so it could not have finished in the time left for sign-off. The route was redone
with ``DETAIL_ROUTE_ITERATIONS=1`` on 14 threads, which runs the router's iterations 0 and 1 and took 75
minutes. It ended with 2,983 markers (``detail_route_markers.txt``): 1,164 end-of-line keep-outs, 821 metal
spacings, 273 shorts, 265 end-of-line spacings, 105 cut spacings and 352 to be checked again, 477 of them
against the supply nets. Signal wiring is 572 mm, almost all on M2 to M6, with 585 um on M7 and none above.
Fill covered every row with 69,676 decap and 52,100 filler cells (``final_fill.txt``), and none of the decap
cells came within M1 spacing of routing.

While the stage's setting was added to the make file, a target-specific variable leaked into every stage's
content hash and reran synthesis, scan, floorplan and global placement. Synthesis gave the same netlist
(sha256 e5461478...) and the later databases were marked current by hand, because their inputs were
unchanged; the setting is now private to its stage.

Sign-off
--------

``signoff run --only lock,design,bench,coverage,mutants,size,goals`` (while the route ran) and then every
layout, logic and timing check on ``9_final.odb`` and ``9_final.gds`` with ``--only``, so each verdict is
PARTIAL. Of the checks that had finished when this record was written:

=========================================  =====================================================================
Check                                      Result
=========================================  =====================================================================
lock, design, bench, coverage, mutants     pass: tile 612 cycles, 99.1% lines, 98.8% branches, 30/30 and 19/20
size, goals                                pass: 79,597 synthesized cells
gatesim, equiv, structure, crossings       pass
placement, macros, grid, antenna           pass (the kit has no antenna rules)
corners, parasitics                        pass
power, ir                                  pass
drc                                        81 markers in five M4, V4 and V5 rules on 69 of 345 windows
sdc, constrained, exceptions               pass
clocks                                     port-register skew passes; clock-pin slew at TT up to 98 ps on 67 pins
lvs                                        142 shorts traced in the GDS; its other six items pass
slack                                      func setup +0.4 ps at SS; hold -1.2 ps at FF (two SRAM address pins);
                                           shift hold -76 ps at SS on 196 endpoints
electrical                                 31 slew violations at SS (worst 426 ps); 13 ports without a buffer
=========================================  =====================================================================

Shift hold misses begin at rst_n and ring_rst_n: with test_mode at 1 the reset synchronizers are bypassed, and
the shift constraints time both resets as data against clocks whose trees reach the first stages late. The
flow repairs hold in ``func`` only, where those paths carry a hold false path. The next run repairs hold in
``shift`` as well, repairs slew after the last reroute, buffers the ports, and routes to the end.

routing and rtl had not finished, and are listed
as such in ``signoff/pending``. rtl had already failed on the clock-tree database of this run (365 of 7,651
registers unmatched or differing, because synthesis recoded three state machines and merged duplicate
registers), and its row says so.

The project's own checks pass on the final netlist and database: the scan shift simulation (all eight chains,
199 s), the four-state reset simulation (64 s), and the floorplan check, which now also sees 87,601 routed
signal nets on M2 to M7 with every reserved M7 track free, and 2.0% SLVT (1,747 of 87,086 cells).
