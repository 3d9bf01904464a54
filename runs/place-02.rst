place-02: placement with timing repair meets the clock
======================================================

``make place`` at commit a846082 from a clean build folder. Setup at SS in ``func`` with 5% derates, 30 ps
of uncertainty, scan flops and the clock gates, ideal clocks and placement parasitics:

======================  ==========================  ============
Figure                  Target                      Result
======================  ==========================  ============
WNS                     no worse than -47 ps        +9.9 ps
TNS                     --                          0
placed cells            about 50,000 planned        81,073
SLVT                    at most 32% of cells        161 (0.2%)
scan flops              all but synchronizers       7,818 of 7,860
utilization (start)     48%                         47.5%
utilization (placed)    --                          48.9%
core                    1.6:1                       224.64 x 139.86 um
======================  ==========================  ============

The worst 200 endpoints are all in the accumulator banks but three in the lanes. The worst path starts at the
drain clear register, fans out to the bank, and enters the row's read-add-write logic (``worst_path.txt``)::

    u_accumulate.bank[2].u_bank/row[1].value[87]$_SDFF_PP0_/D   888.00  878.06   9.95 (MET)

A run before the repair margin was raised had its worst path from the word registers to the lane FIFOs
(``u_weight_buffer.data_select`` to ``lane[*].entry_row``) at +2.8 ps, so both long-wire stages that the
review budgeted at 720 ps are close. Every crossing path meets its 937.5 ps bound with about 760 ps to spare.

Run times at eight threads: synthesis 99 s, scan swap 14 s, floorplan and grid 9 s, global placement
1,134 s, placement with repair 458 s. The floorplan check passes on this database and ``signoff run --early``
gives PARTIAL with lock, placement, constrained, exceptions and sdc passing.

Not checked by this run: hold, the FF corner, the shift mode's timing, clock tree, routing, congestion and IR
drop. The south-east quarter of the core holds few cells (``placed.png``), because the two fences hold most of
the logic west of the parameter SRAM. Global-route congestion has not been looked at yet.

``.ci/run`` on a fresh clone of commit 77d1388, with an empty HOME, rebuilt the same database in 36 minutes
and gave the same figures (WNS +9.9 ps, 81,073 cells), so the flow repeats at its pinned thread count.
