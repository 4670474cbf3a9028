Scan shift, four-state and SLVT checks
======================================

Run six-5 (release 1.2, ``make signoff THREADS=12`` on 9ab622e, ``six5.rst``): scan shift 17 of 17 chains, 12,928
scan flops (140 s), 0 unknown of 568 four-state samples, 9.4% SLVT (7,409 of 78,597 standard cells), every floorplan
target (outline 149.58 x 194.40 um, aspect 1.300, placed cells 52.8% of the free 19,412 um2, bitmap banks end at 80.01
um, west of ``nz2`` at 80.03 um), the Liberty agreement check in both modes at SS, TT and FF, the LEF abstract writer
refusing the copy without an M8 strap, and each bad-input test failing as it must (``timing_models.rst``). The first
``make signoff`` of the run, on 0df563e, failed only the agreement check, on one port, which led to the 3 ps guard
band.

Run six-4 (release 1.1's ``make signoff THREADS=8``, ``six4.rst``) gave the figures below again on a database with
the same sign-off figures: scan shift 17 of 17 chains (229 s), 0 unknown of 568 four-state samples, 9.1% SLVT, every
floorplan target, the LEF abstract writer refusing the copy without an M8 strap, and each bad-input test failing as
it must. Release 1.1 replaces the Liberty budget check with the agreement check, which passed in ``func`` and
``shift`` at SS, TT and FF (every port within 2 ps above and 15 ps below the flat block's slack), and its bad-input
test, in which the first release's models fail all six comparisons and the current SS model passes
(``timing_models.rst``).

Run six-3 (``make signoff THREADS=8`` from a clean clone of b277a90, and ``make own-checks THREADS=4`` again after the
clone was moved on to b87af36) gave the same figures as run six-2 below, on the same databases: scan shift 17 of 17
chains (225 s and 240 s), 0 unknown of 568 four-state samples, 9.1% SLVT, every floorplan target, and each bad-input
test failing as it must. b87af36 adds two checks, which passed: the Liberty budget check on the three views, and the
LEF abstract writer refusing a copy of the final database with one M8 strap removed while writing the control
(``handoff.rst``). ``make own-checks`` took 11 min 34 s.

Run six-2 (``make -k own-checks`` on its ``6_final.odb`` and ``3_place.odb``, commit 60ca982's flow):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - ``scan-check``
     - 17 of 17 chains shift correctly, 12,929 scan flops at 10 ns (231 s)
     - pass
   * - ``four-state-check``
     - 0 unknown of 568 samples over reset and 400 ``clk`` cycles
     - pass
   * - ``slvt-check``
     - 9.1% SLVT (7,181 of 78,583 standard cells)
     - pass
   * - ``check-floorplan``
     - outline 150.12 x 194.94 um (1.299), 52.5% of the free 19,595 um2, ten SRAMs in five facing banks, bitmap banks
       west of ``nz2``, pins on their edges, mesh on M8 and M9
     - pass
   * - ``test-sram-list``
     - ``fakeram_256x128`` fails to link
     - pass
   * - bad-input tests
     - each check fails on its bad input (a bypassed chain, a register without reset, an SLVT-heavy netlist, M8 signals,
       a moved SRAM, BM1 moved under ``nz2``, five bad Liberty views)
     - pass

The record below is of the eight-lane design.


Three short scripts cover what the sign-off command does not measure: a shift through every
scan chain of the netlist, a four-state simulation of the RTL through both resets, and the
share of SLVT cells. They ran on the placed database (``3_place.odb``), because no final
database existed then. The netlist checks switch to ``6_final.odb`` by themselves once it is
written.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Check
     - Figure
     - Result
   * - ``scan-check``
     - ``scripts/scan_shift_check.sh``
     - every chain delivers its pattern after exactly its length
     - 17 of 17 chains, 15,982 scan flops, 10 ns shift period
     - pass
   * - ``four-state-check``
     - ``scripts/four_state_check.sh``
     - no control output is X or Z once both resets have acted
     - 0 unknown of 568 samples over reset and 400 ``clk`` cycles
     - pass
   * - ``slvt-check``
     - ``scripts/slvt_share.tcl``
     - SLVT cells at most 35% of the standard cells
     - 7.8% (7,246 of 93,135)
     - pass

``make own-checks`` runs these, their bad-input tests (``test-scan-check``,
``test-four-state-check`` and ``test-slvt-check``) and the floorplan and SRAM-list checks with
their tests.
With ``make -k`` every check gives its verdict even after one has failed.

Scan shift
----------

The script writes a netlist from the database without taps and fillers, reads the chain lengths
from the stitcher's report (``3_1_scan_chains.txt``) and requires that the netlist's scan flops
and the chains' members agree in number. Icarus then simulates the netlist with the kit's cell
models, with ``scan_en`` and ``test_mode`` high, both resets released, and ``clk`` and ``hclk``
at the period of the shift constraints. Each chain receives its own pseudo-random stream, and
128 bits must arrive at its ``scan_out`` exactly its length later, inverted where the length is
odd because every flop passes the bit on through QN. The SRAM model flags any cycle in which
``ce_in`` is not low.

::

   scan_shift: chain 15 passes, 977 flops, inverted
   scan_shift: chain 16 passes, 359 flops, inverted
   scan_shift: PASS 17 of 17 chains shift correctly, 15982 scan flops at 10 ns, 3_place.odb, 276 s

The kit ships RVT models only. The script makes run-time copies under ``build/`` that are
renamed for LVT and SLVT, and gives every flop and latch output 20 ps. Without that delay a
flop behind a clock gate, or later behind the clock tree, can take its neighbour's new value in
a zero-delay simulation.

The script also ran by hand on the database after the clock tree (``4_cts.odb``), whose
clock tree and repair buffers are in place. Every chain passed there as well
(17 of 17, 310 s), and its SLVT share was 7.8% (7,827 of 100,482 cells).

For the bad input, ``tests/scan_shift_bad.sh`` bypasses one flop in a copy of the database. The
first scan flop whose SI comes straight from another flop takes that flop's own scan input. The
flop count stays the same, so only the simulation can see the fault.

::

   $ make test-scan-check
   bypassed u_fill.g_queue\[3\].g_present.addr1_q\[6\]$_DFFE_PP_ ahead of _171358_
       scan_shift: FAIL chain 6 of 977 flops: the pattern arrives after 976 cycles, not inverted
       scan_shift: FAIL 16 of 17 chains shift correctly, 15982 scan flops, bypassed.odb (see .../simulation.log)
   scan_shift_bad: the bypassed chain fails as it must

Four-state reset
----------------

Icarus (``-g2012``) simulates the RTL files of the design description with the testbench's SRAM
model and the kit's model of the clock gate cell. The testbench holds every input idle, asserts
``rst_n`` and ``hresetn`` for eight ``hclk`` cycles and releases them, then runs 400 ``clk``
cycles. From the fourth ``hclk`` cycle of reset on, ``act_ready``, ``fill_ready``,
``pair_valid``, ``pair_last``, ``hreadyout``, ``hresp`` and ``irq`` are sampled at every falling
edge of either clock. Icarus does not accept a package function called as a statement, so the
run-time copy of the SRAM model leaves out the read log, which only the main testbench uses.

::

   four_state: PASS 0 unknown of 568 samples of the control outputs, reset and 400 clk cycles idle

For the bad input, ``tests/four_state_bad.sh`` copies the sources and removes the reset value of
``hreadyout_q`` in ``swd_ahb_regs``. An unknown ``hreadyout_q`` never takes the branch that sets
it, so ``hreadyout`` stays unknown.

::

   $ make test-four-state-check
       285d284
       <       hreadyout_q <= 1'b1;
       four_state: FAIL at 9.440 ns act_ready=0 fill_ready=0 pair_valid=00000000 pair_last=00000000 hreadyout=x hresp=0 irq=0
       ...
       four_state: FAIL 568 unknown of 568 samples of the control outputs, reset and 400 clk cycles idle
   four_state_bad: hreadyout_q without reset fails as it must

SLVT share
----------

The script counts the instances of every logic standard cell, tie cells, flops, clock gates and
buffers included, by the threshold suffix of the cell name (``_R``, ``_L``, ``_SL``). Macros,
taps, fillers and decaps are left out. A logic cell without a known suffix fails the check.

::

   slvt_share: PASS 7.8% SLVT (7246 SL of 93135 standard cells, 79265 R, 6624 L; 5062 macros and physical cells left out), limit 35%, 3_place.odb

The placement record gives 7.4%, because it counts the 5,050 taps as cells. For the bad input,
``tests/cases/slvt_heavy.v`` is a small netlist in which three of eight logic cells are SLVT.
Its four taps, filler, decap and SRAM would bring the share to 21% if they were counted.

::

   $ make test-slvt-check
       slvt_share: FAIL 37.5% SLVT (3 SL of 8 standard cells, 4 R, 1 L; 7 macros and physical cells left out), limit 35%, slvt_heavy.v
   slvt_share_bad: the SLVT-heavy netlist fails as it must

Not checked
-----------

* The scan and SLVT checks have not yet run on a routed database with fillers. The chain
  lengths come from the placement stage, which no later stage changes.
* The shift simulation has no delays apart from the 20 ps at the flop outputs, so it checks the
  order and polarity of the chains and not their timing, which sign-off's shift mode covers.
* The four-state run covers idle inputs in functional mode only, with no traffic and no scan.
* The four-state figure is for commit 4cbc8ca with the output queue's pending edit. The lane's
  later change to three bitmap registers does not elaborate in Icarus 13, which rejects the
  part-select of a variably indexed packed array (``words[w][15:0]`` in ``swd_lane``), so
  ``four-state-check`` fails at compilation on it. Written as ``word_chunks[8 * w]``, the
  same select compiles, and the check passes with the same figure.
