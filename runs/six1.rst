Six-lane runs six-1 and six-2
=============================

Run six-1 is the flow on the frozen six-lane RTL (commit 3148417) with the flow changes of commit beb5f24, started from
an empty build folder with ``THREADS=8`` up to the clock tree and ``THREADS=10`` from global route on. It routed with no
violations, but the ``fill`` bench run then found that beats to BM1 words of lanes that are not built were still
written (post-freeze fix 60ca982), so its netlist no longer matches the RTL and it was not signed off. Run six-2 is the
same flow on the fixed RTL, with one flow change from the slew analysis below (a fanout limit of 32 in the flow's
constraints). Figures from placement on rest on the SRAM's typical-only timing model with its 10% derate, so they are
estimates. The sections below are six-1's unless they say otherwise; six-2 follows at the end.

Synthesis
---------

::

   $ make synth
       74212 1.61E+04 cells
       12929 3.77E+03   DFFHQNx1_ASAP7_75t_R
          12    3.149   ICGx1_ASAP7_75t_R
          10  6879.71   fakeram_256x64
      Chip area for module '\swd_top': 16117.466780

The count is 188 cells above the lane count run's 74,024, from the fill changes of the freeze.

Outline
-------

``flow/outline.tcl`` sizes the die from the synthesized netlist by the 52% rule. Every ``DFFHQNx1`` is counted as the
``SDFHx1`` that replaces it, the SRAMs with their 1 um halos are added, and so is the part of the keep-out inside the
core. The die is then 1.3 times as tall as it is wide, with the core 1.08 um inside it, and both sides snap to ten
sites and two rows.

::

   cell area                     9237.8 um2
   flops to scan (12929)         +942.5 um2
   cell area with scan          10180.3 um2
   at 52% utilization         19577.5 um2
   SRAMs (10)                    7022.4 um2
   halos (1.0 um each side)      1214.4 um2
   keep-out in core (30 x 25)      691.8 um2
   core area needed             28506.0 um2
   die (aspect 1.3)           150.12 x 194.94 um
   core (1.08 um margin)     147.96 x 192.78 um = 28523.7 um2

The die comes to 29,264 um2, under the limit of 30,000 um2.

Floorplan
---------

Three facing pairs take 3 x 39.474 um plus 7 um of clearance, which fits the 147.96 um core, so the main arrangement
is used: the nonzero banks along the upper row and the two bitmap banks at the west end of the lower row. The place
under ``nz2`` stays open to the east. The macro script's record (``2_2_macro_choice.txt``)::

   Arrangement: two rows of three facing pairs along the south edge
   Channel 6.014 um, pair pitch 39.474 um, row pitch 42.120 um
   bm0  lo g_bm\[0\].u_bank.u_lo.u_sram     MY  at    1.080    1.104
   bm1  lo g_bm\[1\].u_bank.u_lo.u_sram     MY  at   40.554    1.104
   nz0  lo g_nz\[0\].u_bank.u_lo.u_sram     MY  at    1.080   43.200
   nz2  hi g_nz\[2\].u_bank.u_hi.u_sram     R0  at  102.762   43.200

Pin ranges from ``flow/pins.tcl`` (two M4 or M5 tracks a pin)::

   [INFO FLW-0923] fill       left     87.20 to  143.36 um   141 pins
   [INFO FLW-0923] ahb        left    143.36 to  178.81 um    89 pins
   [INFO FLW-0923] control    left    178.81 to  193.94 um    38 pins
   [INFO FLW-0923] activation top       1.00 to  119.12 um   130 pins
   [INFO FLW-0923] pair       right    86.20 to  168.94 um   415 pins

Placement
---------

.. image:: layout_placed.png
   :width: 320

.. image:: congestion_placed.png
   :width: 280

The placed picture shows the logic over the SRAM block and the open place under ``nz2`` filled with cells reached from
the east. The estimated congestion (RUDY, right) is highest in the channel of ``bm0``, whose pin escapes run north
through the upper row, and in small spots in the logic. No region is saturated.

=============================  ================
figure                         after placement
=============================  ================
cells                          76,788
cell area                      10,244.1 um2
utilization of the free area   52.3%
setup WNS, SS (ideal clock)    +58.9 ps
=============================  ================

The worst placed path, ``u_window.present`` to a lane's ``alloc`` register, has 58.9 ps, more than 5% of the period, so
the placement asked for no further RTL change before the freeze.

Scan chains
-----------

Sixteen chains of 788 or 789 flops on ``clk`` and one of 308 on ``hclk``. Each ``clk`` chain is a vertical stripe of the
placement, as before, but within a stripe the flops are now grouped by the clock net at their pin and only then ordered
bottom to top. A hop from one flop to the next then rarely crosses between gated branches, whose arrivals differ most.
Hold buffers that end on a scan input fell from 1,868 in run clean-1 (eight lanes) to 437, where six lanes alone would
give about 1,400.

Clock tree
----------

The tree is built of ``BUFx12_ASAP7_75t_L`` with clock wires estimated on M5, and the SRAM clock pins join the register
tree after it (``runs/clock_tree.rst``). ``-balance_levels`` was tried and is obsolete in this OpenROAD (CTS-0132), so it
is not used. Arrivals from ``scripts/clock_report.tcl`` at SS, estimated wires::

   clk   registers  slow    12633     373.7     420.1     478.4     104.7
   clk   gates      slow       12     183.5     242.7     289.7     106.2
   clk   srams      slow       10     415.8     446.0     478.4      62.6
   clk   ungated                          slow     3042     413.6     432.3     456.8
   clk   g_lane\[5\].u_lane.u_gate.u_icg  slow     1278     373.7     415.3     444.5
   clk   g_nz\[2\].u_bank.u_gate.u_icg    slow      276     454.6     458.2     478.4

The spread of 104.7 ps no longer comes from gated branches against the ungated registers, whose mean (432.3 ps) lies
among the gated ones (391.4 to 458.2 ps). It comes from inside two branches: lane 5's registers spread over 70.8 ps, and
the ``nz2`` bank's registers and SRAMs are the latest of all. The clock gates themselves sit about 180 ps ahead of their
registers, so a path into a gate enable has that much less time. After repair the worst real path into a gate enable
(``u_ctrl.mask`` to a lane's gate) has +10.5 ps, and the setup paths left near zero are ``scan_en`` paths that exist
only in the flow's constraints (sign-off holds ``scan_en`` in ``func`` and times it at 10 ns in ``shift``).

======================================  =================  =================
figure                                  clean-1 (8 lanes)  six-1
======================================  =================  =================
cells after repair                      101,225            78,000
setup WNS, SS                           -0.1 ps            +2.1 ps
hold WNS, FF (margin)                   +9.0 ps (10 ps)    +14.3 ps (15 ps)
hold buffers                            4,129              2,987
  ending on a scan input                1,868              437
  ending on an SRAM input               264                364
  feeding another hold buffer           1,014              486
register skew over registers, SS        106 ps             104.7 ps
======================================  =================  =================

The hold margin rose from 10 to 15 ps because in clean-1 the worst hold path lost 10.4 ps from global to detailed route
and sign-off read it 2.8 ps worse than the flow on the same database. That margin is why the buffers on functional
paths rose, while those on scan hops fell.

Global route
------------

The low layers carry the cells' pin access, and in clean-1 the router's first pass left 37,715 violations with M2 and
M3 at about half their capacity and M6 and M7 under a tenth. Six-1 reserves more of M2 and M3 in global route
(adjustments 0.50 and 0.40, against 0.25 on every layer before), so that long nets go up, where the wires have less
resistance and keep their slew near the estimate.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              339937        179072           52.68%             0 /  0 /  0
   M3              566699        309794           54.67%             0 /  0 /  0
   M4              592812        182559           30.80%             0 /  0 /  0
   M5              647555        159613           24.65%             0 /  0 /  0
   M6              539372         35082            6.50%             0 /  0 /  0
   M7              547134         39355            7.19%             0 /  0 /  0
   Total          3233509        905475           28.00%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 664128 um

No layer overflows. M6 and M7 stay lightly used: the router still prefers the short low-layer path for most nets.

After the stage's repair (198 more hold buffers), every setup miss at SS is a ``scan_en`` path into an ``hclk``
register's scan enable, worst -9.5 ps. These exist only in the flow's constraints, which leave ``scan_en`` free with a
``clk`` input delay so that shift paths get hold repair. Sign-off holds ``scan_en`` at 0 in ``func`` and times it at
10 ns in ``shift``. The worst real path is the core reset's retiming flop into the lanes' ``next_pick`` registers
(-0.1 ps). Hold is +15.0 ps at FF.

Detailed route (six-1)
----------------------

::

   [INFO DRT-0199]   Number of violations = 24693.     (0th iteration, 27 min)
   [INFO DRT-0199]   Number of violations = 3448.      (1st, 34 min)
   [INFO DRT-0199]   Number of violations = 2703.      (2nd, 22 min)
   [INFO DRT-0199]   Number of violations = 110.       (3rd, 11 min)
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 1 h 43 min on 10 threads, with placement of six-2 running beside it, and ended with no
violations. Clean-1 at eight lanes took 3 h 16 min on 8 threads from 37,715 violations after the first pass.

Slew after routing
------------------

In run clean-1 every pin over the 0.32 ns slew limit after routing sat on a net driven by a repair buffer that the
placement's ``repair_design`` had given a large fanout: ``net13352`` (``BUFx16f``, 84 loads, worst pin
``_155484_/B`` at 0.353 ns at FF) and ``net13933`` (``BUFx6f``, 53 loads, the scan enable of lane 2's registers). Such
a net reaches loads spread over much of the block, and its routed wire detours more than global route's estimate, so a
20% slew margin was not enough. Six-2 therefore repairs to a fanout of 32 (``set_max_fanout`` in ``flow/swd.sdc``, not in
the sign-off constraints) and keeps the 30% slew margin. The fanout limit cost 1,145 more cells at placement (77,933
against 76,788 in six-1).

Sign-off timing of six-1
------------------------

Six-1's final report and a sign-off run of the timing group on the same database (``signoff run -D variant=base
--only timing``) give the flow-to-sign-off gap that the hold margin has to cover:

=====================================  ==================  ==================  ==================
figure                                 global route        flow final report   sign-off
=====================================  ==================  ==================  ==================
setup WNS, ``func`` SS                 -0.1 ps (real)      +21.3 ps            +25.1 ps
hold WNS, FF                           +15.0 ps            +5.9 ps             +5.93 ps
slew over 0.32 ns, every corner        -                   -                   0 pins (worst 0.271 ns)
=====================================  ==================  ==================  ==================

Since the final report reads each corner's parasitics, the flow and sign-off now agree on hold to 0.1 ps; in clean-1
they were 2.8 ps apart. What the margin must cover is the drift from global to detailed route, 9.1 ps here, so the
15 ps margin leaves 5.9 ps. The worst hold path is a scan hop (``g_lane[3]`` to ``g_nz[0]`` data, an ``SI`` pin), and
the worst setup path is ``fill_addr[10]`` into the fill unit's ready flag. No pin misses the slew limit: the worst is
a bank clock gate's scan enable at 0.271 ns. Clean-1's misses sat on the fill enable, which the RTL freeze removed, and
on a scan enable branch. Clocks, SDC, exceptions and the constrained check passed too. Six-1 is not signed off only
because its netlist predates the fill fix.

Run six-2 to global route
-------------------------

=============================  ================  ================
figure                         six-1             six-2
=============================  ================  ================
cells after placement          76,788            77,933
setup WNS after placement      +58.9 ps          +50.3 ps
hold buffers after the tree    2,987             2,377
  ending on a scan input       437               182
clock spread, SS               104.7 ps          79.5 ps
cells after global route       78,244            78,583
setup WNS at global route      -9.5 ps (flow)    +1.2 ps
worst real path at GR          -0.1 ps           +7.3 ps
hold WNS at global route       +15.0 ps          +14.0 ps
global route wire length       664,128 um        659,978 um
overflow                       0                 0
=============================  ================  ================

The worst path of six-2 that sign-off times is ``fill_valid`` into the fill unit's ready flag (+7.3 ps at global
route), and every path ahead of it is a flow-only ``scan_en`` path. The clock spread fell to 79.5 ps (344.1 to 423.6 ps
at SS).
