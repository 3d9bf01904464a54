bench-01: testbench, coverage and mutants
=========================================

``signoff run signoff/olbia_spe.toml --only design,bench,coverage,mutants`` at commit 6d0a20d, and
``scripts/bench_assertions.py``, which repeats every run with the RTL's own assertions enabled.

=========================  ==================  ===========================
Figure                     Limit               Result
=========================  ==================  ===========================
bench runs                 all pass            11 of 11
bench_tile_cycles          at most 640         612
lines                      at least 90%        99.05%
branches                   at least 90%        98.77%
mutants, all               26 of 30            30 of 30 (one set aside)
mutants, control           14 of 20            19 of 20
=========================  ==================  ===========================

The worst pass of the sustained workload is the first, at 612 cycles. The bench cannot see the SRAM read, so
it counts from the latest of the tile's last DMA word, the pixel group's last West word and the previous pass's
last East beat. For the first pass this counts more than the definition does. For later passes it can count up
to the drain-to-port latency less, but those passes measure 606 or fewer.

The first mutant draw left four survivors, which got new tests: three lanes on one bank with a cycle bound (the
arbiter's rotation), PASSES read while passes drain (its crossing), exact-result layers after each reset from
a random start (the file clear), and the clock gate's test enable, which signoff sets aside because scan_en is
held at 0 under ``[[inserted]]``. Draws with ``--seed 1`` and ``--seed 2`` give 28 and 30 of 30. Their remaining
survivors are an error and a clear in the same cycle (not visible at the ports and not ordered by the
interface), a bypassed reset synchronizer into the ring domain (which only shortens a latency that the
interface bounds from above), and one mutant whose equivalence proof timed out.

``scripts/bench_assertions.py`` was seen to fail: with the eight-cycle bound in ``spe_acc_bank`` cut to five,
10 of 11 runs stopped on the assertion. Random-state starts with seeds 1, 2 and 5 to 8 then stopped at time 0 on
RTL assertions that were gated on a reset which is itself random before rst_n has been clocked in. Each check
block now waits until its module has sampled its reset once (a simulation-only flag outside synthesis). Moving
one assertion out of a clocked block changed ABC's mapping (79,484 to 79,606 cells), so the flow was run
again from synthesis. The script runs every entry as listed, from all ones and from seeds 1 to 8:
111 runs pass, and its built-in fault run (the bound cut to five) stops 10 of 11 runs on the assertion.
