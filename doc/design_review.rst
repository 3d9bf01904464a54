Design review
=============

The plan was reviewed twice before the RTL was written, by readers who had only the requirements and the plan.
Each finding below is a case that was worked through the plan step by step. The fix is the one in the
specification, and the last column names the testbench run (``+test=NAME`` of ``tb/olbia_spe_tb.sv``), the
assertion or the flow run that shows it. A row marked open is listed in ``signoff/pending``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the next tile and bank already full, pass n+1 started about 90 cycles before pass n had drained,
       so its products landed in rows not yet drained. A second output group of one pixel group could not
       start at all, because its bank was in use.
     - serious
     - A pass starts only after the previous drain has read its last row. A bank stays in use for every
       output group of its pixel group.
     - ``workload`` and ``groups`` (back-to-back passes, two or more groups per pixel group)
   * - R2
     - Single-word columns all in bank 0 let the lanes fall behind, and column 8 overwrote window slot 0
       while column 4's entries still waited.
     - serious
     - Each window slot counts the entries that refer to it, and fetch waits for the next column's slot.
       Words in the SRAM read pipeline count against FIFO space.
     - ``window``, and the RTL assertion that no slot is written while its count is nonzero
   * - R3
     - A registered out_tready either loses a beat or halves the drain rate.
     - serious
     - out_tready drives the load enable of the output and skid registers. The drain stalls on the
       registered skid-full flag.
     - ``east`` with the bench's AXI4-Stream stability assertion
   * - R4
     - With K not a multiple of 4C the drain emitted channels past K, and at C = 12 parameter addresses
       wrapped.
     - serious
     - The layer shape is in the ring registers and the drain walks the group's width only.
     - ``groups`` (K = 40 and 72)
   * - R5
     - A 32-channel column set averages 2.37 words a column, so 256 input channels do not fit one tile.
     - serious
     - An output group is sent as one or more slices, and the file drains after the slice in which the
       column count reaches N.
     - ``slices`` (N = 256, two slices a group)
   * - R6
     - Start written before the parameters, or during a layer, held the first parameter word with the
       weights behind it, and the sequencer waited forever.
     - serious
     - The parameter block is taken whenever the parameter buffer is empty, whatever the state of start,
       and the first pass waits for it.
     - ``order``
   * - R7
     - A sizing parameter above 10 breaks the 640-cycle figure, and below 8 the workload cannot be built.
     - serious
     - CHANNELS_PER_BANK accepts 6 to 12, and the 640-cycle figure is met at 8 and 10.
     - ``workload`` (``FIGURE tile_cycles``), at 10 in bench-03
   * - R8
     - A ring frame in the first cycles after ring_rst_n rose lost its header, and a data beat was decoded
       as a header.
     - serious
     - After reset the node takes a header only after it has seen ring_in_valid low.
     - ``ring`` (a frame starting in each of the first eight cycles)
   * - R9
     - A missing last flag, an overlong tile, an early act_tlast and an illegal shift had no defined outcome.
     - minor
     - Sticky error bits for each, with the defined data outcome.
     - ``errors`` (one case per bit)
   * - R10
     - On stages whose ends lie about 100 um apart, derate and skew leave about 720 ps, not 780.
     - minor
     - Long-wire stages are budgeted at 720 ps.
     - Placed timing at SS in ``runs/``
   * - R11
     - Registers and hold buffers of the SRAM pins did not fit 12 um channels without taps.
     - minor
     - Channels of at least 14 um with tapped rows.
     - Floorplan check, and hold at FF after the clock tree (open until the clock tree is built)
   * - R12
     - The flop count in the plan was low.
     - minor
     - The outline is recomputed from the first synthesis.
     - Synthesis count in the specification

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Words already in the SRAM read pipeline can start a column whose window slot is still referenced by a
       lagging lane, because the read condition checked only the next column's slot.
     - serious
     - Words in flight are held before unpack, and a word is unpacked only when its own column's activation
       is in its slot. A slot is freed when its column's last pair has been popped.
     - ``window`` (column 0 of four words, columns 1 to 4 of one word, lane 0 lagging), and the RTL
       assertions on slot reuse
   * - S2
     - Weights sent ahead of the layer's parameter block fill both buffers and the layer never starts.
     - serious
     - The interface requires the parameter block ahead of the layer's first weight word. The bench's DMA
       model checks it.
     - ``order`` and the DMA model's check
   * - S3
     - A start written during a core-only reset was lost in the cleared crossing logic.
     - serious
     - The pending start lives in the ring domain outside the logic that rst_n clears, and is sent once both
       sides are out of reset.
     - ``resets`` (start written while rst_n is asserted)
   * - S4
     - After a core-only reset, the rest of an interrupted tile or pixel group was taken as a new one.
     - serious
     - rst_n abandons open packets. The neighbours drop them, and the first word after reset starts a new
       packet.
     - ``resets`` (rst_n in mid-packet)
   * - S5
     - An asynchronously asserted internal reset reaches the D-side logic of flops with synchronous reset,
       so flops can disagree or go metastable.
     - serious
     - Reset synchronizers have no asynchronous clear, so both edges are synchronous. The minimum reset
       length covers the extra cycles.
     - ``resets``, and the crossings check
