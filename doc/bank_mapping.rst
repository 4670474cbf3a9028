Bank mapping
============

The memory release withdraws the 256x128 macro, so each of the old 256x128 banks is now a lockstep pair of
``fakeram_256x64`` macros. The low macro holds bits 63:0 of every word and the high macro bits 127:64. Both take the
same address, chip enable and write enable, so a pair behaves as the old bank did: the same width, the same sharing
between lanes, the same arbitration and the same fill rate. The fill address map does not change.

The number of banks follows ``LANES``. At six lanes NZ3 is not built, and BM1 serves lanes 4 and 5 in its words 0 to
127, so five of the six old banks are built, as ten instances. The instances are named by the generate blocks of the top level, with
the brackets escaped in the netlist and the layout.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 36 36

   * - Old bank
     - Lanes
     - ``fill_addr[10:8]``
     - Low half (bits 63:0)
     - High half (bits 127:64)
   * - NZ0
     - 0, 1
     - 0
     - ``g_nz[0].u_bank.u_lo.u_sram``
     - ``g_nz[0].u_bank.u_hi.u_sram``
   * - NZ1
     - 2, 3
     - 1
     - ``g_nz[1].u_bank.u_lo.u_sram``
     - ``g_nz[1].u_bank.u_hi.u_sram``
   * - NZ2
     - 4, 5
     - 2
     - ``g_nz[2].u_bank.u_lo.u_sram``
     - ``g_nz[2].u_bank.u_hi.u_sram``
   * - NZ3
     - 6, 7
     - 3
     - not built
     - not built
   * - BM0
     - 0 to 3
     - 4
     - ``g_bm[0].u_bank.u_lo.u_sram``
     - ``g_bm[0].u_bank.u_hi.u_sram``
   * - BM1
     - 4, 5 (6, 7)
     - 5
     - ``g_bm[1].u_bank.u_lo.u_sram``
     - ``g_bm[1].u_bank.u_hi.u_sram``

Within a nonzero bank, address bit 7 selects the lane of the pair and bits 6:0 the lane's word, so nonzero n of lane
2k + L is byte n mod 16 of word {L, n/16}. Within a bitmap bank, address bits 7:6 select the lane of the four and bits
5:0 the word, so position p of lane 4j + L is bit p mod 128 of word {L, p/128}. Byte b of a word (bits 8b+7:8b) lies in
the low macro for b below 8 and in the high macro otherwise. The SRAM address is ``fill_addr[7:0]``.

Fill beats to bank 3, to BM1 words 128 to 255 (the words of lanes 6 and 7) and to the reserved banks 6 and 7 are
accepted, dropped and flagged in FILL_ERROR. BM1's words 128 to 255 exist in the macros but are never written or read.

Capacity and bandwidth
----------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Per lane
     - Old 256x128 bank
     - New pair of 256x64
   * - Nonzeros
     - 2,048 (128 words)
     - 2,048 (128 words)
   * - Bitmap positions
     - 8,192 (64 words)
     - 8,192 (64 words)
   * - Width of one access
     - 128 bits
     - 128 bits (64 + 64)
   * - Accesses per bank and cycle
     - 1
     - 1
   * - Lanes sharing a nonzero bank, a bitmap bank
     - 2, 4
     - 2, 4 (BM1 2 at six lanes)
   * - Grants to one lane, at most
     - one in two cycles
     - one in two cycles
   * - Need at full rate (four pairs a cycle)
     - a nonzero word in 4 cycles, a bitmap word in 8
     - the same
   * - Bank busy at full rate, nonzero and bitmap
     - 50%, 50%
     - 50%, 50% (BM1 25% at six lanes)

Lane reads take priority and fill writes use the free cycles, as before. The busiest cases are unchanged by the split:
a bitmap bank at C = 9 (eight reads in nine cycles) and a nonzero bank at C = 17 with N = 65 (10 reads in 17 cycles).

Placement
---------

Each pair is placed as a facing pair, the low macro mirrored so that both pin edges face one channel of 6.014 um. NZ0 to
NZ2 take the upper row of the SRAM block, each below its two lanes, and BM0 and BM1 the west end of the lower row. The
place under NZ2 is left to cells. The floorplan of run six-2 placed them at these lower left corners (um from the die's
southwest corner):

.. list-table::
   :header-rows: 1
   :widths: 10 40 14 18 18

   * - Bank
     - Instance
     - Orientation
     - x
     - y
   * - NZ0
     - ``g_nz[0].u_bank.u_lo.u_sram``
     - MY
     - 1.080
     - 43.200
   * - NZ0
     - ``g_nz[0].u_bank.u_hi.u_sram``
     - R0
     - 23.814
     - 43.200
   * - NZ1
     - ``g_nz[1].u_bank.u_lo.u_sram``
     - MY
     - 40.554
     - 43.200
   * - NZ1
     - ``g_nz[1].u_bank.u_hi.u_sram``
     - R0
     - 63.288
     - 43.200
   * - NZ2
     - ``g_nz[2].u_bank.u_lo.u_sram``
     - MY
     - 80.028
     - 43.200
   * - NZ2
     - ``g_nz[2].u_bank.u_hi.u_sram``
     - R0
     - 102.762
     - 43.200
   * - BM0
     - ``g_bm[0].u_bank.u_lo.u_sram``
     - MY
     - 1.080
     - 1.104
   * - BM0
     - ``g_bm[0].u_bank.u_hi.u_sram``
     - R0
     - 23.814
     - 1.104
   * - BM1
     - ``g_bm[1].u_bank.u_lo.u_sram``
     - MY
     - 40.554
     - 1.104
   * - BM1
     - ``g_bm[1].u_bank.u_hi.u_sram``
     - R0
     - 63.288
     - 1.104

Each macro is 16.72 x 42.00 um, so the block spans 1.08 to 119.48 um across and 1.10 to 85.20 um up.
