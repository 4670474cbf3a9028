Lane count from the first synthesis
===================================

The frozen RTL (commit 7d0c68c) was synthesized by the flow's own synthesis step at each allowed ``LANES``, with the
top parameter set through ``VERILOG_TOP_PARAMS`` and every other setting as in ``flow/config.mk``. The counts are cell
instances of the synthesized netlist, SRAMs included, before scan flops, port buffers, the clock tree and repair.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - SRAMs
     - Cells
     - Flops
     - Cell area without SRAMs (um2)
     - Peak pairs per cycle
   * - 6
     - 10
     - 74,024
     - 12,926
     - 9,208
     - 24
   * - 7
     - 12
     - 86,232
     - 15,006
     - 10,715
     - 28
   * - 8
     - 12
     - 95,591
     - 16,542
     - 11,874
     - 32

Placement and the tree add about 5% at eight lanes (run place-1: 95,156 synthesized, 98,185 placed; the clock tree
and hold repair add 4,000 to 7,000 more), so no allowed lane count comes near the estimate of about 49,000 instances.
The nearest, six lanes, is still 60% over it, builds ten SRAMs instead of twelve, and gives up a quarter of the
throughput.

The estimate rested on about 12,000 flops at 0.37 um2 and 0.07 um2 for every other instance. The kit's flops have only
a QN output and no enable or reset, so each of the 16,000 flops brings an inverter and a hold mux of one or two cells,
which is most of the difference (the four largest cell types are AO21, DFFHQN, NOR2 and INV). Clock gates on the wide
register groups (nonzero queue entries, bitmap words, activation copies, output entries, window slots) would remove
most of the hold muxes. That is a change to the clock plan and has not been made.

``LANES`` is set to 6, the count that comes nearest the estimate, as the requirements allow once trial synthesis lands.
The block then builds ten SRAMs (NZ0 to NZ2, BM0 and BM1) and gives 24 pairs a cycle at its peak. The reference model
and the bench run at the same lane count, so the throughput check compares like with like. The planned size is
corrected to the six-lane synthesis, and the instance count stays listed against the first estimate.

The flow's synthesis of the six-lane RTL with the three later changes (commit 3148417) gave 74,212 cells, with 12,929
flops to be swapped for scan flops (run six-1, ``synthesis.rst``).
