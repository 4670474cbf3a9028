Spurfowl-SWD interface
======================

Spurfowl-SWD has four functional ports and a test port. Activations stream in on the north edge, weights are filled
through the west edge, pairs leave on the east edge, and an AHB-Lite slave on the fabric clock takes the layer setup.
Every port but the AHB slave is on the core clock ``clk``. Sizes below are for ``LANES`` = 6, the lane count of the
built block, which sends up to 24 pairs a cycle.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 1.06 GHz (943.4 ps)
   * - ``rst_n``
     - in
     - async
     - Core reset, active low, asynchronous. Synchronized and retimed, so that the core reset starts and ends on a
       ``clk`` edge
   * - ``act_valid``
     - in
     - ``clk``
     - An activation chunk is offered
   * - ``act_ready``
     - out
     - ``clk``
     - A window slot is free and the core is out of reset
   * - ``act_data[127:0]``
     - in
     - ``clk``
     - Activation chunk, activation j (INT8) in bits 8j+7:8j
   * - ``fill_valid``
     - in
     - ``clk``
     - A fill beat is offered
   * - ``fill_ready``
     - out
     - ``clk``
     - The fill unit can take a beat and the core is out of reset
   * - ``fill_addr[10:0]``
     - in
     - ``clk``
     - Bank (10:8) and word (7:0) of the beat
   * - ``fill_data[127:0]``
     - in
     - ``clk``
     - One 128-bit bank word
   * - ``pair_valid[23:0]``
     - out
     - ``clk``
     - Pair i of the beat is valid (i = 4 x lane + slot)
   * - ``pair_data[383:0]``
     - out
     - ``clk``
     - Pair i in bits 16i+15:16i, weight in the upper byte, activation in the lower byte
   * - ``pair_last[5:0]``
     - out
     - ``clk``
     - The beat is the lane's final beat of a pass
   * - ``pair_ready``
     - in
     - ``clk``
     - The MAC array takes the beat at this edge
   * - ``hclk``
     - in
     -
     - Fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - ``hclk``
     - Fabric reset, active low, asserted and released on an ``hclk`` edge
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - ``hclk``
     - Level interrupt, DONE and IRQ_EN both set
   * - ``scan_en``
     - in
     - static
     - Scan shift enable. Opens every clock gate and holds the SRAM chip enables low
   * - ``test_mode``
     - in
     - static
     - Bypasses the core reset synchronizer for scan
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - ``clk``, ``hclk``
     - Scan chains 0 to 15 on ``clk``, chain 16 on ``hclk``. Stitched by the flow, tied low in the RTL

Inputs are sampled on the rising edge. Outputs come from registers, except ``act_ready``, ``fill_ready``, ``pair_valid``
and ``pair_last``, which are also gated by the synchronized core reset. No output on ``clk`` depends on an input of the
same cycle, so the MAC array, the activation buffer and the DMA can drive their valid and ready freely.

Weight formats
--------------

Each lane owns 8,192 bitmap positions and 2,048 nonzeros. A layer's pass uses the positions 0 to 16C-1, in chunks of 16.
Position 128w + b is bit b of the lane's bitmap word w. Nonzero n is byte n mod 16 of the lane's nonzero word n/16,
byte b in bits 8b+7:8b. Nonzeros are packed in position order, so the n-th set bit of a pass pairs with nonzero n.
The count N of each lane must equal the number of set bits in its pass. With any other N the pairs are undefined, but the
layer still completes.

Pair bus
--------

Lane l (0 to 5) owns ``pair_valid[4l+3:4l]``, ``pair_data[64l+63:64l]`` and ``pair_last[l]``, and its slot j is pair
i = 4l + j.

Each lane retires up to four pairs per cycle from one chunk. The pairs of a beat sit in slots 0 to k-1 of the lane, in
position order, and the pair in slot j uses activation p of the chunk, where p is the position within the chunk of the
lane's next set bit. A chunk with more than four set bits is spread over several beats of the lane. A lane cycle that
selects no pair (a chunk with no set bit) sends no beat, except on the final chunk of a pass, which always ends with a
beat that has ``pair_last`` set, with or without valid pairs.

Every lane with a beat shows it at the same time. At a rising edge with ``pair_ready`` high, every shown beat is taken.
With ``pair_ready`` low, nothing is taken and every shown beat holds. A lane that shows no beat can start showing one. A
lane's beats leave in order. Beats of different lanes are independent, so the MAC array must not assume that lanes stay
in step.

Activation port
---------------

A chunk transfers at an edge where ``act_valid`` and ``act_ready`` are both high. The window has four slots and takes
chunks whenever one is free, whether or not a layer runs, so up to four chunks can wait before START. Chunks are consumed
in arrival order. A layer with C chunks per pass and P passes consumes exactly the next C x P chunks, and the following
chunks belong to the next layer. A slot is freed once every lane enabled in the layer has finished its chunk, and
``act_ready`` rises in the cycle after that (the window's edges are given in the specification's Window section).

Fill port
---------

A beat transfers at an edge where ``fill_valid`` and ``fill_ready`` are both high. The map is the one of the old six
banks, whatever ``LANES`` is. ``fill_addr[10:8]`` selects the bank. In a nonzero bank word bit 7 selects the lane of
the pair, and in a bitmap bank word bits 7:6 select the lane of the four. At six lanes it reads:

.. list-table::
   :header-rows: 1
   :widths: 14 10 26 50

   * - ``fill_addr[10:8]``
     - Bank
     - ``fill_addr[7:0]``
     - Contents
   * - 0 to 2
     - NZ0 to NZ2
     - bit 7 lane (2k + bit 7), bits 6:0 word
     - Nonzeros of lanes 2k and 2k+1, 128 words each
   * - 3
     - NZ3
     - any
     - Not built (lanes 6 and 7). Accepted, dropped, FILL_ERROR set
   * - 4
     - BM0
     - bits 7:6 lane, bits 5:0 word
     - Bitmaps of lanes 0 to 3, 64 words each
   * - 5
     - BM1
     - 0 to 127: bit 6 lane (4 + bit 6), bits 5:0 word
     - Bitmaps of lanes 4 and 5, 64 words each
   * - 5
     - BM1
     - 128 to 255
     - Not built (lanes 6 and 7). Accepted, dropped, FILL_ERROR set
   * - 6, 7
     - reserved
     - any
     - Accepted, dropped, FILL_ERROR set

A dropped beat is taken like any other, so a load addressed for eight lanes runs to its end and leaves FILL_ERROR
set. Beats to one bank are written in order, so the last beat to a word wins. Lane reads take priority over fill writes.

Register map
------------

The slave decodes ``haddr[11:2]``. ``hsize`` is not decoded: every transfer reads or writes the whole 32-bit register.
Transfers complete with zero wait states and an OKAY response, except where an ERROR is listed below. A write whose
response depends on its data (CHUNKS, PASSES and NZ_COUNT\ *l* while not BUSY, and CTRL while BUSY or CORE_RESET reads
1) takes one wait state, since the data arrives too late in the cycle to decide the response. An ERROR takes two
cycles (``hreadyout`` low, then high, with ``hresp`` high in both) after any wait state, and the register is left
unchanged. Reads of
unmapped addresses return zero, and writes to them or to read-only fields are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 12 10 44

   * - Offset
     - Register
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - CTRL
     - 0
     - W
     - 0
     - START: writing 1 starts a layer with the settings below. Reads 0
   * -
     -
     - 1
     - RW
     - 0
     - IRQ_EN
   * - 0x004
     - STATUS
     - 0
     - RO
     - 1
     - BUSY: a layer is requested or running, or the core's status has not arrived since ``hresetn``
   * -
     -
     - 1
     - W1C
     - 0
     - DONE: a layer completed, set with its last pair
   * -
     -
     - 2
     - RO
     - 1
     - CORE_RESET: the core is in reset, as seen through the synchronizer
   * -
     -
     - 3
     - W1C
     - 0
     - FILL_ERROR: a fill beat went to a word that no built lane owns (see Fill port)
   * -
     -
     - 4
     - W1C
     - 0
     - CORE_RESET_SEEN: the core has been reset since this bit was last cleared. Its value after power-up is free. It
       stays set while CORE_RESET reads 1
   * - 0x008
     - CHUNKS
     - 9:0
     - RW
     - 1
     - Chunks per pass C, 1 to 512
   * - 0x00C
     - PASSES
     - 15:0
     - RW
     - 1
     - Passes P, 1 to 65,535
   * - 0x010
     - LANE_MASK
     - 5:0
     - RW
     - 0x3F
     - Lanes that take part in the layer. Bits 7:6 (lanes that are not built) read 0 and ignore writes
   * - 0x014
     - PAIR_COUNT
     - 31:0
     - RO
     - 0
     - Pairs sent in the current or last layer. Exact once DONE is set. A core reset sets it to 0
   * - 0x018
     - CONFIG
     - 3:0, 7:4
     - RO
     - 6, 1
     - ``LANES``, and the design revision
   * - 0x020 + 4l
     - NZ_COUNT\ *l*
     - 11:0
     - RW
     - 0
     - Nonzeros per pass N of lane l (0 to 5), 0 to 2,048. The offsets of lanes 6 and 7 (0x038, 0x03C) are unmapped

Bits above a field are ignored, and the checks below apply to the field's value.

Errors:

* A write to CHUNKS, PASSES, LANE_MASK or NZ_COUNT\ *l* of a built lane while BUSY reads 1. The offsets of lanes 6 and 7
  are unmapped, so a write to them completes OKAY even while BUSY.
* A write of 0 or over 512 to CHUNKS, of 0 to PASSES, or of over 2,048 to NZ_COUNT\ *l* of a built lane.
* A write of START = 1 while BUSY or CORE_RESET reads 1. The write of IRQ_EN in the same transfer is also dropped.

A layer with an empty LANE_MASK consumes its C x P chunks, sends no beat, and sets DONE. Software written for eight
lanes may write 0xFF to LANE_MASK: the six built lanes run, and the layer finishes.

``irq`` is high while DONE and IRQ_EN are both set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Lane read and fill write on one bank in one cycle
     - The read goes first. The write waits for a cycle with no lane request
   * - Lane read and fill write on one word while a layer runs
     - Order is free: the lane may see the old or the new word. Software must not rewrite the words of a running layer
   * - Two fill beats to one word
     - Written in order, the later one wins
   * - START while fill beats are still being written
     - The core takes START only at an edge at which the fill unit holds no beat. A DMA that keeps the fill port busy
       without a gap holds START off until it pauses
   * - START while BUSY
     - ERROR, no effect on the running layer
   * - START while the core is in reset (CORE_RESET = 1)
     - ERROR, nothing is requested
   * - Setting writes while BUSY
     - ERROR, the register keeps its value
   * - Beat to bank 6 or 7, or to a word of a lane that is not built (NZ3, BM1 words 128 to 255)
     - Accepted, dropped, FILL_ERROR set
   * - Activation chunks beyond the running layer's C x P
     - Accepted while slots are free, kept for the next layer
   * - Lanes at different chunks of the window
     - A lane runs at most three chunks ahead of the slowest enabled lane

Resets
------

At power-up both resets must be asserted together for at least eight cycles of the slower clock. The settings request
has no reset of its own: the AHB side clears it while it sees both resets together (the core reset takes three ``clk``
edges to reach the ``hclk`` side's synchronizer, and that synchronizer three ``hclk`` edges more). The acknowledge has
no reset either and falls once the request has, so request and acknowledge flops that power up set are cleared while
the core is in reset, and the core stays idle until START.

``rst_n`` is asynchronous. The core reset that it gives starts and ends on a ``clk`` edge (the reset synchronizer is
followed by two retiming flops): it starts at the second or third ``clk`` edge after ``rst_n`` falls and ends at the
fourth edge after ``rst_n`` rises. Every core register, clock-gate override and ready gate sees it at that one edge.

At power-up the core's registers hold arbitrary values until the core reset takes effect, so an SRAM word can be
written before then. SRAM contents are undefined at power-up and must be filled after the resets.

``rst_n`` alone:

* ``act_ready``, ``fill_ready``, ``pair_valid`` and ``pair_last`` fall when the core reset starts, and stay low until
  the first cycle after it ends, so no lane shows a beat in reset. A transfer whose valid and ready were both high at an
  edge before that is taken and then dropped by the reset.
* Lanes, window, banks, fill and output queues return to idle. The window's chunks, the beats in the output queues and the
  running layer are dropped. SRAM contents are kept, but a fill beat that was accepted and not yet written is lost.
  Lane reads come first, so under lane traffic a beat can wait many cycles.
* The AHB side shows CORE_RESET = 1 and sets CORE_RESET_SEEN. START written then gets an ERROR. A START request that the
  core had not acknowledged when the reset came is taken again after the release.
* BUSY reads 1 while CORE_RESET reads 1, so it never falls before CORE_RESET does. The core sends its status after
  every release, so BUSY falls once CORE_RESET has fallen, no request is pending and no layer runs. A status message
  that the core sent before the reset and that arrives during or after it is used, since it tells the core's state
  when it was sent. A START request pending at the reset keeps BUSY at 1 through the reset and until the layer that it
  starts has completed, so settings cannot change while the core captures them.
* Status messages count across a core reset alone like any others: a layer that completed, or a fill beat that was
  dropped, before the core reset started sets DONE or FILL_ERROR once, whether its message crosses before, during or
  after the reset. PAIR_COUNT reads 0 once the core's status after the release has arrived.

``hresetn`` alone:

* The registers return to their reset values, ``hreadyout`` stays high with an OKAY response, and no transfer is taken.
  The first transfer after the release is served normally.
* A running layer finishes with the settings it captured, and its pairs are unaffected. A START request in flight is
  kept and completes.
* BUSY reads 1 after the release until the core's status arrives, which the core sends again after every ``hresetn``.
* A layer that completes, or a fill beat that is dropped, from the time that the last status message taken before
  ``hresetn`` left the core until the second ``clk`` edge after the release (the third, when the first stage of the
  core's ``hresetn`` synchronizer goes metastable) sets neither DONE nor FILL_ERROR, so it raises no ``irq``. The core's
  first message after the release carries it, and that message only resynchronizes the AHB side's toggles. A layer
  that completes later sets DONE, also when its START was in flight through the reset.
