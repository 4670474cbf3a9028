Runs
====

Every run that decided something has a record in this folder. Runs place-2 to route-2 were made on the netlist
synthesized before the freeze (commit cbffb0c with the output queue's timing edit), and place-3 and cts-3 on the
frozen RTL from a clean clone, whose outline is 167.94 x 218.16 um. Run clean-1 is ``make signoff`` from a clean
clone of 5d6d7ea (frozen RTL with the fill-error and reset-retiming changes), to GDS and the sign-off verdict; its
checkout was moved on to 5b2e5ca before the sign-off step, which changed only the bench, its run list, the pending list
and documents (``signoff.rst``). Runs eco1 and eco2 are the two ECO rounds on clean-1's routed database (``eco.rst``). Figures are at the slow corner in ``func`` unless a
column says otherwise. Hold is at the fast corner. A dash means the stage did not produce the figure.

Run six-1 is the six-lane design (``six1.rst``): the frozen RTL of commit 3148417 and the flow of commit beb5f24 from an
empty build folder, ``THREADS=8`` to the clock tree and 10 from global route on. Its figures at global route count the
``scan_en`` paths that exist only in the flow's constraints. Run six-2 is the same on commit 60ca982 (the post-freeze
fill fix and a fanout limit in the flow's constraints), built stage by stage in the same way. Run six-3 is one
``make signoff THREADS=8`` from a clean clone of b277a90 (the same RTL and flow), whose databases equal six-2's. Run
six-4 is the same flow from a clean clone of 3ccafdc, signed off after the clone was moved on to release 1.1's
b4a2d34, which changed only the hand-off timing models and their checks. Run six-5 is ``make gds THREADS=12`` from a
clean clone of ac35bc2 (the repaired resets), signed off with ``make signoff THREADS=12`` after the clone was moved on
to 0df563e, which added the bench's reset tests, documents and the new views.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 10 10 10 10 8 14

   * - Run (record)
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - synth-1 (``synthesis.rst``)
     - cbffb0c
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 11,692 (95,156 cells)
   * - floorplan-1 (``floorplan.rst``)
     - cbffb0c
     - floorplan
     - -
     - -
     - -
     - -
     - -
     - 12,857 with scan flops
   * - place-1 (``placement.rst``)
     - cbffb0c, output queue timing edit
     - detailed placement
     - -6.2
     - -6.2
     - -5.5 (before repair)
     - 1.02% of tiles (estimate)
     - -
     - 12,932 (98,185 cells)
   * - place-2 (``routing.rst``)
     - cbffb0c, output queue timing edit
     - detailed placement, SRAM rows on M4 tracks
     - +20.1
     - 0
     - -5.7 (before repair)
     - -
     - -
     - 12,933 (98,136 cells)
   * - cts-2 (``clock_tree.rst``)
     - cbffb0c, output queue timing edit
     - clock tree, timing and hold repair
     - -0.4
     - -3.0
     - +9.3
     - -
     - -
     - -
   * - grt-2 (``routing.rst``)
     - cbffb0c, output queue timing edit
     - global route and repair
     - -13.7
     - -310.6
     - +9.7
     - 0
     - -
     - 13,652 (100,700 cells)
   * - route-2 (``routing.rst``, ``power_ir.rst``)
     - cbffb0c, output queue timing edit
     - detailed route, fill, final report, GDS
     - +11.6
     - 0
     - +4.2
     - 0
     - 0
     - 13,652 (100,700 cells)
   * - place-3, clean clone
     - 7d0c68c (frozen)
     - detailed placement
     - +10.8
     - 0
     - -5.7 (before repair)
     - -
     - -
     - 13,167 (98,631 cells)
   * - cts-3, clean clone
     - 7d0c68c (frozen)
     - clock tree, timing and hold repair (stopped before global route for lack of time)
     - +0.4
     - -
     - repaired, 4,040 hold buffers
     - -
     - -
     - -
   * - clean-1 place (``signoff.rst``)
     - 5d6d7ea
     - detailed placement
     - +17.2
     - 0
     - -5.5 (before repair)
     - -
     - -
     - 13,213 (98,903 cells)
   * - clean-1 tree
     - 5d6d7ea
     - clock tree, timing and hold repair
     - -0.1
     - -0.2
     - +9.0
     - -
     - -
     - 13,919 (101,225 cells)
   * - clean-1 global route
     - 5d6d7ea
     - global route and repair
     - -9.8
     - -132.5
     - +9.6
     - 0
     - -
     - 13,949 (101,548 cells)
   * - clean-1 final (``signoff.rst``, ``power_ir.rst``)
     - 5d6d7ea
     - detailed route (0 violations, 3 h 16 min), fill, final report, GDS, sign-off
     - -9.0
     - -100.4
     - -0.4
     - 0
     - 0
     - 13,949 (101,548 cells)
   * - eco1 (``eco.rst``)
     - 006ec24 on clean-1
     - ECO round 1: repair on extracted wires, detailed route (0 violations, 70 min), final report
     - -27.5
     - -547.5
     - +6.9
     - -
     - 0
     - 13,973 (101,727 cells)
   * - eco2 (``eco.rst``)
     - 4ab4106 on eco1
     - ECO round 2: split and repair; detailed route stopped on DRT-1231, and a retry in the same session left 721 violations
     - -
     - -
     - -
     - -
     - -
     - -
   * - six-1 synthesis (``six1.rst``)
     - 3148417
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 9,238 (74,212 cells)
   * - six-1 place
     - 3148417, beb5f24
     - detailed placement
     - +58.9
     - 0
     - -5.4 (before repair)
     - -
     - -
     - 10,244 (76,788 cells)
   * - six-1 tree
     - 3148417, beb5f24
     - clock tree, timing and hold repair (2,987 hold buffers)
     - +2.1
     - 0
     - +14.3
     - -
     - -
     - 10,747 (78,000 cells)
   * - six-1 global route
     - 3148417, beb5f24
     - global route and repair; every miss is a flow-only ``scan_en`` path, worst real path -0.1 ps
     - -9.5
     - -216.7
     - +15.0
     - 0
     - -
     - 10,772 (78,244 cells)
   * - six-1 final (``six1.rst``)
     - 3148417, beb5f24
     - detailed route (0 violations, 1 h 43 min), final report; sign-off timing group only (netlist predates the fill fix)
     - +25.1 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 0
     - -
   * - six-2 place (``six1.rst``)
     - 60ca982
     - detailed placement, fanout limit 32
     - +50.3
     - 0
     - -5.6 (before repair)
     - -
     - -
     - 10,296 (77,933 cells)
   * - six-2 tree
     - 60ca982
     - clock tree, timing and hold repair (2,377 hold buffers, 182 on scan hops)
     - +0.6
     - 0
     - +10.8
     - -
     - -
     - 10,733 (78,437 cells)
   * - six-2 global route
     - 60ca982
     - global route and repair; worst real path +7.3 ps
     - +1.2
     - 0
     - +14.0
     - 0
     - -
     - 10,747 (78,583 cells)
   * - six-2 final (``signoff.rst``)
     - 60ca982
     - detailed route (0 violations, 1 h 28 min), final report, GDS, SIGNOFF PASS
     - +29.3 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0
     - 10,747 (78,583 cells)
   * - six-3 (``six3.rst``)
     - b277a90 (RTL 60ca982)
     - ``make signoff THREADS=8`` from a clean clone: every stage byte-equal to six-2, hand-off views, SIGNOFF PASS
     - +29.3 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0
     - 10,747 (78,583 cells)
   * - six-4 (``six4.rst``)
     - 3ccafdc, then b4a2d34 (RTL 60ca982)
     - ``make gds THREADS=8`` from a clean clone, then release 1.1's ``make signoff THREADS=8``: six-3's routing
       iterations, LEF abstract and sign-off figures, new timing models, SIGNOFF PASS
     - +29.3 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0
     - 10,747 (78,583 cells)
   * - six-5 placement (``six5.rst``)
     - ac35bc2
     - ``make gds THREADS=12`` from a clean clone: placement, ideal clocks
     - +47.4
     - 0
     - -
     - -
     - -
     - 10,250 (77,613 cells)
   * - six-5 global route
     - ac35bc2
     - clock tree, global route and repair
     - +1.2
     - 0
     - +14.6
     - 0
     - -
     - 10,731 (78,597 cells)
   * - six-5 final (``six5.rst``, ``signoff.rst``)
     - ac35bc2, then 9ab622e
     - detailed route (0 violations, 36 min), final report, GDS, views, ``make signoff THREADS=12``: SIGNOFF PASS, own checks pass with the 3 ps guard band
     - +23.5 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0
     - 10,731 (78,597 cells)
