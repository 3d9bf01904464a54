olbia_spe integration notes
===========================

olbia_spe is delivered as a hard block for one convolution core of the NPU. This page tells you what the
views contain and what the top level must provide around the block. The block's function and ports are in
``doc/interface.rst``, and its floorplan and clocking in ``doc/specification.rst``.

Views
-----

``make gds views`` builds every view from a clean checkout:

==========================================  =====================================================================
File                                        Contents
==========================================  =====================================================================
build/flow/9_final.gds                      Layout, with the kit's cells as instances and the SRAMs as empty
                                            cells
build/flow/9_final.v                        Netlist, without fill, decap and tap cells
build/views/olbia_spe.lef                   Abstract: pins, obstructions and the supply straps
build/views/olbia_spe_slow.lib              Timing model in ``func`` at SS, 0.63 V, 100 C
build/views/olbia_spe_fast.lib              Timing model in ``func`` at FF
build/views/olbia_spe_shift_slow.lib        Timing model in ``shift`` at SS
build/views/olbia_spe_shift_fast.lib        Timing model in ``shift`` at FF
build/views/olbia_spe_shift_*_clocks.txt    Slack of the paths between clk and ring_clk in ``shift``, by corner
build/views/olbia_spe_slow.spef             Parasitics of the routed block, written in the slow session
build/views/olbia_spe_fast.spef             The same in the fast session (the kit has one RC set, so they are
                                            equal)
build/views/olbia_spe.sdc                   The functional constraints as read on the routed block
build/views/olbia_spe_shift.sdc             The scan shift constraints as read on the routed block
==========================================  =====================================================================

Each timing model is written in an OpenROAD session that has only its own corner and mode loaded, and from
that mode's constraints without set_driving_cell, so that neither the other corner's delays nor the
constraint's driver are folded into the arcs. The SRAMs have only a typical view, so every arc through an SRAM
pin is an estimate.

Outline, pins and layers
------------------------

The die is 226.80 x 142.02 um and fixed. Pins are on M5 on the north and south edges and on M4 on the east
and west edges, each interface contiguous on its edge in the order that ``flow/pins.tcl`` gives. The block uses
M1 to M7 for signals. Every third M7 track from the die's west edge is left free of block metal for the NPU's
activation bus, and the LEF's M7 obstruction leaves those tracks open. M8 and M9 carry only power.

Power
-----

VDD and VSS are pins on the block's M9 straps (1.6 um wide, 10.8 um pitch). Connect them from above over the
whole block, not at its edge. The limit of 2% static drop per rail is the whole budget of the specification.
The block's own share is the figure in the sign-off run's ``ir`` check, and the top's grid and bumps must stay
within what is left, because the drops add.

Clocks and resets
-----------------

clk and ring_clk enter on the south edge. The insertion delay of each tree is in the timing models, so balance
the top's clock to the pins with the models loaded, one corner at a time. Port budgets are counted from the
mean clock arrival at the block's registers, which the models carry. Assert rst_n and ring_rst_n together at
power-up, each for at least 40 ns with both clocks running.

Test
----

Eight scan chains run from scan_in[i] to scan_out[i]: chains 0 to 6 on clk and chain 7 on ring_clk. Set
test_mode to 1 for scan, which bypasses the reset synchronizers, and shift with scan_en at 1 and both clocks
from one 100 MHz source. Each chain inverts once a flop, so a chain of odd length inverts overall. Keep
scan_en and test_mode at 0 in functional use.

Time the scan ports with the shift models and the shift SDC. The shift constraints treat clk and ring_clk as
one tester clock with no skew between the two pins, and the block has register paths between the two trees
(the synchronizers and the start handshake's held shape) that no model carries. In scan, keep the ring_clk pin
at most 64 ps after the clk pin and the clk pin at most 29 ps after the ring_clk pin. These are the worst hold
slacks of those paths at FF in route-08, net of the shift constraints' 8 ps of hold uncertainty (114 and 90 ps
at SS, ``olbia_spe_shift_*_clocks.txt``). Setup between the trees has more than 9.6 ns of slack and does not
bind. TT was not reported.
