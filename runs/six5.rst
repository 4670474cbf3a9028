Run six-5: the repaired resets laid out from a clean clone
==========================================================

Run six-5 lays out the RTL of ac35bc2, which repairs the status and settings crossings around the resets and gates
``pair_last`` with the core reset (the specification's RTL freeze section names the change; the commit gives its
causes). The clone was made from ac35bc2 with an empty build folder, and ``make gds THREADS=12`` ran from synthesis to
the GDS on an otherwise quiet machine while the bench's reset tests were written beside it. ``make handoff-views
THREADS=12`` and ``make views`` then built the hand-off views, which were committed (0df563e). The clone was moved on
to 0df563e, which adds the bench's reset tests, the documents and the views and changes none of the flow's inputs, and
``make signoff THREADS=12`` signed off; ``make`` renewed only the workload activity, since the bench file changed, and
found every stage up to the final database up to date. Figures from placement on rest on the SRAM's typical-only timing
model with its 10% derate, so they are estimates.

Result
------

::

   $ make gds THREADS=12                        # on ac35bc2, 04:57 to 06:15 UTC
   $ make handoff-views THREADS=12              # 06:22 to 06:31 UTC
   $ make views                                 # committed as 0df563e
   $ git pull                                   # to 0df563e
   $ make signoff THREADS=12                    # on 0df563e, 06:34 to 07:14 UTC
   SIGNOFF PASS swd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   (own checks: Liberty agreement fails at TT on scan_in[15], +2.0 ps; guard band 2 -> 3 ps, bd92a95)
   $ make handoff-views THREADS=12 && make views  # models written again, committed as 9ab622e
   $ git pull                                   # to 9ab622e
   $ make signoff THREADS=12                    # 07:26 to 07:53 UTC, exit 0
   SIGNOFF PASS swd: 29 passed; not applicable: frozen, antenna, levels, faults, record

``lock`` passed (2 of 2), ``rebuilt`` found the twelve Liberty models and the LEF abstract equal to the committed ones
(13 of 13), and ``--record`` wrote run six-5's figures into ``runs/signoff.csv`` (setup +23.5 ps at SS, hold +4.9 ps at
FF, 0 routing and DRC violations, LVS pass, 93.8 mW, 74,104 synthesized cells, die 29,078 um2; ``signoff.rst``). The
gate-level bench passed 24 of 24 runs on the synthesized and final netlists, the ``core_reset`` run with the reset
tests among them. The own checks then passed: scan shift 17 of 17 chains (140 s), four-state, 9.4% SLVT, the
floorplan targets, the Liberty agreement in both modes at every corner, and each bad-input test
(``own_checks.rst``, ``timing_models.rst``). In the second ``make signoff`` the views took about 7 minutes (``make``
merged the GDS again and rebuilt them equal), the sign-off run 14 minutes and the own checks 6.

Flow
----

The new RTL synthesized to 74,114 cells (9,207 um2 before the scan flops), and the outline step gave a die of 149.58 x 194.40 um (29,078 um2, 52.3% of the free area) instead of 150.12 x 194.94 um.
The feed points of the sign-off's drop analysis are the same for both outlines (``scripts/feed_points.py``).

======================  ==========================================  ============================================
stage                   figures (flow's own reports)                six-4, for comparison
======================  ==========================================  ============================================
placement               77,613 cells, 10,250 um2, setup +47.4 ps    77,933 cells
                        (ideal clocks)
clock tree              78,459 cells, setup +0.7 ps, hold +14.3 ps  -
                        at FF
global route            78,597 cells, 0 overflow, setup +1.2 ps,    +7.3 ps (worst real path), 0 overflow
                        hold +14.6 ps at FF
detailed route          0 violations after 6 iterations (24,326,    0 after 7 (24,571, 3,409, 2,237, 89, 4, 4,
                        3,536, 2,272, 105, 7, 0), 35 min, 28.5 GB   0), 1 h 28 min at 8 threads
final (extracted)       setup +13.8 ps at SS, hold +4.9 ps at FF    setup +20.1 ps, hold +6.8 ps
======================  ==========================================  ============================================

Synthesis to the GDS and the final reports took 1 h 18 min at 12 threads, detailed routing 36 minutes of it with a
peak of 28.5 GB. The databases' checksums (``md5sum``):

=====================  ================================
database               md5
=====================  ================================
``3_place.odb``        732e22baf3f985c1538ee4dfc59df51b
``4_cts.odb``          0fb113f11e0b85cfc046ccb139c5817b
``5_1_grt.odb``        cbf479264554296acb86319c5845800b
``5_route.odb``        09393144cb74705c5daa7102887219d4
``6_final.odb``        d42b98e8ef1e135f6fa28162142807d5
``6_final.spef``       a7ae887cf442444d6e6ffc91807e8746
=====================  ================================

The routed picture (``layout_routed.png``) and the clock-tree excerpt (``clock_tree_report.txt``) are of this run.
The main flow closed on its own, so the ECO round was not run.
