cts-01: first clock tree, and a global route that failed after repair
=====================================================================

A trial of the clock tree and global-route stages on a copy of the place-02 style database (flow of commit
9e14ae6 before its last fixes, the netlist before the assertion change), in a scratch folder, to find the
tools' traps before the real run.

The tree builder first stopped on a dummy load cell that the LEF lacks::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx5p33_ASAP7_75t_L.

``-dont_use_dummy_load`` cured that. Reading the constraints again in the session that had built the tree
then crashed the timer (signal 11 in ``sta::Sta::delaysInvalidFromFanin``), so the tree is now saved
(``6_1_tree.odb``) and timed and repaired in a fresh session (``flow/cts_repair.tcl``).

With the SRAM clock pins held off the tree and joined to the nearest ungated leaf after it, each SRAM landed 8
to 47 um from its leaf buffer. Insertion delay at SS is about 300 ps to the registers and 145 ps to the clock
gates, which sit on the tree's first levels (``skew_after_tree.txt``). Hold at FF was the larger repair: the
input ports' registers are clocked up to 40 ps after the mean arrival that their zero minimum input delay
counts from (``port_hold_path.txt``), and adjacent scan flops share no logic to absorb skew.

=========================  ===============  ===============
Figure                     After the tree   After repair
=========================  ===============  ===============
setup WNS, SS              -43.1 ps         +10.2 ps
hold WNS, SS               -88.2 ps         +22.4 ps
hold WNS, FF               -70.6 ps         +6.9 ps
hold buffers               --               5,135
=========================  ===============  ===============

Hold repair took 25 minutes of the stage's 35 at eight threads.

Global routing had no overflow on its first pass (26% of resources used, M7 at 0.5%), setup at SS read
-34.8 ps on the routed estimate, and repair took it back. The incremental reroute after repair then stopped::

    [ERROR GRT-0116] Global routing finished with congestion.

The global-route stage now ends the incremental pass with congestion allowed and routes every net again from
scratch, which a test on this database showed to run cleanly. Detailed routing was not reached in this trial.
