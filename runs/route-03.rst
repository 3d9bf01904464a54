route-03: third pass, clean detailed route, signed off but for hold
=====================================================================

``make gds views`` from place-03's clock-tree database (commit e09fcb2's flow for the stages up to the
tree), with the global route stage of commit e670c68, which repairs setup and hold after its full reroute,
and the ECO and stream stages of commits 3bacab2, cfc8cc8 and the commit that adds this record. Then one
whole ``signoff run signoff/olbia_spe.toml -j 12 --record`` (``runs/signoff.csv``) and the project's own
checks (``make scan-sim four-state-sim check-final``). Flow timing below is from the flow's own estimates,
on extracted wires from the ECO on; sign-off's figures are its own. Paths through SRAM pins rest on the
SRAMs' abstract, typical-only models and are estimates.

==================================  ==========  ==========  ==========  ==================================
Stage                               Setup SS    Hold SS     Hold FF     Note
==================================  ==========  ==========  ==========  ==================================
clock tree, after repair            +10.2 ps    +21.8 ps    +10.0 ps    place-03
global route, before repair         -99.1 ps    +18.8 ps    -1.3 ps     TNS -70,795 ps
global route, end of stage          +6.8 ps     +22.7 ps    +10.0 ps    after the full reroute and repair
detailed route, extracted           +9.1 ps     +18.0 ps    +3.1 ps     0 markers
after the ECO (15 Vt swaps)         +20.1 ps    +18.0 ps    +3.1 ps     0 slew misses (58 before)
shift mode, extracted               --          +1.5 ps     -17.6 ps    one endpoint, no cell added
==================================  ==========  ==========  ==========  ==================================

Global route
------------

0 overflow, 32.7% of the resources used (M2 51%, M3 45%, M4 42%; ``global_route_congestion.txt``). Repair
before the reroute took setup from -99.1 ps to +6.0 ps (1,410 resizes, 88 buffers) and hold to +10.0 ps; the
reroute left 218 endpoints at up to -32.6 ps, and the repair after it, new in this run, took them to +6.8 ps
with 10 resizes and 2 cells, and hold to +10.0 ps with 423 buffers (``global_route_slack.txt``). This is
the fault that stopped route-02 (-159.8 ps after the reroute), now closed inside the stage. The stage took
48 minutes.

Detailed route
--------------

64 iterations allowed, 14 threads: 15,705 markers after the first iteration, then 1,766, 1,276, 34, 2, 2
and 0 after the seventh (``detail_route_markers.txt``), in 94 minutes at a peak of 29.9 GB. The fences were
left at 55% (the accumulator file's fence holds 60% of its area after the tree, measured on the tree's
database); lowering them was not needed for a clean route.

ECO
---

On extracted wires the routed block met setup (+9.1 ps) and func hold (+3.1 ps at FF), but 58 pins on 15
nets were over the 320 ps slew limit at SS, up to 363 ps (``eco_before_electrical.txt``). The stage's first
form, which buffers and routes the changed nets again, added 38 cells (23 for slew, 15 for a hold margin of
5 ps) and its detailed route went to 996,473 markers after 30% of the first iteration; it was stopped. The
cause is not found. The stage now swaps the driver of each slew miss to its SLVT twin, which keeps footprint
and wires (``eco_changes.txt``): 15 swaps left no slew miss and took setup to +20.1 ps.

The first whole sign-off run on that result found the routed database dirty (405 to 4,249 corner-spacing
markers a layer) and 30,162 V1.M2.EN.2 markers in the GDS, against a detailed route that had ended clean.
Its note named the cause: ``extract_parasitics`` drops the router's patch wires, and the ECO had written
its database after extracting. The ECO's timing session now writes only the swap list, and
``flow/eco_apply.tcl`` makes the swaps on the routed database in a session that extracts nothing. The
second run then passed routing and every judged DRC rule (``signoff_first_run.txt`` holds the first run's
summary).

GDS stream
----------

KLayout drew a few of the router's routes, a few nanometres long and with an end extension of 0, shorter
than OpenROAD does. The stream now goes from a copy of the DEF in which ``flow/def_stream_ends.py`` writes
such routes as the rectangles that the database holds (six in this layout). A first version of the script
dropped one of them by mistake, which lvs and drc found as one missing M2 wire at (108.871, 66.375) um; the
present version was checked by ``signoff run --only drc,lvs`` (both pass) before the whole run. The stream
check counts vias by name, since the DEF now writes stacked vias in a row (935,889 vias in both).

Sign-off
--------

See the summary at the end of this record (``signoff_summary.txt``). The own checks on the final netlist
pass: scan shift through all 8 chains (7,678 flops), the four-state reset simulation, and the floorplan and
scan check (utilization 50.47% now, SLVT 1,981 of 87,010 cells, 2.28%, reserved M7 tracks free).

Open after this run:

- Hold: func -3.3 ps at FF on 2 endpoints (ring_in_data[1] into ``u_control.access_write_data[1]``), which
  the flow's estimate put at +3.1 ps, and shift -17.6 ps at FF and -9.6 ps at TT on the ring_clk to clk
  acknowledge synchronizer, which shift times as a synchronous path. The flow estimate saw the shift miss
  (``eco_shift_worst_hold.txt``). Each needs a hold buffer, which the ECO cannot add until its detailed route
  of new cells works.
- Cell count: 87,010 standard cells in the final layout (80,468 placed) at C = 8, against about 50,000
  planned.
- The lane and bank stamp registers are gone from the final netlist (no flop of that name), but about
  twenty BUFx2 cells fed by tie cells still drive the kept hierarchy's unused stamp and waited nets.
