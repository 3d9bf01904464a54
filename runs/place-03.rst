place-03: placement of the synthesis that keeps every RTL register
==================================================================

``make place check-floorplan ci-flow early-test`` at commit e670c68, whose synthesis maps the register arrays
before the flops are marked to keep and removes flops left without a load after mapping. The same synthesis,
swapped to scan flops, passes signoff's rtl (7 of 7 items) and equiv checks (see route-02).

==========================  ==============  ==============
Figure                      route-02        place-03
==========================  ==============  ==============
Synthesized cells           78,939          79,273
Flops                       7,741           7,720
Starting utilization        47.30%          47.35%
Placed cells                80,173          80,468
SLVT                        572 (0.7%)      558 (0.7%)
Worst setup slack, SS       +11.1 ps        +10.0 ps
TNS                         0               0
==========================  ==============  ==============

The floorplan and scan check passes, and so do the flow's gates on the floorplan and global placement and
signoff's early run (lock, placement, exceptions, constrained, sdc) on the placed database. The clock-tree stage of
this netlist then finished with setup +10.2 ps at SS, hold +21.8 ps at SS and +10.0 ps at FF in func, shift
hold +22.5 and +12.0 ps, and no register clock pin over 60 ps at the slow corner (``cts_slack.txt``,
``cts_shift_slack.txt``, ``cts_clock_slew.txt``). Global routing and the later stages have not run.
