Run six-3: ``make signoff`` from a clean clone
==============================================

Run six-3 is one ``make signoff THREADS=8`` on a fresh clone of commit b277a90 (RTL of 60ca982, flow as in six-2, and
``make signoff`` building the hand-off views before the sign-off run), with an empty build folder, from synthesis to the
verdict. Beside it ran the continuous-integration script of b829426 (during detailed routing) and builds of
hand-off views from six-2's database with 4 threads, so the stage times are those of a shared machine. The clone was
then moved on to b87af36 for the hand-off's new LEF abstract and the release run (``signoff.rst``). Figures from
placement on rest on the SRAM's typical-only timing model with its 10% derate, so they are estimates.

Result
------

::

   $ make signoff THREADS=8
   SIGNOFF PASS swd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` rewrote ``runs/signoff.csv`` with the same bytes: every recorded figure equals six-2's (setup +29.3 ps at
SS, hold +6.8 ps at FF, 0 slew misses, 0 routing and DRC violations, LVS pass, IR drop 1.42% and 1.19%, 93.5 mW,
78,583 cells). ``rebuilt`` was not applicable because commit b277a90 named no committed view yet.

The own checks that ``make signoff`` runs then passed on the same database: scan shift through 17 of 17 chains
(225 s), 0 unknown of 568 four-state samples, 9.1% SLVT, every floorplan target, the Liberty budget check on the three
views, and each bad-input test failing as it must (``own_checks.rst``). ``make`` ended with status 0.

Repeatability
-------------

Each stage's database equals six-2's byte for byte (``md5sum``), though six-2 routed with 10 threads and finished with
12:

=====================  ==============  ===================================
database               six-2, six-3    six-3's stage time at 8 threads
=====================  ==============  ===================================
``1_synth`` (cells)    74,425, 74,425  2 min 19 s
``3_place.odb``        equal           25 min (global placement 12 min)
``4_cts.odb``          equal           10 min 46 s
``5_1_grt.odb``        equal           18 min 22 s
``5_route.odb``        equal           1 h 58 min, 27.2 GB peak
``6_final.odb``        equal           20 min with the final report and GDS
=====================  ==============  ===================================

Detailed routing ran the same iterations with the same violation counts (24,571, 3,409, 2,237, 89, 4, 4, 0). From
synthesis to the GDS and the final reports took 3 h 28 min (05:08 to 08:36), the hand-off views 10 min, the sign-off
run 35 min and the own checks 9 min: 4 h 22 min in all (``time``: 4:21:35).

Hand-off views
--------------

The views were built inside ``make signoff``. The three Liberty models are byte-equal to those built again in the
working tree from six-2's database with 4 threads. The LEF abstract of b277a90 still obstructed all of M8; the abstract
of the next commits (M8 obstructed only at the 36 mesh straps) was built from the same database, and both are in
``views/`` with the Liberty models (``runs/handoff.rst``).
