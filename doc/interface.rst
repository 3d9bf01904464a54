olbia_spe interface
===================

olbia_spe multiplies compressed-column INT8 weights by groups of four pixels and streams requantized INT8
results. Weights and requantization parameters arrive on the North DMA stream, activations on the West stream,
results leave on the East stream, and the block is configured and observed over the South register ring.
This page gives what you see at every port and register, in enough detail to verify the block from it.

``C`` below is the sizing parameter ``CHANNELS_PER_BANK`` (8 in this implementation). An output group holds
``4C`` output channels (32).

Ports
-----

======================  ====  =====  ==========  =====  ================================================
Port                    Dir   Width  Clock       Edge   Description
======================  ====  =====  ==========  =====  ================================================
clk                     in    1      --          south  Core clock, 1,067 MHz (937.5 ps)
rst_n                   in    1      async       south  Core reset, active low
ring_clk                in    1      --          south  Ring clock, 100 MHz, asynchronous to clk
ring_rst_n              in    1      async       south  Ring reset, active low
dma_tdata               in    64     clk         north  Weight or parameter word
dma_tuser               in    1      clk         north  1 for a parameter word, 0 for a weight word
dma_tlast               in    1      clk         north  Last word of a weight tile or parameter block
dma_tvalid              in    1      clk         north  AXI4-Stream valid
dma_tready              out   1      clk         north  AXI4-Stream ready
act_tdata               in    32     clk         west   Four signed INT8 pixels of one input channel
act_tlast               in    1      clk         west   Last channel of a pixel group
act_tvalid              in    1      clk         west   AXI4-Stream valid
act_tready              out   1      clk         west   AXI4-Stream ready
out_tdata               out   16     clk         east   Two INT8 results
out_tuser               out   9      clk         east   Output channel [7:0] and pixel pair [8]
out_tlast               out   1      clk         east   Last result of a pass
out_tvalid              out   1      clk         east   AXI4-Stream valid
out_tready              in    1      clk         east   AXI4-Stream ready
ring_in_data            in    16     ring_clk    south  Ring beat from the previous node
ring_in_valid           in    1      ring_clk    south  Ring beat valid
ring_out_data           out   16     ring_clk    south  Ring beat to the next node
ring_out_valid          out   1      ring_clk    south  Ring beat valid
scan_en                 in    1      --          south  Scan shift enable, 0 in functional use
test_mode               in    1      --          south  Test mode, 0 in functional use
scan_in                 in    8      --          south  Scan chain inputs (chains 0 to 6 on clk, 7 on ring_clk)
scan_out                out   8      --          south  Scan chain outputs
======================  ====  =====  ==========  =====  ================================================

The three streams follow AXI4-Stream: a beat moves at a rising edge of clk where valid and ready are both 1.
Once out_tvalid is 1, out_tvalid, out_tdata, out_tuser and out_tlast hold until a beat moves. The block samples
every input on the rising edge and drives every output from a register, except that out_tready acts on the
East output registers in the same cycle. The ring has no ready: a node takes every beat.

Data formats
------------

A layer has ``N`` input channels (1 to 256), ``K`` output channels (1 to 256) and ``P`` pixel groups of four
pixels (1 to 65,536). Output channels are taken in output groups of ``4C`` channels, so there are
``G = ceil(K / 4C)`` groups and the last one is narrower when ``K`` is not a multiple of ``4C``. Group ``g``
covers output channels ``4Cg`` to ``4Cg + W - 1``, where ``W`` is its width.

Weight word
~~~~~~~~~~~

A weight word (dma_tuser = 0) holds four pairs, pair ``k`` in bits ``16k+15:16k``:

=========  =====  ==============================================================
Bits       Field  Meaning
=========  =====  ==============================================================
7:0        w      Weight, signed INT8
13:8       ch     Output channel within the group (0 to W-1)
14         last   Last pair of its column
15         --     Reserved, ignored
=========  =====  ==============================================================

A column is the list of nonzero weights of one input channel for one output group. Columns are sent in
input-channel order starting at channel 0, and every column is present: an empty column is one pair with
``w = 0`` and ``last = 1``. A word belongs to one column only, and pairs after the pair with ``last = 1`` in a
word are padding, which the block ignores. A pair with ``w = 0`` contributes nothing and is dropped.
Pair ``k`` is always applied on lane ``k``.

A weight tile (slice) is a run of at most 512 weight words ended by dma_tlast. The columns of one output group
are sent as one or more slices, and the column count runs on across them. The group is complete at the end of
the slice in which its column count reaches ``N``. The file is then drained once for that group.

Parameter word
~~~~~~~~~~~~~~

A parameter word (dma_tuser = 1) belongs to one output channel of the layer. A parameter block is ``K`` words,
for channels 0 to K-1 in order, ended by dma_tlast.

=========  =====  ==============================================================
Bits       Field  Meaning
=========  =====  ==============================================================
23:0       bias   Signed 24-bit bias
39:24      scale  Unsigned 16-bit scale
45:40      S      Right shift, legal values 1 to 39
53:46      zp     Signed INT8 zero point
63:54      --     Reserved, ignored
=========  =====  ==============================================================

The tag of a packet's first word applies to the whole packet. dma_tuser on later words of the packet is
ignored.

Activation word
~~~~~~~~~~~~~~~

An activation word holds the four pixels of one input channel, pixel ``p`` in bits ``8p+7:8p`` (signed INT8).
A pixel group is ``N`` words for channels 0 to N-1 in order, with act_tlast on the last.

Result
~~~~~~

For accumulator ``a`` (the 24-bit wrapping sum of weight x pixel over the layer's input channels) and the
channel's parameter word, the result is::

    t = (a + bias) mod 2^24, as a signed 24-bit number
    p = t * scale                                    (exact, 40 bits)
    r = (p + 2^(S-1)) >> S                           (arithmetic shift, 41 bits)
    y = saturate(r + zp, -128, 127)

If ``S`` is 0 or above 39 the result is ``zp``.

A result beat carries two results of one output channel:

===============  ====================================================
Field            Meaning
===============  ====================================================
out_tdata[7:0]   Result of pixel 0 (pair 0) or pixel 2 (pair 1)
out_tdata[15:8]  Result of pixel 1 (pair 0) or pixel 3 (pair 1)
out_tuser[7:0]   Output channel in the layer, 0 to K-1
out_tuser[8]     Pixel pair
out_tlast        1 on the last beat of a pass
===============  ====================================================

Operation
---------

Order of work
~~~~~~~~~~~~~

A pass applies one output group's weights to one pixel group. The block runs the passes of a layer in this
order::

    for each pixel group p in 0 .. P-1
        for each output group g in 0 .. G-1
            accumulate every slice of group g over pixel group p
            drain group g: two beats per channel, channels in order, pixel pair 0 first

So the DMA sends, for each pixel group, the slices of every output group in turn, and the depthwise engine
sends the pixel groups in order. The East stream carries ``2W`` beats per pass with out_tlast on the last.

A layer is started by writing the start bit of the CONTROL register. The write captures ``N``, ``K`` and ``P``
from the ring registers at that time. A start held as pending keeps the ``N``, ``K`` and ``P`` of its write.
When the last pass of a layer has drained, STATUS.busy falls and STATUS.done rises.

Buffers and flow control
~~~~~~~~~~~~~~~~~~~~~~~~

The block holds two weight tiles (buffers A and B, used alternately), one parameter block and four pixel
groups (activation banks 0 to 3, used in turn). A stream is held (ready 0) only while the buffer that its next
word goes to is not free. Each of the North and West ports can take up to two words ahead of a full buffer.

* A weight buffer is free again once the pass has read its last word, so the next tile can be written while
  the lanes finish. The DMA can write one buffer while the block reads the other.
* An activation bank is filled in channel order from address 0, and is full at act_tlast. It stays in use for
  every output group of its pixel group and is released after the last group has drained. The West port can
  write one bank while the block reads another. It never writes a bank that is full or in use.
* The parameter buffer takes a block whenever it is empty, whether or not start has been written. It becomes
  full at the block's dma_tlast (STATUS.params_complete rises), and empty again when the last pass of the layer
  that used it has drained. The first pass of a layer waits until the block is complete.

A layer's parameter block must come ahead of its first weight word on the DMA stream. Send every weight tile of
a layer ahead of the next layer's parameter block. Within a layer the order of start, the parameter block, the
weight tiles and the pixel groups is free.

Throughput
~~~~~~~~~~

With both buffers full ahead of time and out_tready high, a pass whose weights fill one 512-word tile of
uniformly random 25%-dense columns takes at most 640 cycles, from the cycle in which the tile's first word is
read to the cycle in which the pass's last beat is accepted on the East port. The testbench prints the worst
pass of its sustained workload as ``FIGURE tile_cycles N``.

Where requests meet
-------------------

+------------------------------------------------+----------------------------------------------------------------+
| Case                                           | Outcome                                                        |
+================================================+================================================================+
| Two lanes update one output channel in one     | Both products are added in the same cycle (one three-input     |
| cycle                                          | add). Neither waits.                                           |
+------------------------------------------------+----------------------------------------------------------------+
| Two lanes update one output channel in         | Both are added. The second sees the first's sum and neither    |
| consecutive cycles                             | waits.                                                         |
+------------------------------------------------+----------------------------------------------------------------+
| A third or fourth lane needs the same bank in  | At most two lanes a bank are served a cycle, with rotating     |
| one cycle                                      | priority. The others wait in their FIFOs. Results are          |
|                                                | unchanged.                                                     |
+------------------------------------------------+----------------------------------------------------------------+
| DMA writes one weight buffer while the block   | Independent. The DMA never writes the buffer being read.       |
| reads the other                                |                                                                |
+------------------------------------------------+----------------------------------------------------------------+
| West writes one activation bank while the      | Independent. The West port never writes a bank that is full or |
| block reads another                            | in use.                                                        |
+------------------------------------------------+----------------------------------------------------------------+
| Ring write during a layer                      | The register changes at once. The running layer keeps its      |
|                                                | captured N, K and P.                                           |
+------------------------------------------------+----------------------------------------------------------------+
| Parameter words during a layer                 | Written to the parameter buffer only if it is empty (its block |
|                                                | not yet sent). Otherwise up to two words are taken, and the    |
|                                                | rest wait until the layer's last pass has drained.             |
+------------------------------------------------+----------------------------------------------------------------+
| Start while a layer runs                       | Held as STATUS.start_pending and taken when the layer ends.    |
+------------------------------------------------+----------------------------------------------------------------+
| Start while STATUS.start_pending is 1,         | Ignored, and ERRORS.start_overrun is set.                      |
| including the ring_clk cycles after the take   |                                                                |
+------------------------------------------------+----------------------------------------------------------------+
| Start while the core is in reset               | Held in the ring domain as STATUS.start_pending, and taken     |
|                                                | once the core has left reset and cleared its file.             |
+------------------------------------------------+----------------------------------------------------------------+

Register ring
-------------

Frames
~~~~~~

A frame is two consecutive beats with ring_in_valid high: a header and a data beat. Frames are separated by at
least one cycle with ring_in_valid low.

=========  ======  ===============================================================
Bits       Field   Meaning
=========  ======  ===============================================================
7:0        addr    Register address
9:8        --      Reserved, 0
10         served  Set by the node that served the frame
11         write   1 for a write, 0 for a read
15:12      hop     Nodes still to pass before the target
=========  ======  ===============================================================

A beat sampled at a rising edge of ring_clk is driven on ring_out from the next rising edge. A frame with
``served = 0`` and ``hop > 0`` is forwarded with ``hop`` one less. A frame with ``served = 0`` and ``hop = 0``
is served by this node: the header is forwarded with ``served = 1``, a write updates the register from the data
beat and forwards the data beat unchanged, and a read replaces the data beat with the register's value. A frame
with ``served = 1`` is forwarded unchanged. The host sends frames in at the first node and reads them at the
last.

A frame is decoded only when its header follows a cycle in which the node saw ring_in_valid low. A run of more
than two valid beats is forwarded unchanged after its second beat, and sets ERRORS.ring_frame. The first two
beats of such a run are decoded as a frame. While the ring domain is in reset, ring_out_valid is 0 and incoming
beats are dropped. After ring_rst_n rises, the node ignores ring_in_valid until it has seen it low, so only
whole frames are taken. Counting the first rising edge of ring_clk after ring_rst_n rises as edge 1, a frame
whose header arrives at edge 4 or later is served, and one whose header arrives at edge 2 or earlier is dropped
whole. A header at edge 3 is served when the release met setup at edge 1, and is otherwise dropped whole.

Registers
~~~~~~~~~

=======  ============  ====  ==========  ==========================================================
Address  Name          Type  Reset       Description
=======  ============  ====  ==========  ==========================================================
0x00     ID            RO    0x5E10 + C  Block identifier, sizing parameter in bits 3:0
0x01     CONTROL       WO    --          Bit 0 writes start. Bit 1 clears ERRORS. Reads 0
0x02     IN_CHANNELS   RW    0           N - 1 in bits 7:0
0x03     OUT_CHANNELS  RW    0           K - 1 in bits 7:0
0x04     PIXEL_GROUPS  RW    0           P - 1 in bits 15:0
0x05     STATUS        RO    --          Status bits, below
0x06     ERRORS        RO    0           Sticky error bits, below
0x07     PASSES        RO    0           Passes drained since the core's reset, modulo 2^16
=======  ============  ====  ==========  ==========================================================

A write of CONTROL with both bits set also sets ERRORS.start_overrun if a start was already pending. A clear
acts in the core within ten ring_clk cycles of its data beat, and clears every core error taken before it acts.
ERRORS bits 0 to 6 read 0 from the clear's write until it has acted and the core's bits have come back. The status bits cross one
by one, so a single read can mix bits from adjacent clk cycles (busy falling and done rising, for example).

PASSES counts up by one for each drained pass and shows it within 12 ring_clk cycles. Outside resets it never
counts down, and it never runs ahead of the East port by more than the pass whose last beat is in flight. After
ring_rst_n, PASSES reads 0 until the core's count has crossed again, within 12 ring_clk cycles of the release.

Unused bits read 0 and writes to them are ignored. Other addresses read 0 and ignore writes. The ring domain
holds IN_CHANNELS, OUT_CHANNELS, PIXEL_GROUPS and the start request, so ring_rst_n resets them and rst_n does
not.

====  ===============  ===============================================================
Bit   STATUS field     Meaning
====  ===============  ===============================================================
0     busy             A layer is running
1     start_pending    A start has been written and not yet taken by the core. After the take
                       it falls at the sixth or seventh rising edge of ring_clk, so that a read
                       that sees it fall also sees STATUS.busy or done of the new layer
2     params_complete  The parameter buffer holds a complete block
3     done             A layer has finished since the last start was taken
4     ready            The core is out of reset and its file is cleared
====  ===============  ===============================================================

====  ================  ===============================================================
Bit   ERRORS field      Set when
====  ================  ===============================================================
0     channel           A nonzero pair has ``ch`` at or above its group's width. The pair is dropped.
1     tile_length       A weight tile passes 512 words. Words after the 512th are dropped until dma_tlast.
2     column_split      A slice ends in a word without a pair with ``last = 1``.
3     column_count      A group's columns pass ``N``. The pairs of columns ``N`` and later are dropped.
4     shift             A parameter word with ``S`` outside 1 to 39 is taken. Its results are ``zp``.
5     pixel_length      A pixel group that a pass uses does not have exactly ``N`` words up to its
                        act_tlast, words past 256 included.
6     param_length      The parameter block that a layer uses does not have exactly ``K`` words up to its
                        dma_tlast, words past 256 included.
7     start_overrun     Start was written while a start was pending.
8     ring_frame        A run of ring beats was longer than two.
====  ================  ===============================================================

The data outcome of each error is as follows.

* A slice that ends inside a column leaves that column open, and it continues into the next slice. The slice
  that completes a group also ends any column left open past ``N``. The column count moves only on pairs with
  ``last = 1``. A dropped pair with ``last = 1`` still ends its column.
* Every pair of a column at ``N`` or later is dropped and sets column_count, but not channel.
* In a tile longer than 512 words the slice is taken to end at word 512 for the column_split check, and the
  dropped words count toward nothing.
* shift is set by every parameter word with an illegal ``S``, including words past ``K``. A parameter word is
  checked when it enters the parameter buffer. Words of a parameter block past 256 are dropped.
* Results that depend on data that never arrived (channels past a short parameter block, or a nonzero pair on
  a missing channel of a short pixel group) are undefined. Their out_tuser and out_tlast are still exact.
* A group whose slices have too few columns makes the layer wait for the next slice. This is not an error that
  the block can see.
* A pixel group is complete at act_tlast, whatever its length. Words of a pixel group past 256 are dropped.

Bits 0 to 6 are kept in the core and cleared by rst_n. Bits 7 and 8 are kept in the ring domain and cleared by
ring_rst_n. CONTROL bit 1 clears all of them. ERRORS reflects a core error in the ring domain within a few
ring_clk cycles.

Clocks and resets
-----------------

clk and ring_clk are asynchronous. Configuration and start cross into the clk domain as held values qualified
by a synchronized handshake, status bits cross into the ring domain through two-flop synchronizers, and the
PASSES counter crosses as a held value with a handshake.

rst_n resets the clk domain and ring_rst_n the ring_clk domain. Each is synchronized into its own domain by a
two-flop synchronizer with no asynchronous clear, so both of its edges act synchronously, and into the other
domain, where it clears only that domain's side of the crossings. The minimum length of either reset is 40 ns
(four ring_clk periods), with both clocks running.

=====================  ===================================================================================
Reset                  Effect
=====================  ===================================================================================
rst_n alone            The running layer is abandoned. STATUS.busy and done are 0. Weight tiles, the
                       parameter block and pixel groups held in the block are discarded, and errors 0 to 6
                       and PASSES are cleared. After release the core clears its accumulator file (C
                       cycles). dma_tready, act_tready and out_tvalid are 0 from at most three clk cycles
                       after rst_n falls until the clear has ended. The ring stays live, and a start
                       written meanwhile is held. Packets that were open when rst_n fell are abandoned:
                       the DMA and the depthwise engine must drop them, and the first word accepted after
                       reset starts a new tile, parameter block or pixel group.
ring_rst_n alone       The ring node, the registers (IN_CHANNELS, OUT_CHANNELS, PIXEL_GROUPS, errors 7
                       and 8) and the ring side of the crossings are reset, which drops the pending start
                       and a clear not yet taken by the core. ring_out_valid is 0 and incoming beats are
                       dropped. A running layer continues with its captured configuration.
both                   Everything above.
=====================  ===================================================================================

At power-up both resets must be asserted together, because ring_rst_n also initializes the clk side of the
handshakes.

While test_mode is 1 the reset synchronizers are bypassed, so the tester drives the resets directly.
