Clock tree and repair after the tree
====================================

Six lanes (runs six-1 and six-2)
--------------------------------

The tree is built the same way at six lanes. Run clean-1 at eight lanes spread ``clk`` over 106 ps at SS (318 to 424
ps), with the gated branches early and the 3,774 ungated registers late. At six lanes the estimated spread after the
tree is about the same (104.7 ps in six-1, 373.7 to 478.4 ps), but its cause has moved. The ungated registers' mean
(432.3 ps) now lies among the gated branches' means (391.4 to 458.2 ps). The spread comes from inside two branches:
lane 5's 1,278 registers spread over 70.8 ps, and the ``nz2`` bank's registers and SRAMs, at the far end of their
branch, are the latest of all (454.6 to 478.4 ps). ``clock_tree_synthesis -balance_levels`` was tried and is obsolete
in this OpenROAD (CTS-0132).

The spread costs slack in two places. The clock gates sit about 180 ps ahead of their registers, so a path into a gate
enable has that much less time: the worst real path into a gate enable (``u_ctrl.mask`` to a lane's gate) kept +10.5 ps
after repair in six-1, and the window's gate no longer takes ``act_valid`` for that reason (RTL freeze). The late SRAMs
cost hold buffers on their inputs (364 in six-1 at a 15 ps margin). Neither left a setup or hold miss after repair, so
the tree was not changed further.

Eight lanes (run cts-2)
-----------------------

``make cts`` builds the tree on ``3_place.odb`` and repairs timing in the project's own hook. The stock
repair after the tree is skipped (``SKIP_CTS_REPAIR_TIMING = 1``), because the port budgets count
from the registers' mean clock arrival, which exists only once the tree is built.

* ``flow/cts_setup.tcl`` estimates clock wires on M5 (19 ohm/um, against the platform's 51) and
  takes the twelve SRAM clock pins off their bank clocks, so that the tree builder does not give
  them a macro tree of their own.
* The tree is built of ``BUFx12_ASAP7_75t_L`` alone.
* ``flow/cts_repair.tcl`` gives each SRAM pair a copy of the leaf buffer nearest its clock pins,
  fed from the net that feeds that leaf, and places it in the pair's channel. It then sets
  ``::clock_tree_built``, reads the flow constraints again (path in ``SWD_FLOW_SDC``), repairs
  setup and hold at both corners with a 10 ps hold margin, and legalizes.

::

   clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L
   [INFO FLW-0941] Took 12 SRAM clock pins off 6 bank clocks
   [INFO FLW-0943] sram_clock_buffer_g_nz_0_u_bank BUFx12_ASAP7_75t_L from clknet_2_0__leaf_g_nz\[0\].u_bank.gclk (beside clkbuf_leaf_29_g_nz\[0\].u_bank.gclk, 1.4 um away)
   repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
   [INFO RSZ-0032] Inserted 4129 hold buffers.

Constraints read again after the tree
-------------------------------------

Before the hook, the stage's own report times the ports against the ideal clock, so every
output is charged the whole insertion delay (``act_ready`` at -357.9 ps). Read again, the budgets
count from the register at the mean arrival, and the 448 endpoints left are those that the
tree itself made late.

==========================================  ===============  ===============
item                                        setup WNS        setup TNS
==========================================  ===============  ===============
tree built, constraints of placement        -357.9 ps        -31,339 ps
constraints read again                      -252.3 ps        -61,658 ps
after ``repair_timing``                     -0.4 ps          -3.0 ps
==========================================  ===============  ===============

The four endpoints that still fail are ``scan_en`` into the SE pins of ``hclk`` registers. The
flow constraints leave ``scan_en`` free with a ``clk`` input delay, so these paths fall under
the 943.4 ps bound of the ``clk`` to ``hclk`` crossing. Sign-off holds ``scan_en`` constant in
``func`` and times it at 10 ns in ``shift``, so they are not real paths of either mode.

Hold needed 4,129 buffers for 3,065 endpoints. Of the buffers, 1,868 end on a scan input (the
QN to SI hop between neighbours in a chain), 264 end on an SRAM input at the end of a chain (the
SRAMs need 55 ps of hold with their derate), and 1,014 feed another hold buffer. The worst hold
slack after repair is +9.3 ps at the fast corner.

Clock figures
-------------

The arrivals come from ``scripts/clock_report.tcl``, which takes every register, clock gate and
SRAM clock pin, where the tool's own skew report counts registers only. An excerpt is in
``runs/clock_tree_report.txt``.

==========================================  ===============  ===============
figure (``clk``, late arrival)              slow corner      fast corner
==========================================  ===============  ===============
insertion delay, registers, mean            406.0 ps         243.8 ps
skew over registers and SRAMs               74.4 ps          47.3 ps
SRAMs against the register mean             -9 to +36 ps     -9 to +18 ps
clock gate pins, mean                       228.5 ps         141.3 ps
``hclk`` insertion, mean (skew)             163.9 (9.8) ps   93.5 (6.5) ps
==========================================  ===============  ===============

The clock gates sit one subtree above their registers, so a gate's enable has about 180 ps less
than a register path at the slow corner. The worst functional path of the layout is a window slot
flag into a lane's gate enable (+2.9 ps at global route, +11.6 ps after routing).

Cells and area
--------------

==========================  ============  ============
figure                      placement     tree
==========================  ============  ============
cells                       98,136        100,395
cell area                   12,933 um2    13,623 um2
clock tree cells                          3,148
hold buffers                              4,129
==========================  ============  ============

Open
----

* The tree builder added 1,377 dummy loads (``clkload*``, inverters up to ``CKINVDCx20``) to even
  out leaf loads. They add clock power for no function. ``-dont_use_dummy_load`` has not been
  tried, so its effect on skew is unknown.
* The ``nz0`` SRAM pair is clocked 36 ps after its registers at the slow corner, which the
  hold repair pays for on its write inputs.
