Spurfowl-SWD specification
==========================

Spurfowl-SWD is the unstructured-sparse weight decoder in front of one NPU core's MAC array. Weights arrive as a bitmap
with one bit per dense position and the nonzero INT8 values packed in order. Six lanes, one per output channel, each
walk their bitmap one 16-position chunk at a time, find up to four set bits per cycle, and send up to four
weight-activation pairs per cycle, 24 for the block. The lanes share a window of four activation chunks. Weights live in
ten 256x64 SRAMs that the NPU DMA fills. The block is closed flat on ASAP7 at 1.06 GHz at the slow corner.

The ports, the register map and the reset behaviour seen from outside are in the Spurfowl-SWD interface document. This
document gives the design behind them. The background is the binarized neural network accelerator of "Experiences
Using the RISC-V Ecosystem to Design an Accelerator-Centric SoC" (MICRO-50, 2017), section "Step 2: Application to
Accelerator". Like it, the block is set up per layer by register writes and then streams weights from its own memories.

RTL freeze
----------

The RTL is frozen at commit ``3148417``. After it, an RTL change needs a reason from a report, a review or a
failing test, and its commit gives that reason.

The first freeze (7d0c68c) was made at eight lanes and was followed by two such changes: the fill-error status toggle
(84430f8, from a failing bench run) and the retimed core reset (9f27c21, from a review case). Trial synthesis then set
``LANES`` to 6 (see Size), and the freeze moved to the commit above, which holds the lane count and three more changes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Reason
   * - The fill input register loads whenever it is free (enable ``ready_q``), valid or not. ``fill_valid`` sets only
       the valid flag. A beat held in the register always leaves at an edge at which ``ready_q`` is high, so no beat is
       overwritten
     - In the sign-off slack report of run clean-1, ``fill_valid`` into ``u_fill.in_data_q`` missed setup by 4.6 ps at
       SS. The enable reached the register's 139 flops after the port's 510 ps budget
   * - The window's clock gate opens on its registered free flag (the slot at the write pointer is free), on a retire
       or in reset, and no longer on ``act_valid``
     - In the flow's final report of run clean-1, ``act_valid`` into the gate's enable had 0.6 ps of slack at SS. The
       gate sits about 180 ps earlier in the clock tree than its registers, so a port budget into a gate enable loses
       that much
   * - Fill beats to words of lanes that are not built (all of NZ3, and BM1 words 128 to 255) are accepted, dropped and
       flagged in STATUS, like beats to banks 6 and 7
     - NZ3 was already dropped as a missing bank, but beats to BM1 words 128 to 255 were written into SRAM words that no
       lane reads. A load addressed for eight lanes would then pass without a sign

Two changes followed the freeze, each with its reason in its commit. In 60ca982 a beat to a word of a lane that is not
built no longer enters its bank's write queue, and the fill port's ready flag judges such a beat by the same table. The
``fill`` bench run had found BM1 word 0x80 written although the beat was flagged. In ac35bc2 the status and settings
crossings handle the resets as Clocks, resets and crossings gives them, and ``pair_last`` falls with ``pair_valid`` in
reset: DONE and FILL_ERROR had been lost across a core reset, BUSY could stay at 1 for good after a short ``rst_n``
pulse or a brief overlap of the two resets, and a lane showed a beat in the first cycle of a core reset.

The first two changes of the freeze leave the behaviour at the ports as it was. The window's clock now also runs while a slot is free
and no chunk is offered, which costs a little clock power.

Names and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top module, sign-off level
     - ``swd_top``, ``swd``
   * - Core clock
     - ``clk``, 943.4 ps, reset ``rst_n``
   * - Fabric clock
     - ``hclk``, 2.5 ns, asynchronous, reset ``hresetn``
   * - Modes
     - ``func``, and ``shift`` (both clocks at 10 ns, ``scan_en`` = 1, ``test_mode`` = 1)
   * - Lanes
     - ``LANES`` = 6 (6 to 8 allowed), a peak of 24 pairs a cycle
   * - Nonzero banks, bitmap banks
     - ``LANES``/2 rounded up (3), ``LANES``/4 rounded up (2), each two ``fakeram_256x64``, ten SRAMs in all
   * - Window
     - four slots of 128 bits
   * - Per lane
     - 2,048 nonzeros, 8,192 bitmap positions

Operation
---------

Software fills the banks through the fill port, writes the layer registers (chunks per pass C, passes P, lane mask and
each lane's nonzero count N), and writes START. A pass is one sweep of every enabled lane over the layer's C chunks,
paired with the next C activation chunks of the stream. The next pass reuses the same weights with new activations, so
every lane returns to position 0 and nonzero 0 at a pass boundary. The activation stream does not pause between passes
or layers. The layer completes when every enabled lane has finished its C x P chunks and the last beat has been taken.
The core then reports DONE to the AHB side, which raises ``irq`` if IRQ_EN is set.

The nonzero count N lets a lane fetch word 0 of the next pass right after the word that holds its last nonzero, and drop
the bytes past N, so a long pass wraps without an idle cycle. Short passes would otherwise read their words again every
pass. A lane whose pass fits in one bitmap word (C of 8 or less) keeps that word for the whole layer, and a lane whose
N nonzeros fit in its 64-byte nonzero queue (N of 64 or less) replays them from the queue. Neither reads its bank again
until the layer ends.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Module
     - Count
     - Job
   * - ``swd_top``
     - 1
     - Wiring, reset synchronizer and the ``test_mode`` bypass
   * - ``swd_ahb_regs``
     - 1
     - AHB-Lite slave and registers on ``hclk``, status and ``irq``
   * - ``swd_cdc``
     - 1
     - Four-phase handshakes for settings and status, reset state in both directions
   * - ``swd_ctrl``
     - 1
     - Layer start, settings, retire count, completion, pair counter
   * - ``swd_window``
     - 1
     - Four activation slots, accept and retire
   * - ``swd_lane``
     - ``LANES``
     - Bitmap words, nonzero queue, consumption loop, activation copy and pair selects
   * - ``swd_out``
     - 1
     - Per-lane output queues, whose heads form the pair register
   * - ``swd_bank``
     - 5
     - Arbiter, address, write and capture registers, and one lockstep pair of SRAMs
   * - ``swd_fill``
     - 1
     - Fill address decode, per-bank write queues, error flag
   * - ``swd_sram_256x64``
     - 10
     - Wrapper of ``fakeram_256x64``
   * - ``swd_clock_gate``
     - 12
     - Wrapper of ICGx1 with the test enable on ``scan_en``
   * - ``swd_sync``, ``swd_reset_sync``
     -
     - Two-stage synchronizer, and the reset synchronizer with asynchronous assert

Window
------

The window holds four 128-bit slots in a ring, with a write pointer, a head pointer (the oldest chunk), and a present
flag for each slot. Chunk g of the stream goes to slot g mod 4. Each lane has a finished flag for each slot. Every
edge in this table is a rising edge of ``clk``, and every flag is a register.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - w
     - Slot write: ``act_valid`` and ``act_ready`` are high, so the slot at the write pointer takes ``act_data``, its
       present flag is set and the write pointer advances
   * - w + 1
     - Earliest edge at which a lane works on the chunk (its loop sees the slot present)
   * - a
     - The last lane to finish the chunk takes its final loop cycle on it and sets its finished flag for the slot
   * - a + 1
     - Slot free: the head slot is present, every lane enabled in the layer has its finished flag set, the layer is
       running and has not retired all C x P chunks. Present and finished flags of the slot clear, the head advances, and
       the retire count rises by one. At most one slot is freed at an edge
   * - a + 1
     - The ``act_ready`` register loads 1 if the slot at the write pointer is free after this edge. It is loaded this
       way at every edge, so it also falls after the write that fills the last free slot
   * - a + 2
     - Earliest slot write of the next chunk into the freed slot, and a + 3 the earliest loop cycle on it

``act_ready`` is the register ANDed with the core reset (the retimed output of the reset synchronizer). The register resets to 1, since the window is
empty after a reset. A lane sees its slot as present when the slot's
present flag is set and its own finished flag for the slot is clear. At START every lane points at the head slot, so the
layer begins with the oldest chunk in the window. Since a slot is freed only when every enabled lane has finished it,
a lane runs at most three chunks ahead of the slowest. With an empty lane mask the slots are freed one per cycle until
the layer's C x P chunks are gone.

The window's registers sit behind one clock gate, which is open while the slot at the write pointer is free, at an edge
that frees a slot and in reset. The free slot takes ``act_data`` at every edge at which the gate is open, and only a
write sets its present flag. ``act_valid`` thus reaches only the present flags, the write pointer and the free flag,
and neither the gate nor the slots' load enables.

Lane
----

The consumption loop
~~~~~~~~~~~~~~~~~~~~

The loop holds the remaining bits of the current chunk (16 bits) and a flag that they are loaded. In one cycle it takes
the lowest four set bits of the remaining bits, clears them, steps the nonzero read pointer by their count, and, when
no set bit remains, marks the chunk finished and loads the next chunk's bits. A chunk with no set bit still takes one
cycle. The loop works in a cycle only when all four stall flags allow it, and each flag is a register, so that none
depends on this cycle's count:

* the chunk's bitmap bits are loaded,
* the chunk's window slot is present,
* the nonzero queue holds four nonzeros, or the rest of the pass's N,
* the output queue has room.

A lane never treats a missing bitmap word as an empty chunk. The lane is idle before START and after its last chunk
of the layer, and a lane outside the mask does nothing during the layer. An enabled lane with N = 0 and an empty bitmap
still spends one loop cycle on each chunk, holds back the freeing of each slot like any other lane, and sends one beat
with ``pair_last`` and no pair at the end of each pass.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Lane pipeline for one loop cycle
   * - t
     - Loop cycle: the selected positions (four 4-bit indices), their count, the four weight bytes from the nonzero
       queue and the pass-end flag are registered. On the chunk's first loop cycle the lane also loads its own copy of
       the chunk's 16 activations from the window slot
   * - t + 1
     - Four 16-to-1 byte selects read the lane's copy, and the beat enters the lane's output queue (straight into the
       head if the queue is empty or the head leaves at this edge)
   * - t + 2
     - The beat is taken at the first edge with ``pair_ready`` high

The copy keeps the window's broadcast off the select path. It is overwritten only at the first loop cycle of the next
chunk, one edge after the last use of the old one by the selects.

Output queue and room
~~~~~~~~~~~~~~~~~~~~~

Each lane's output queue has three entries. The head is the lane's part of the pair register, and it advances on
``pair_ready`` directly at the edge, so that no beat is lost or sent twice when ``pair_ready`` toggles. The path from
``pair_ready`` reaches the heads' 414 flops (six lanes of 69 bits) and the queue counters in 575 ps. The room flag is a
register loaded with 1 when the queue's occupancy after the edge, plus the beat in the lane's select stage after the
edge, is at most two. It resets to 1. A loop cycle that sends no beat does not count. The loop can then fire once more
and the beat in flight still finds an entry, so the three entries hold every beat in flight after the flag falls. With
``pair_ready`` held high the flag never falls.

Bitmap words
~~~~~~~~~~~~

Each lane keeps its current bitmap word (128 bits) and two transport registers for the next words. A word that
arrives while the loop waits for it goes straight to the current word, and its bits 15:0 go to the loop, since a lane
that waits for a word always needs its first chunk. Otherwise it waits in a transport register until the loop leaves
the current word. The lane requests a word whenever a transport register is free, counting the words in flight. Two
buffered words are needed because the last word of a pass can hold a single chunk: with one, the lane would wait three
to four cycles for the next pass's word 0 at every pass end (0.82 of the model's rate at C = 9). After
the word that holds chunk C-1 it requests word 0 again for the next pass. With C of 8 or less the lane reads its one word
once per layer.

Nonzero queue
~~~~~~~~~~~~~

The nonzero queue holds four words (64 bytes) in a ring. A word is requested when a ring entry is free, counting the
words in flight, and is written into the ring at its arrival. The word after the one that holds nonzero N-1 is word 0 of
the next pass, and the bytes past N in the last word are dropped: at the pass end the read pointer moves to the next
ring entry. The loop reads four bytes at the read pointer through four 64-to-1 byte selects. With N of 64 or less the
lane fetches its words once per layer, and at each pass end the read pointer returns to entry 0. With N = 0 the flag
for nonzeros is always set.

Memories
--------

The kit withdraws 256x128, so each old 256x128 bank is now a lockstep pair of ``fakeram_256x64``, low half (bits 63:0)
and high half (bits 127:64), with one address, chip enable and write enable. The old bank's width, sharing, arbitration
and fill rate are unchanged, and so is the reference model's throughput. The number of banks follows ``LANES``, one
nonzero bank for two lanes and one bitmap bank for four. At six lanes NZ3 is not built, and BM1 serves lanes 4 and 5 in
its words 0 to 127. The mapping is in the bank mapping note.

Bank timing
~~~~~~~~~~~

A request is a register in the lane (valid and word address), held until granted. The bank's arbiter takes one request
per cycle. Lane requests go first, in round-robin order, and a fill write takes a cycle in which no lane asks. The
granted request is loaded into the bank's address register, next to the SRAM pair, and a one-cycle grant goes back to the
lane. The lane may raise its next request at the edge at which it sees the grant, and the arbiter skips a lane whose
grant is showing, so a lane gets at most one grant every two cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Read path (edge 0 is the SRAM's read)
   * - -2
     - Lane request registered
   * - -1
     - Arbiter grants, bank address register loaded
   * - 0
     - SRAM samples the address, data out after its 218 ps (240 ps with the 10% derate)
   * - 1
     - Capture register just north of the SRAM block
   * - 2
     - Lane's nonzero ring entry or bitmap register written, stall flag set
   * - 3
     - Loop cycle
   * - 4
     - Byte selects, beat in the pair register, on the port in cycle 5

A lane reads each bitmap and nonzero word of its pass once per pass, and once per layer when the word is kept (C of
8 or less) or the nonzeros are replayed (N of 64 or less). It reads nothing beyond its layer's last pass, a lane with
N = 0 reads no nonzero word, and a bank reads its SRAMs only for a lane request. A layer with C chunks, P passes and a
lane's N therefore costs that lane exactly P x ceil(C/8) bitmap reads (one if C is 8 or less) and P x ceil(N/16)
nonzero reads (ceil(N/16) if N is 64 or less).

A lane needs one nonzero word in four cycles and one bitmap word in eight at full rate, and a bank serves one lane
request per cycle. With the kept bitmap word and the replayed nonzeros, a bitmap bank is busiest at C = 9 (BM0, eight
reads in nine cycles). A nonzero bank is busiest on short passes whose nonzeros just overflow the queue: at C = 17 and
N = 65 each lane reads five words a pass, so the bank is busy 10 of 17 cycles (59%). Fill writes still find the
remaining cycles in both cases.

Fill
~~~~

The fill unit has an input register and a two-entry write queue for each built bank. ``fill_ready`` is high while the
input register is free or will be emptied at the edge. The register loads address and data at every edge at which it is
free, and ``fill_valid`` sets only its valid flag, so that the port's late valid drives no wide load enable. A beat
moves from the input register to its bank's queue when the queue has room.

A beat whose word belongs to no built lane is dropped at that step, and a flag goes to the AHB side. At six lanes these
are the beats to banks 3 (NZ3), 6 and 7, and to BM1 words 128 to 255 (``fill_addr[10:8]`` = 5 with ``fill_addr[7]`` =
1), which would hold the bitmaps of lanes 6 and 7. The decode reads the lane from word bit 7 in a nonzero bank and from
word bits 7:6 in a bitmap bank. The core takes START only when the fill unit holds no beat.

Latency
-------

Both limits come from the MAC array's schedule and are counted where nothing queues ahead.

.. list-table::
   :header-rows: 1

   * - Latency
     - Definition
     - Design
     - Limit
   * - Activation
     - From the edge at which a chunk is accepted to the edge at which its first pair is taken, for a chunk that an
       enabled lane waits for, with its earlier chunks finished, its bitmap and nonzeros present and room at the output
     - 3 cycles
     - 5
   * - Nonzero
     - From the SRAM's read of a nonzero word to the edge at which the word's first nonzero is taken, for a lane that
       waits for the word with its bitmap and activations present
     - 5 cycles
     - 6

A long wire between an SRAM and its lane must be fixed by placement, not by a pipeline stage.

Layer control
-------------

``swd_ctrl`` takes a START request when the core is idle and the fill unit is empty, captures the settings, points every
lane at the window's head and starts the lanes. It counts freed slots against C x P, so the window never frees a chunk of
the next layer. The layer completes when every enabled lane has finished, every slot of the layer is freed and every
output queue is empty. The pair counter adds the valid pairs taken at each edge.

Clocks, resets and crossings
----------------------------

``clk`` drives everything but the AHB slave, which runs on ``hclk``. Clock gates (ICGx1, test enable on ``scan_en``)
cover each lane, the window and each bank, twelve in all. A gate is open while its unit has work (the window's while a
slot is free or being freed), and forced open while the core is in reset, so that the synchronous reset reaches the
registers behind it. No port reaches a gate's enable, because a gate sits about 180 ps earlier in the clock tree than its
registers and a port budget into it would lose that much. The SRAM clock pins are on the gated bank clock and join the
register tree.

``rst_n`` goes through a two-stage synchronizer with asynchronous assert and synchronous release, followed by two
ordinary ``clk`` flops, and the whole is bypassed by ``test_mode``. The synchronizer's output falls between edges when
``rst_n`` falls, and a synchronous reset that saw that fall at different times in different registers could load a fill
beat's write enable but not its address, and write the beat to the wrong SRAM word. The two flops behind it (the first
may go metastable, the second resolves it) make the core reset start and end on a ``clk`` edge. Only the second flop's
output resets the core registers (synchronously, since ASAP7's scan flops have no asynchronous reset), forces the clock
gates open and gates ``act_ready``, ``fill_ready``, ``pair_valid`` and ``pair_last``, which fall at the second or third
``clk`` edge after ``rst_n`` falls. The core reset ends at the fourth ``clk`` edge after ``rst_n`` rises. ``hresetn`` is
released on an ``hclk`` edge by the SoC, so the AHB slave uses it directly as a synchronous reset and serves the first
transfer after its release. A synchronized copy of each domain's reset goes to the other.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Crossing
     - Scheme
     - Notes
   * - Settings and START, ``hclk`` to ``clk``
     - Four-phase request and acknowledge
     - Settings are held in shadow registers from START to the acknowledge, and the core captures them when its
       synchronized request rises. A request in flight survives ``hresetn``, and is cleared only by its acknowledge or
       when the ``hclk`` side sees both resets together. That side alone decides it: the acknowledge has no reset and
       falls once the request has, and the shadows have no reset, so the core never takes a request twice or captures
       settings as they clear
   * - Status and pair count, ``clk`` to ``hclk``
     - Four-phase request and acknowledge
     - The core sends busy, its start, DONE and fill-error toggles and the pair count whenever they change and after
       the release of either reset. The AHB side raises DONE or FILL_ERROR on a changed toggle, except in the first
       message after ``hresetn``
   * - ``rst_n`` to ``hclk``, ``hresetn`` to ``clk``
     - Two-stage synchronizer
     - Reset state for CORE_RESET and for the status resend
   * - ``rst_n`` into ``clk``
     - Reset synchronizer and two retiming flops
     - Asynchronous assert and synchronous release in the synchronizer; the core reset behind the retiming flops
       starts and ends on a ``clk`` edge

Status on the AHB side
~~~~~~~~~~~~~~~~~~~~~~

The AHB side keeps the values of the last status message it used. Each message carries busy, a start toggle that the
core flips when it captures a layer, a DONE toggle that it flips when a layer completes, a fill-error toggle, and the
pair count. The fill-error toggle flips at most once between two messages, when at least one beat was dropped in
between, since two flips would cancel. The toggles sent follow the flips of the core's own, which restart at the core
reset, so they run on through a core reset alone and are cleared only while the ``clk`` side sees both resets.

* The expected start toggle flips when the acknowledge of a START request is seen.
* BUSY is the OR of a pending request, CORE_RESET, a resynchronization still awaited, the message's busy bit, and a
  message start toggle that differs from the expected one.
* Every message updates the pair count, and sets DONE or FILL_ERROR when its DONE or fill-error toggle differs from the
  last message's. A DONE toggle that flips while a request is pending belongs to the layer that the request starts,
  since START is taken only while BUSY reads 0.
* While a request is pending, messages do not update busy or the start toggle, since theirs may predate the request.
* ``hresetn`` sets the two resynchronization flags. The next message then copies its DONE and fill-error toggles
  without setting DONE or FILL_ERROR, and the next message used copies its start toggle into the expected one; each
  clears its flag.
* A core reset sets no flag. The toggles still count each completion and each dropped beat once, whether the message
  that carries it crosses before, during or after the reset, and CORE_RESET holds BUSY at 1 in whichever order it and
  the core's first message after the release arrive.

Floorplan
---------

The outline is sized from the six-lane synthesis: the cell area with scan flops over 0.52, plus the SRAMs (10 x 16.72 x
42.00 um, 7,022 um2), their 1 um halos (1,214 um2) and the part of the 30 x 25 um keep-out inside the core (692 um2).
The die is 1.3 times as tall as it is wide, and the core sits 1.08 um inside it. Channels between SRAMs hold cells, so
they count as placeable area. The outline step solves these for the die and records its derivation in the runs. With
the 10,150 um2 of cells of the six-lane trial synthesis (9,208 um2 before the scan flops) the core needs about 28,450
um2, and the die comes to about 150 x 195 um (29,100 to 29,400 um2 as the sizes snap to sites and rows). The sign-off
goals hold the die to at most 30,000 um2. In run six-1, 10,180 um2 of cells with scan flops gave a die of 150.12 x
194.94 um (29,264 um2) at 52.0% of the free area, and in run six-5, 10,149 um2 gave 149.58 x 194.40 um (29,078 um2) at
52.3%.

* The ten SRAMs form a block along the south edge, two rows of facing pairs. In each pair the low half is mirrored, so
  that both pin edges face one channel of about 6 um, which holds the pin escapes and hold buffers. Three pairs take
  about 118 um of the core's width of about 148 um. The bank's address, write and capture registers sit just north of
  the block, since the read path has about 600 ps after the SRAM's derated 240 ps.
* The nonzero banks NZ0 to NZ2 take the upper row, each below its two lanes. BM0 and BM1 take the west end of the lower
  row, and their signals cross the upper row on M5 to M7. The lower row's third place, under NZ2, is left to cells and
  opens east onto the logic, so its cells reach the low layers.
* Activations enter on the north edge into the window, which lies across the middle of the logic, with the lanes below
  it above their banks and the pair registers along the east edge.
* No pins, cells or M1 to M3 routing enter the 30 x 25 um keep-out at the northeast corner. Pair pins go on the east
  edge below it, activation pins on the north edge west of it. The 415 pair pins need about 40 um of edge at two M4
  tracks each.
* AHB, fill and test pins take the west edge above the SRAM block, with fill nearest the banks.

If the measured outline cannot hold three facing pairs across with edge clearance, the SRAMs take three rows in the
southwest corner (about 79 x 130 um): BM0 and BM1 at the bottom, NZ2 above them and NZ0 and NZ1 on top. The logic then
takes the region above and east of them. The floorplan run records the arrangement it chose and the pin ranges. Run
six-2 holds three pairs across in 125.4 um with clearance, of a 147.96 um core, and took the main arrangement.

Cell flavours
-------------

Synthesis and repair may use RVT, LVT and SLVT cells. SLVT cells must stay at most 35% of the standard cells, counted by
flavour over every logic cell (flops, clock gates, ties and buffers included, macros and physical-only cells left out),
for the phone's standby leakage budget. LVT is free.

Power grid
----------

M1 and M2 carry the cell rails, M5 and M6 straps run over the core and the SRAMs down to their M4 supply pins, and M8 and
M9 form the block's supply mesh, with the pins on M9. Signals use M1 to M7. Static IR drop must stay within 3% on each
rail, with 4 mW in each SRAM.

The ten SRAMs draw 40 mW in the block along the south edge, so the grid is sized for that block rather than the logic. M7
landing straps (0.544 um) and the M8 and M9 mesh (2.0 um, the widest those layers allow) repeat every 10.8 um on each
rail. The block is fed from a bump array above M9: each rail has one 16 um bump in 43.2 x 43.2 um, in rows 21.6 um
apart that take the rails in turn. A bump is centred over the other rail's strap and lands on the two straps of its
own rail beside it. Drop analysis feeds the grid only at those points, since feeding every M9 strap along its length
would hide the mesh's own drop. The block's drop adds to that of the SoC's grid above it, and the integration notes give
the block's share of the 3%.

Test
----

Every flop but the reset synchronizer's two is a muxed-D scan flop (SDFH, which has only QN). Chains are stitched by
location within one clock domain: 16 on ``clk`` and one on ``hclk``, balanced. No chain ends on a synchronizer's first
stage. The reset synchronizer's two flops have an asynchronous reset and are left out of the chains; the two retiming
flops behind them are ordinary scan flops. In ``shift`` the
clock gates are open through their test enable, the reset synchronizer is bypassed by ``test_mode`` and the SRAM chip
enables are held low by ``scan_en``.

Verification
------------

The reference model is written in Python from this document, cycle by cycle at the lane and window level, with ideal
memories (bitmap words and nonzeros always present). It writes the test cases with their expected beats per lane, and
for the sustained workload the pairs per thousand cycles: 1,000 times the layer's valid pairs over the cycles from the
edge that takes the first valid pair to the edge that takes the last, both counted. Whether the window is full or empty
at START does not change the figure. The testbench
checks every beat against the model and prints the workload's figures:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``FIGURE pairs_per_kcycle N``
     - Pairs per thousand cycles, from the first pair taken to the last, of the sustained layer
   * - ``FIGURE model_pairs_per_kcycle N``
     - The model's figure for the same layer, from the case
   * - ``FIGURE act_latency_cycles N``
     - Worst activation latency, as defined above
   * - ``FIGURE nz_latency_cycles N``
     - Worst nonzero latency, as defined above

The sustained workload has 25% uniform random density on all six lanes, activations always valid and ``pair_ready``
always high, and the model runs at the same lane count. The SRAM model of the testbench records each read (instance,
address, cycle) in a package of the bench, which is how the bench sees a nonzero's read without reaching into the
design. The throughput goal is at least 0.99 of the model's figure.

Size
----

The first estimate was about 49,000 instances at eight lanes, from about 12,000 flops at 0.37 um2 and 0.07 um2 for
every other instance. The flow's synthesis of the RTL gave far more at every allowed lane count (run record "Lane count
from the first synthesis"). The counts are cells of the synthesized netlist, SRAMs included, before scan, clock tree and
repair.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - SRAMs
     - Cells
     - Flops
     - Peak pairs a cycle
   * - 6
     - 10
     - 74,024
     - 12,926
     - 24
   * - 7
     - 12
     - 86,232
     - 15,006
     - 28
   * - 8
     - 12
     - 95,591
     - 16,542
     - 32

Most of the excess comes from the kit's flops, which have only QN and no enable, so each flop brings an inverter and a
hold mux. Six lanes come nearest the estimate, and the requirements accept 6 to 8 lanes at four pairs per lane per cycle
once trial synthesis lands, so ``LANES`` = 6. The block then has ten SRAMs and a peak of 24 pairs a cycle. Each lane
works as before, and the throughput and latency checks compare with the reference model at six lanes. The planned size
is corrected to the six-lane synthesis, about 74,000 cells before scan, tree and repair.

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops (6 lanes)
   * - Window slots
     - 512
   * - Lane activation copies
     - 768
   * - Nonzero queues
     - 3,072
   * - Bitmap words and transport registers
     - 2,304
   * - Output queues (three entries of 69 bits)
     - 1,242
   * - Bank address, write data and capture registers (five banks)
     - 1,384
   * - Fill input register and write queues
     - about 1,500
   * - Lane control, layer control, AHB and crossings
     - about 2,100

The last row is what remains of the 12,926 flops of the six-lane synthesis. The layer settings follow ``LANES``: the
lane mask and the nonzero counts exist for built lanes only, so that software written for eight lanes that sets the mask
to 0xFF runs the six built lanes and the layer finishes.
