Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan. Each finding below
was worked through as a concrete case, and the plan was changed as stated. The last column names the testbench run
(``+test=...``) or flow run that covers it. Results of those runs are in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - ``pair_ready`` registered at the port: with ready 1, 0, 1 on three edges one beat is overwritten and the next sent
       twice. A one-beat skid behind a registered room flag drops a beat when ready is low for two edges
     - serious
     - The head of each lane's output queue advances on ``pair_ready`` directly. The loop sees a registered room flag, and
       the queue holds the beats in flight behind the head
     - ``stalls``: ``pair_ready`` low for 1, 2, 3 and many cycles at random, every beat checked
   * - Short passes reread word 0 every pass. At C = 1 a bitmap bank gets four reads a cycle and the block gives 8 pairs
       a cycle against the model's 22 (eight lanes). At C = 2 the rate drops 27%, and fill starves
     - serious
     - Per-lane nonzero count N. A lane keeps its bitmap word when C is 8 or less, and replays its nonzeros when N fits the
       64-byte queue
     - ``short`` (C = 1, 2, 8, 9, 17) and ``fill`` (fill during a C = 9 layer)
   * - ``hresetn`` passed through two more flops, so an AHB write in the first cycle after release completes OKAY but is
       dropped
     - serious
     - The AHB slave uses ``hresetn`` directly as a synchronous reset. Only the copy sent to ``clk`` is synchronized
     - ``ahb_reset``: write and read in the first cycle after release
   * - Synchronous reset behind a closed clock gate: with the window full and lanes stalled, the gates are closed, and
       ``rst_n`` leaves four stale slots with ``act_ready`` low
     - serious
     - Every clock gate is forced open while its domain is in reset
     - ``core_reset``: ``rst_n`` after a long ``pair_ready`` stall, then new layers
   * - Settings handshake: ``hresetn`` during a START request clears the settings before the core captures them, so the
       core starts with an empty mask. START written while the core's reset is still unseen on the AHB side is lost
     - serious
     - A request in flight survives ``hresetn``. START while the core shows reset gets ERROR. BUSY reads 1 after
       ``hresetn`` until the core's status arrives
     - ``ahb_reset`` (several offsets around START) and ``core_reset`` (START during and after ``rst_n``)
   * - Pass boundary with only C known: the lane cannot fetch the next pass's word 0 early, loses 4 cycles a pass (7% at
       C = 36), and pairs stale words with the next pass's activations
     - serious
     - Per-lane N written with the layer. The fetch wraps after the word that holds nonzero N-1 and drops the bytes past N
     - ``multipass`` (N not a multiple of 16), ``workload`` throughput against the model
   * - The loop's stall flags omit "bitmap present": a lane whose bitmap word arrives after its nonzero word treats the
       empty chunk register as a zero chunk, and pairs every later chunk with the wrong activations
     - serious
     - A fourth registered stall flag: the chunk's bitmap bits are loaded
     - ``contention``: START with four chunks in the window and all lanes contending for their bitmap banks
   * - The outline formula counted the pin channels as halo. Sized correctly, 5,500 um2 of cells gives 127 x 165 um,
       where three facing pairs (130.3 um) do not fit, nor does the west-column fallback (252 um tall)
     - serious
     - Channels count as placeable area and narrow to about 6 um, with the bank registers north of the block (row about
       118 um). The fallback is three rows in the southwest corner, of two, two and two pairs at eight lanes, and of
       two, one and two at six
     - Floorplan run at the measured outline, and the floorplan check in CI
   * - ``act_ready`` and ``fill_ready`` as registers with synchronous reset stay high for the first edge after ``rst_n``
       falls, and the beat taken there is dropped
     - moderate
     - Both readies are gated by the synchronized reset, which asserts at once
     - ``core_reset``: ``rst_n`` asserted between edges with both ports busy
   * - ``LANES`` = 6 still builds NZ3 (two SRAMs, 8 mW) that no lane uses
     - moderate
     - The bank count follows ``LANES``, and fill beats to a missing bank, or to words of lanes that are not built, are
       flagged
     - Synthesis of run six-1 at ``LANES`` = 6 lists ten ``fakeram_256x64``, and its floorplan places ten. ``fill``
       sends beats to banks 6 and 7, to NZ3 and to BM1 words 128 to 255 between good ones
   * - Latency as defined includes queueing: a chunk accepted behind three unfinished chunks first pairs in cycle 8, and
       bytes 12 to 15 of a word reach the port in cycle 8
     - moderate
     - Activation latency is for a chunk that an enabled lane already waits for. Nonzero latency is for the first nonzero of
       a word that its lane waits for
     - ``workload``: figures ``act_latency_cycles`` and ``nz_latency_cycles``
   * - A model that frees and refills a window slot in one step works the new chunk one edge earlier than the RTL. At 1.3%
       of throughput per edge, that fails the throughput check
     - moderate
     - The specification gives the window's edges, and the model follows them
     - ``workload``: goal ``throughput_vs_model``, and the model's own test of the slot edges
   * - 5,500 um2 cannot hold the plan's 9,400 flops (3,400 um2 as SDFHx1) plus 39,600 other instances
     - moderate
     - Area restated from the register count (about 12,000 flops, about 6,400 um2). The count held, but the area did
       not: the six-lane synthesis has 12,926 flops in 9,208 um2, and the outline is now sized from it
     - Run record "Lane count from the first synthesis", and the outline derivation of run six-1

Later changes
-------------

Three changes to the plan came from the unit tests and from the AHB slave's timing, after the review above. Each was
worked through with the case that fails without it, but none has yet had a review by reviewers outside the design.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A pass whose last bitmap word holds one chunk (C = 9, 17, 25): with one transport register the lane asks for the
       next pass's word 0 only when it enters that word, and waits 3 to 5 cycles at every pass end (0.79 of the model's
       rate at C = 9, 0.87 at C = 17)
     - serious
     - Two bitmap transport registers, with two words in flight
     - Unit runs at C = 9, 10, 17, 25 and 33 (0.994 or better). The bench's measured layers are C = 128 and C = 1 only,
       so this case is not yet measured there
   * - The room rule (occupancy plus the beat in the select stage at most two) lets at most three beats into a lane's
       queue, so a fourth entry is never written
     - minor
     - Three entries: the head and two behind it
     - ``stalls``: ``pair_ready`` low for 1, 2, 3 and many cycles
   * - An ERROR for an out-of-range value depends on ``hwdata``, which arrives 1.25 ns into the 2.5 ns cycle, so the
       response cannot be decided in the same cycle with the outputs' 1.25 ns budget
     - moderate
     - Writes whose response depends on their data take one wait state
     - ``regs`` and ``ahb_reset``


Second review
-------------

A second reading of the plan and the requirements gave four more cases. Each was given a bench check and run on the
design; the first failed and was fixed, and the other three held for the design as built.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - ``rst_n`` falls just before a ``clk`` edge while a fill beat to NZ0 word 0xC5 is entering the bank registers. The
       synchronizer's output clears between edges, so the synchronous-reset flops see it at different times: enable and
       write capture 1 but the address captures 0x05, and a valid word is overwritten. Gate overrides and the ready gates
       change between edges too
     - serious
     - Two ordinary ``clk`` flops behind the synchronizer. Only the second drives register resets, gate overrides and
       ready gating, so the core reset starts and ends on a ``clk`` edge
     - ``core_reset``: ``rst_n`` falls and rises at several offsets in the period under fill traffic, and the ports
       that the core reset gates may change only at a rising edge (this failed before the fix)
   * - ``rst_n`` alone while a layer runs: if the core never resends its status BUSY stays 1, and if the AHB side clears
       BUSY on the core reset, a START taken after the release is captured while software rewrites the settings
     - serious
     - None needed: the core sends its status after every release, the AHB side holds BUSY from the core reset until a
       message arrives, and a pending request keeps BUSY at 1 until its layer is done
     - ``core_reset``: BUSY monitored on every STATUS read, a START written just before ``rst_n`` taken after the
       release, settings writes rejected until DONE
   * - Chunks offered before START, after a reset or between layers, are taken and retired with no lane enabled, so
       the layer pairs its weights with the wrong activations
     - serious
     - None needed: a slot is retired only while a layer runs, so the window holds up to four chunks for the next
       layer, as the interface states
     - ``core_reset`` and ``powerup``: exactly four chunks taken and held for 300 cycles, pairs matched afterwards
   * - The settings request flop powers up set while the acknowledge resets to 0, so the core captures settings that
       software never wrote as soon as ``rst_n`` ends
     - serious
     - None needed for the design: the request is cleared while both resets are seen together. The power-up overlap
       of both resets is stated as eight cycles of the slower clock, since the core reset now takes longer to reach the
       ``hclk`` side
     - ``powerup``: both resets for eight ``hclk`` cycles with a request in flight leave the core idle (two cycles
       start a layer, seen once as a probe)

Lane count set to six
---------------------

After trial synthesis set ``LANES`` to 6, the plan was reviewed again by a reviewer who had only the requirements and
the changed plan. The fill map, the bank sharing, the pair bus pins, the latencies and the macro arithmetic held when
recomputed at six lanes, and no serious fault was found. The six moderate cases below changed the plan as stated.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The outline figures did not close: the 52% rule gives a core of about 148 x 192.5 um, where the plan gave a
       147 um core (52.8%), and it did not say whether the aspect of 1.3 applies to the core or to the die
     - moderate
     - The die is 1.3 times as tall as it is wide, and the core sits 1.08 um inside it. The die comes to 29,100 to
       29,400 um2 as the sizes snap to sites and rows, and the sign-off goals hold it to at most 30,000 um2
     - Outline derivation of runs six-1 and six-2 (``make outline``: 150.12 x 194.94 um, 52.0%) in the runs records, the floorplan
       check on utilization and aspect, and the goal ``die_area_um2`` at sign-off
   * - Eight-lane figures left in the floorplan plan (12 SRAMs, 8,427 um2) would add 1,647 um2 of SRAM and halo that is
       not built if used for sizing
     - moderate
     - Floorplan and size restated at six lanes. The first estimate is kept only as the record
     - Outline of runs six-1 and six-2, sized by the outline step from their own six-lane synthesis (ten SRAMs)
   * - With two pairs under three, the lower row of SRAMs leaves a gap of about 39 x 44 um. With the two pairs centred,
       the gap is boxed in by SRAMs and its cells reach only M5 and up
     - moderate
     - BM0 and BM1 take the west end of the lower row, so the place under NZ2 opens east onto the logic
     - Placed picture and congestion map of run six-1, and the floorplan check on the SRAM positions
   * - The lane mask left eight bits wide: software writes 0xFF, lanes 6 and 7 never finish, slot 0 never retires,
       ``act_ready`` stays low after four chunks and DONE never comes
     - moderate
     - Mask bits and nonzero counts of lanes that are not built read 0 and ignore writes
     - ``mask``: LANE_MASK written with 0xFF at six lanes, the layer finishes and its pairs match the model
   * - The fallback arrangement (three rows of two pairs) and the pin length on M6 were stated for eight lanes
     - moderate
     - Fallback restated for five pairs in three rows. The 415 pair pins need about 40 um of east edge on M4, or 53 um
       on M6, within the 79 um between the SRAM block and the keep-out
     - Floorplan runs six-1 and six-2, which record the arrangement they chose (three pairs across) and the pin ranges (pairs on
       86.20 to 168.94 um of the east edge, 82.7 um)
   * - "A nonzero bank stays under half its cycles" is false: at C = 17 and N = 65 each lane reads five words a pass, so
       the bank serves 10 reads in 17 cycles (59%)
     - moderate
     - Statement corrected. The fill port gets the remaining 41% of the cycles
     - ``fill``: fill beats during a C = 17, N = 65 layer make progress, and the pairs match the model
