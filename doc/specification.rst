olbia_spe specification
=======================

olbia_spe is the sparse pointwise convolution engine of one convolution core of the NPU. It applies
compressed-column INT8 weights to a group of four pixels at a time, accumulates 24-bit sums in a standard-cell
register file and streams requantized INT8 results to the layer buffer. The block is hardened in ASAP7 as one
flat block of about 50,000 placed cells (planned) with nine SRAM macros, at 1,067 MHz (937.5 ps) at SS,
0.63 V, 100 C.

What the block shows at its ports and registers (data formats, stream rules, ring frames, register map, error
bits and reset behaviour) is in the interface specification. This document describes how
the block is built and why its sizes and margins are what they are.

Operation
---------

One run of an output group's weights over one pixel group is a pass. A pass has two phases. In accumulation,
fetch reads one weight word a cycle, drops zero-valued pairs and hands pair ``k`` of each word to lane ``k``.
Each lane multiplies its weight by the four pixels of the column's activation word and adds the four products
into the accumulator file, in the bank and row that the pair's output channel selects. In the drain, the file
is read out one channel every two cycles and requantized, two results a cycle, onto the East port. The drain
clears each row as it reads it, so every pass starts from zero. The bias is added in the requantizer, which
gives the same result modulo 2^24 as starting from it.

The sequencer runs the passes of a layer in the order that the interface specification gives, and starts a
pass only when its weight tile, its activation bank and the layer's parameter block are complete and the
previous drain has read its last row.

Units
-----

=====================  =======================  ===============================================================
Unit                   Module                   Contents
=====================  =======================  ===============================================================
DMA port               spe_dma_port             Pin registers, registered ready, two-entry skid buffer, tag split
West port              spe_act_port             Pin registers, registered ready, two-entry skid buffer
weight buffer          spe_weight_buffer        Four 256x64 SRAMs as ping-pong buffers A (0, 1) and B (2, 3),
                                                tile length and state per buffer, word registers at the pins
parameter buffer       spe_param_buffer         One 256x64 SRAM, word count, shift check
activation buffer      spe_act_buffer           Four 256x32 banks, state and word count per bank
fetch                  spe_fetch                Weight reads, word buffer ahead of unpack, zero drop, column
                                                count, four-slot activation window with reference counts
lane (x4)              spe_lane                 Eight-entry FIFO, operand register, four signed 8x8 multipliers,
                                                product register
bank arbiter           spe_bank_arbiter         At most two lanes a bank a cycle, rotating priority
crossbar               spe_crossbar             Lane products to bank ports, port registers at the bank
accumulator bank (x4)  spe_acc_bank             C rows of 4 x 24-bit wrapping registers, two read-add-write
                                                ports, drain read with clear, a clock gate per row
drain                  spe_drain                Walks the group's channels, reads rows and parameter words
requantizer (x2)       spe_requant              Five stages: bias add, 24x16 multiply in two stages, shift,
                                                round, zero point and saturation
output port            spe_out_port             East output and skid registers, loaded by out_tready
sequencer              spe_sequencer            Pass order, buffer and bank release, pass count, length checks
error bits             spe_error_status         Sticky ERRORS bits 0 to 6
ring and registers     spe_control,             Ring node, register file, start and clear handshakes, status
                       spe_ring_node,           synchronizers, PASSES handshake, reset synchronizers
                       spe_register_file,
                       spe_cdc_*
wrappers               spe_sram_*,              SRAM macros, the kit's integrated clock gate, two-flop
                       spe_clock_gate,          synchronizer and reset synchronizer
                       spe_sync2,
                       spe_reset_sync
=====================  =======================  ===============================================================

Accumulation pipeline
~~~~~~~~~~~~~~~~~~~~~

Edges are counted from the SRAM read of a weight word.

====  =====================================================================================
Edge  Stage
====  =====================================================================================
0     Weight SRAM captures the read address
1     Word register at the SRAM pins
2     Unpack, zero drop, FIFO write (an empty FIFO is bypassed)
3     Arbitration and pop into the operand register (weight, activation from the window, row)
4     Four products registered in the lane
5     Crossbar, port register at the bank
6     Read-add-write, accumulator row updated
====  =====================================================================================

A pair whose lane does not wait reaches the file six cycles after its read, inside the eight that the
architecture allows. An immediate assertion in ``spe_accumulate`` checks the bound on every pair that did not
wait. Read-add-write takes one cycle a port. When both ports of a bank hit one row in one cycle, the two products
are merged into a three-input add, so a product from any lane can update the same channel in the next cycle
without forwarding.

Fetch reads a word only when every lane FIFO has room for it and for every word already read and not yet
unpacked. Words that arrive before their column's activation is in the window wait in a four-word buffer
ahead of unpack. A window slot is reloaded only when no FIFO entry or operand refers to it any more. Immediate
assertions check that no slot is written while in use and that no word is unpacked before its slot holds its
column.

Drain and requantization
~~~~~~~~~~~~~~~~~~~~~~~~

The drain reads row ``i div 4`` of bank ``i mod 4`` and the parameter word at ``base + i`` for channel ``i`` of
the group, and sends pixels 0 and 1, then 2 and 3, through the two requantizers. A group of width ``W`` takes
``2W`` cycles plus the pipeline latency. The requantizer computes the result of the interface specification in
five stages. An illegal shift needs no separate path: S = 0 wraps the shift amount and S of 40 or more shifts
past the product, so only sign bits remain, the rounding increment cancels them and the result is the zero
point. The drain and requantizers hold while the East skid register is full, and out_tready loads the output
and skid registers directly, because a registered ready would lose a beat or halve the drain rate.

Memories
--------

==================  ================  =====  ===============================================
Memory              Macro             Count  Instances
==================  ================  =====  ===============================================
weight buffer       fakeram_256x64    4      u_weight_buffer.gen_sram[0..3].u_sram.u_macro
parameter buffer    fakeram_256x64    1      u_param_buffer.u_sram.u_macro
activation banks    fakeram7_256x32   4      u_act_buffer.gen_sram[0..3].u_sram.u_macro
==================  ================  =====  ===============================================

Every SRAM output goes to a register with no logic in front of it, clocked through a clock gate only in the
cycle after a read. The macros have a typical view only. They are timed with a 10% derate, so every timing
figure through an SRAM pin is an estimate.

Clocks, resets and modes
------------------------

==========  ==========  =================================
Clock       func        shift
==========  ==========  =================================
clk         0.9375 ns   10 ns
ring_clk    10 ns       10 ns
==========  ==========  =================================

The two clocks are asynchronous. Configuration and start cross into clk as held values qualified by a
synchronized request and acknowledge, the status and error bits cross through two-flop synchronizers, and the
PASSES counter crosses as a held value with its own handshake. The pending start lives in the ring domain, in
logic that rst_n does not clear, and is sent only when the core side is out of reset and idle.

Each reset goes through a two-flop synchronizer with no asynchronous clear into its own domain and into the
other, where it clears only that side's crossings. Both edges of every internal reset are therefore
synchronous. ASAP7 scan flops have no asynchronous reset in any case. The minimum length of either reset is
40 ns (four ring_clk periods) with both clocks running. The ring side needs a little over one ring_clk period
after its synchronizer has caught the reset, so 40 ns leaves margin. The core needs three clk cycles to assert
its reset and then clears the accumulator file in C cycles after release. In ``func``, scan_en and test_mode are
0. In ``shift``, test_mode is 1 and bypasses the reset synchronizers, and scan_en is left free so that both
shift and capture paths are timed at 10 ns.

DFT
---

The flow swaps every functional flop for a scan flop of the same drive, except the 42 synchronizer flops, and
stitches eight chains by location after global placement: seven on clk, each a west-to-east strip of the core
clock's flops (1,077 or 1,078), and one of 139 flops on ring_clk, so that no chain crosses clocks and none
needs a lockup latch. Each chain runs north through the west half of its strip and back south through the east
half, so both of its ends lie near the test pins on the south edge. ASAP7's SDFH flops have only QN, so a chain
inverts once a flop, and a chain of odd length inverts overall. Clock gates are the kit's ICG cells, whose test
enable is scan_en. scan_out is tied low in the RTL, and the stitch replaces those ties.

Clock tree
----------

Each clock gets one tree of LVT buffers (BUFx4 to BUFx12f), with leaves of up to 24 sinks inside 40 um. The
SRAM clock pins are taken off clk before the tree is built and each is then joined to the ungated leaf of the
core tree nearest its pin. Left on clk, the tree builder gives the macros a tree of their own, which clocks
them well ahead of the registers that face them and turns their hold margin into a large repair. The
accumulator rows, the SRAM word registers and the window are behind the kit's clock gates, which sit at the
level of the macros in the tree, so a gate's enable path sees about 150 ps less clock than its launching flop.
The upper half of each tree's levels, the trunks, carries the tree builder's non-default rule of double
spacing; the leaf nets route at the default rule.

The tree builder balances its own levels but not the clock-gate subtrees against each other or against the
ungated registers. On route-05's tree the gated accumulator rows arrived in steps of about 15 ps and the ungated
registers spread over 30 ps, which gave 40.5 ps of local skew on setup paths and up to 50 ps between neighbouring
flops on scan hold paths at FF. A balancing pass (``flow/cts_balance.tcl``) therefore follows the tree, in a
session of its own at SS on placement estimates with the clock wires at M5's values. It sets a target at the 98th
percentile of clk's sink arrivals and walks down from the root: a branch whose latest sink, with the delay
already added above it, is early of the target by at least half a buffer's delay gets the nearest number of
BUFx2 buffers at its input, as high in the tree as the whole branch is early. Registers hung directly on a trunk
net are gathered behind a chain of their own. Delay is only added, never removed, and the pass repeats on fresh
arrivals until no branch is early by half a buffer. The latest 2% of the sinks are left late rather than delaying
every other register to meet them. ring_clk, with 168 sinks within 24 ps, is not balanced.

The tree is timed in a fresh session with the port budgets moved onto the propagated clocks, then repaired for
setup at SS, for hold at SS and FF, and once more for hold with scan_en free so that every shift path is
covered.

``scripts/check_clock_tree.tcl`` (``make check-clock-tree``) checks the final tree at SS on the hand-off SPEF,
with the OCV derates and the clock uncertainty removed because the stage budget (Timing) counts them apart. It fails if a clock net has
more than the 24 sinks of a leaf, or if the worst local skew on the 2,000 worst clk setup paths between
registers exceeds the 30 ps that the stage budget allows. Clock-gate enables are left out, because the gates
sit higher in the tree on purpose. It reports the insertion delay of both clocks and the skew of ring_clk
without judging them.

After global routing, slew is repaired to 15% under the 320 ps limit, because routed wires are slower than the
global route's estimate (route-06 had 40 pins up to 360 ps after detailed routing). Hold is repaired with 12 ps of margin after the tree and 10 ps after global routing. Two kinds of path lost
more than that on the way to the extracted layout in route-03, so repair gives them extra hold uncertainty
that the sign-off constraints do not carry:

====================================================  ==========  =============================================
Paths                                                 Extra       Loss seen in route-03
====================================================  ==========  =============================================
Registers that capture an input port (func)           12 ps       13.3 ps (+10.0 after global route, -3.3 at
                                                                  sign-off, ring_in_data[1])
Between ring_clk and clk (shift, tree stage)          35 ps       29.6 ps (+12.0 after the tree, -17.6
                                                                  extracted, acknowledge synchronizer)
====================================================  ==========  =============================================

The second loss comes from the two trees, which are built apart because the clocks are asynchronous in
``func``, while ``shift`` drives both from one tester clock. After detailed routing the ECO extracts the
layout in each mode, swaps drivers of slew misses to SLVT (a driver that is SLVT already goes to the next
drive strength of its function), swaps the data cells of setup misses to SLVT, and plans a BUFx2 on every
endpoint under 1 ps of hold at FF. The sign-off run reads the same extraction, and the constraints carry 8 ps
of hold uncertainty, so the margin only covers rounding. A larger margin cannot be bought this way, because
the full reroute after a buffer moves the routed block's hold by a few picoseconds either way. Both modes' plans are made on a database without the other's buffers and
often name the same pin, so a pin gets the larger of the two counts. The buffers and the resized drivers are
made on the database that was never extracted, because extraction drops the router's patch wires: they are
legalized with every other cell locked and a free site on each side of a new buffer, their nets are routed
again globally, and then every net is routed again in detail from its guides. Keeping the other nets' wires
was tried first (route-04): the router's first iterations still swept the whole die at 15 minutes each, and
the third stopped with DRT-1231 on a net that the ECO had not touched. A last pass extracts the new wires and
repairs setup and slew by threshold swaps alone, which change no wire.

Size
----

======================================  ===============  =========
Count at CHANNELS_PER_BANK = 8          Cells            Run
======================================  ===============  =========
synthesized (LVT, delay-driven ABC)     79,484           synth-01
flops                                   7,860            synth-01
placed after scan swap and repair       81,073           place-02
taps                                    3,918            place-02
======================================  ===============  =========

The plan estimated about 38,000 synthesized cells and 6,200 flops. The four accumulator banks take about
9,300 cells each and the lanes about 4,600 each. The delay-driven mapping roughly doubles the arithmetic
against an area mapping, which the row loop and the multipliers need at this clock. CHANNELS_PER_BANK accepts
6 to 12, and the 640-cycle figure is met at 8 (612 cycles in the sign-off bench) and at 10 (632 cycles,
bench-03). The parameter stays at 8, the planned value. The
file scales linearly with the parameter, and the count at 8 is already above the 50,000 placed cells planned,
so the design is off the planned cell count. Nothing is padded or cut to move it.

Floorplan
---------

The outline is a 1.6:1 rectangle at 48% starting utilization, counting standard cells and macros over the
core. From the netlist after the scan swap:

=============================  ==================
Item                           Value
=============================  ==================
standard-cell area             10,017.3 um2
macro area                     4,915.7 um2
core area at 48%               31,110 um2
exact core at 1.6:1            223.11 x 139.44 um
core on the site and row grid  224.64 x 139.86 um
starting utilization           47.5%
=============================  ==================

The width is rounded up to whole sites and tracks and the height to whole row pairs. The outline is frozen with
the RTL at this size: a die of 226.80 x 142.02 um with the core inset by 1.08 um on every side. The
floorplan stage places this outline and still derives the size from the netlist for its report. The
floorplan check fails if the outline ever moves, or if the netlist's starting utilization in it leaves the
range from 47% to 48%. The netlist of route-02, whose synthesis keeps every RTL register and drops the
assertion-only ones, gives 47.3%.

RTL freeze: the RTL is frozen at commit 88fff33, the last change to ``rtl/`` (assertions only, which synthesis
drops, so the logic is that of commit caed414, whose scan-swapped netlist gives the areas above). The outline
was frozen from those areas at commit 1de76be. A later RTL change needs a reason from a report, a review or a
failing test, written in its commit and in the run record.

All nine macros are 42 um tall with their pins on one long side (M4). Eight sit in one row against the north
core edge: from the west, activation banks A0 to A3, then weight SRAMs W0 to W3. They are paired so that two
pin sides face one channel of at least 14 um with tapped rows, and the back sides abut. The input registers,
word registers and hold buffers of each SRAM are placed in its channel. The parameter SRAM sits on the east edge
with its pins facing west, beside the drain and the requantizers. The macros block M1 to M4 only.

Below the macro row the logic follows the data flow from west to east: fetch and the window under the macro
row, the four lanes in the west, the accumulator file as one contiguous placement region directly east of the
lanes, then the drain, the requantizers and the East port registers. The ring node, crossings and test control
sit in the south-west near the south pins. The product buses run east and west on M4 and M6, so the reserved
M7 tracks, which run north and south, do not take their best layer.

The lanes and the file are both fences (exclusive placement regions): the lanes from x = 1.1 to 54.2 um and
the file from 54.2 to 160.5 um, between a 13.5 um band of free rows under the macro row (SRAM registers, fetch
and window) and an 8.1 um band along the south edge (ring node, crossings, test control). Each fence is filled
to 55% by the cells that synthesis names as its own, and buffers that repair adds inside a fence join it. The
pin channels between macro pairs are 14.04 um wide, the smallest multiple of the site grid at or above the
14 um that the review found necessary for tapped rows and the SRAM's hold buffers.

Every third M7 track over the whole block is kept free of block metal by a routing blockage for the NPU's
activation bus. Signals use M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2 followpins, M5
and M6 straps, narrow M7 straps on free tracks only, and M8 and M9 straps with the block's supply pins on M9.
Static drop must stay within 2% per rail, which is 14 mV at 0.7 V.

LVT is the default for every cell, flops and clock buffers included. SLVT is used only where repair needs it,
at most 32% of cells.

Constraints and timing
----------------------

The constraints are written by mode, ``constraints/olbia_spe_func.sdc`` and ``constraints/olbia_spe_shift.sdc``,
and arranged by clock and interface. In ``func`` the clock period is 937.5 ps with 30 ps of setup and 8 ps of
hold uncertainty, 5% early and late derates on cells and nets, and 10% on the SRAMs, which have only a typical
view. Port delays are shares of the period counted from the mean clock arrival at the registers: 55% on the
North port, 40% on the West, 45% on the East, 50% of ring_clk on the ring, and 50% on the scan ports. Every
crossing between clk and ring_clk is bounded by set_max_delay of one clk period without clock latency, with
hold left out, because each crossing ends on a synchronizer's first stage or on held data qualified by one.
rst_n and ring_rst_n are bounded the same way into their synchronizers. In ``shift`` both clocks run at 10 ns,
test_mode is 1 and scan_en is free.

Of the 937.5 ps period, 30 ps is uncertainty and about 45 ps is the 5% derate, which leaves about 780 ps of
logic and wire a stage. Stages whose ends lie far apart (word register to lane FIFO, lane to the far bank) also
lose the derate on about 250 ps of unshared clock path at each end and 20 to 30 ps of local skew, so they are
budgeted at 720 ps. The loops that must close in one cycle are the read-add-write loop of each bank, the
arbitration and FIFO pop loop, and each SRAM output into its register.

Verification
------------

The reference model (``model/olbia_spe_model.py``) computes every East beat and error bit of a layer from its
stimulus, and ``tests/gen_cases.py`` writes the testbench's cases from it. The testbench
(``tb/olbia_spe_tb.sv``) was written from the interface specification. Its eleven runs cover the sustained
workload (``FIGURE tile_cycles``), groups narrower than 4C, two slices a group, window stress, East
back-pressure, every format error, the order of start and parameters, the ring, each reset alone and together,
requantization extremes with next-cycle updates on one channel, and random layers. The RTL's own assertions
(window slot reuse, unpack order, the eight-cycle bound, FIFO and port checks) run in
``scripts/bench_assertions.py``, because signoff's bench is built without assertions. It runs every entry as
listed, from an all-ones start and from random starts with seeds 1 to 8, then once with the eight-cycle bound cut
to five, where it must see the bound's assertion fire. The design review maps each
review finding to its run.

Sign-off is the ``signoff`` command on the final layout. Three short scripts of the project cover what it does
not measure. ``scripts/scan_shift_sim.py`` traces the eight chains in the final netlist and shifts a random
pattern and both flushes through all of them in Verilator with test_mode and scan_en at 1.
``scripts/four_state_sim.py`` starts the final netlist from all X in Icarus, holds both resets for 40 ns and
fails if dma_tready, act_tready, out_tvalid or ring_out_valid is ever unknown in the 2 us after release.
``scripts/check_floorplan.tcl`` holds the database to the frozen outline, the starting utilization, the macro
places and orientations, the pin sides, the chains, the SLVT share, the fences, and, once routed, to signal
metal on M2 to M7 only with every reserved M7 track left free. ``make signoff`` runs all four.
