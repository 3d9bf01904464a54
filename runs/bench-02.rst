bench-02: the surviving drain mutant
=====================================

``signoff run signoff/olbia_spe.toml --only mutants -j 3`` at commit b51053a left one survivor in the
control draw, as route-03's whole run did::

    PASS  mutants      2 of 2 items passed, 242 s
            note: survivor 95 (control): rtl/spe_drain.sv:90: 'clear_row != ROWS' stuck at 0, in the logic of u_drain.drain_en

The mutant holds drain_en at 0 while the file is cleared after reset. It looks as if the file is then never
cleared, and the resets run already has the test that would catch that: reset in mid-traffic, from a random
start, followed by a layer with exact results. That run passes on the mutant, because the clear does not
depend on drain_en. ``spe_accumulate`` forms each bank's clear as
``drain_all | (drain_en & drain_clear & (drain_bank == g))``, and drain_all still rises for the C clear cycles,
so every row is zeroed exactly as before.

What drain_en adds during the clear has no effect at the ports:

* The drain read register is loaded with the row being cleared. It is read only in the cycle after a drain read
  with drain_all low, which loads it again first, so the value taken during the clear is never used.
* The row being cleared is also selected onto the port 1 read mux. That mux only feeds a row write while port 1
  is active, and no bank port is active during the clear, since the core has just been reset and the DMA and
  West ports are held. The bank asserts that no drain meets an active port, and that assertion held in the
  runs below that were built with it.
* The drain's own bookkeeping (row_arriving and the channel buffer count) uses ``drain_en & ~drain_all``, which
  is 0 in both designs during the clear.

The only visible difference needs scan_en at 1 while the file is cleared: the row clocks then run in every
cycle and the other rows take the read mux's value. The interface specification (Ports) holds scan_en at 0 in
functional use, and signoff holds it at 0 under ``[[inserted]]``, so no legal stimulus shows the mutant. The
mutant is therefore equivalent, and no test was added for it. signoff still counts it as a survivor, so the
control draw stays at 19 of 20, which meets the bar of 14.

The claim was checked by simulation outside the repository. The bench's dut was replaced by a wrapper that
holds the design and the mutant, with their modules renamed, on the same inputs, and that compares every
output at each edge of clk and ring_clk after the first reset, and the 32 accumulator rows in every clk
cycle. Both copies start from the same state (all zeros, then all ones), so any difference comes from the
mutant alone.

===========  ===========  ==============  ================  ===================
Start        Runs passed  Output samples  Port differences  Cycles, rows differ
===========  ===========  ==============  ================  ===================
all zeros    11 of 11     134,807         0                 0
all ones     11 of 11     134,807         0                 0
===========  ===========  ==============  ================  ===================

The resets run clears the file 28 times. At each reset in mid-traffic the file held partial sums (12, 19 and
17 of 32 rows nonzero in the three cases), and both copies read 0 rows nonzero when the clear ended::

    LOCKSTEP core reset at 5292.7 ns: 19 of 32 rows nonzero in the real file, 19 in the mutant's
    LOCKSTEP clear 3 ended at 5341.4 ns: 0 rows nonzero in the real file, 0 in the mutant's

The resets, random and ring runs were repeated from both starts with the RTL's assertions built in, and
passed with the same result. The mutant alone, built with the assertions, also passes the resets run from
signoff's random start (seed 11). From independent random starts the two copies differ in the rows until the
first clear ends, and in out_tdata while out_tvalid is 0 until the first beat loads it. A control with the
design on both sides differs in exactly the same samples (431 in the random run), so none of these comes from
the mutant.

Not checked: a formal proof of equivalence. It needs the invariant that no bank port is active during the
clear, which only the bank's assertion covers, in simulation.
