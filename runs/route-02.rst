route-02: second pass, stopped at global route
==============================================

``make global_route`` at commit 5aae1d4, on the frozen RTL. The run took route-01's sign-off misses into the
flow: synthesis that keeps the RTL's registers, a buffer on every data port, smaller clock leaves with a leaf
buffer of its own for each SRAM, hold repair in the shift mode, and a global route that keeps off M2 and M3.
It was stopped after global routing, because the full reroute at the end of that stage undid the setup repair
(-159.8 ps). Timing below is from the flow's own estimates at SS and FF in ``func``, unless the shift mode
is named.

==================================  ==========  ==========  ==========  ==================
Stage                               Setup SS    Hold SS     Hold FF     Note
==================================  ==========  ==========  ==========  ==================
placement (ideal clocks)            +11.1 ps    --          --          80,173 cells
clock tree, before repair           -25.1 ps    -39.7 ps    -33.8 ps
clock tree, after repair            +9.2 ps     +17.8 ps    +3.7 ps     4,188 hold buffers
shift mode, before its repair       --          -50.4 ps    -32.5 ps
shift mode, after its repair        --          +17.8 ps    +12.0 ps    211 hold buffers
global route, before repair         -174.6 ps   -33.8 ps    -48.5 ps    TNS -96,711 ps
global route, after repair          +5.0 ps     --          +10.0 ps    before the reroute
global route, after full reroute    -159.8 ps   +13.8 ps    -6.0 ps     TNS -142,540 ps
==================================  ==========  ==========  ==========  ==================

What changed against route-01
-----------------------------

- Synthesis removes the lane and bank stamp registers, which feed only an RTL assertion, across the kept
  module ports, keeps the state machines' encodings and merges no equal registers. The rtl check on the placed
  database fell from 365 to 187 failing registers (``rtl_check.txt``). The rest came from register arrays,
  whose flops were made after the registers had been marked to keep, so that some were merged or lost their
  names. Synthesis at commit 61c8487 maps the arrays first and passes the rtl check (7 of 7 items), with
  equiv, on its scanned database. Flops fell from 7,860 to 7,741 (route-02) and 7,720 (61c8487).
- The floorplan places the frozen outline. The smaller netlist gives a starting utilization of 47.3%.
- Every data port has a buffer of its own (130 inputs, 54 outputs). The rst_n buffer starts on its pin under
  the accumulator fence, and the first placement failed on it (DPL-0036) until port buffers that start under a
  fence join it.
- Clock leaves hold 20 sinks within 25 um (24 within 40 before), each SRAM gets a leaf buffer of its own beside
  the nearest register leaf, and clock wires over 60 um are buffered. The clock-pin slews over 60 ps at the
  slow corner, estimated on the tree, fell from 136 (route-01's tree) to 1 (60.8 ps,
  ``cts_clock_slew.txt``).
- A session after the functional repair repairs hold in the shift mode (``cts_shift_slack.txt``).

Global route
------------

With adjustments of 0.65 on M2, 0.5 on M3 and 0.3 above, the route used 33.6% of the resources with no
overflow (``global_route_congestion.txt``). Repair took setup from -174.6 ps to +5.0 ps with 545 resizes
(468 of them Vt swaps) and 72 buffers, and hold to +10.0 ps with 336 buffers. The full reroute that follows,
which route-01 needed to clear the incremental route's overflow, then left setup at -159.8 ps. The worst paths
run from ``drain_clear`` into the accumulator bank rows, with a 163.5 ps stage on a BUFx12f that drives a
22 fF net into bank 2 and a launch clock 43 ps later than the capture clock of the gated rows
(``global_route_worst_setup.txt``). One pin is 2.7 ps over the slew limit after the last slew repair.

The stage now repairs setup and hold as well as slew after the full reroute. Whether the long nets into the
banks lie on the resistive lower layers after the reroute has not been read from the routes.

Not run
-------

Detailed route, fill, GDS, views and the sign-off run were not started on this database, since its setup
slack rules out a closing result. Two detailed-route iterations were run on it apart from the flow (10
threads): 16,499 markers after the first and 2,058 after the second, 888 of them on nets inside the
accumulator banks. layers-01 measured the same layer adjustments on route-01's database. The clock-tree repair (37 minutes) and the global route (53 minutes)
took longer than route-01's (26 and 34 minutes), while other runs shared the machine.
