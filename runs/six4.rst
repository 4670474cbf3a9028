Run six-4: release 1.1 from a clean clone
=========================================

Run six-4 is the flow of release 1.0 rebuilt on a fresh clone with an empty build folder, and release 1.1's hand-off
views and sign-off on it. The clone was made from commit 3ccafdc (release 1.0's RTL, flow and views) and ``make gds
THREADS=8`` ran from synthesis to the GDS beside the trial runs of the timing-model scripts. The clone was then moved on
to b4a2d34 (release 1.1: the new model scripts, the agreement check and the committed models), which changes none of the
flow's inputs, and ``make signoff THREADS=8`` rebuilt the views and signed off; ``make`` found every stage up to the
final database up to date and only merged the GDS again. Figures from placement on rest on the SRAM's typical-only
timing model with its 10% derate, so they are estimates.

Result
------

::

   $ make gds THREADS=8                         # on 3ccafdc, 15:23 to 19:07 UTC
   $ git pull                                   # to b4a2d34
   $ make signoff THREADS=8                     # 20:08 to 21:18 UTC, exit 0
   SIGNOFF PASS swd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   $ signoff run -j 8 --release -D variant=base --out build/signoff-release signoff/swd.toml
   SIGNOFF PASS swd: 30 passed; not applicable: frozen, antenna, levels, faults

``lock`` was not applicable in the ``make signoff`` run, since the clone had no lock file beside it to compare with; one
was there for the release run. ``rebuilt`` found the twelve Liberty models and the LEF abstract that the clone built
equal to the committed ones (13 of 13). ``--record`` left ``runs/signoff.csv`` byte-equal: setup +29.3 ps at SS, hold
+6.8 ps at FF, 0 routing and DRC violations, LVS pass, 93.5 mW, 78,583 cells, as in six-2 and six-3.

The own checks that ``make signoff`` runs after the sign-off run passed on the same database: scan shift through 17
of 17 chains (229 s), 0 unknown of 568 four-state samples, 9.1% SLVT, every floorplan target, the Liberty agreement
check in both modes at every corner, and each bad-input test failing as it must, the first release's models among
them (``own_checks.rst``, ``timing_models.rst``).

Repeatability
-------------

Detailed routing ran the same iterations with the same violation counts as six-2 and six-3 (24,571, 3,409, 2,237, 89,
4, 4, 0), and the LEF abstract written from six-4's final database is byte-equal to release 1.0's committed one. The
databases' checksums (``md5sum``):

=====================  ================================
database               md5
=====================  ================================
``3_place.odb``        4989aac56dd8ba70956c0a432263ddea
``4_cts.odb``          a67efdbe6030f606e919a56dcb274f6b
``5_1_grt.odb``        cfc75de52c73834cc6f0f887f9b3f8d9
``5_route.odb``        93fe1ecd7fc9935364ecbbf99aef75f1
``6_final.odb``        f0eb2830aa20977d0452be83eec2a9c4
``6_final.spef``       9821a8af841bac40bfa0b27ab89e223d
=====================  ================================

Synthesis to the GDS and the final reports took 3 h 44 min (15:23 to 19:07 UTC), on a machine shared with the
characterization sessions of the new models (two to five sessions of two threads each during placement and routing).

The release run took 35 minutes (21:12 to 21:47 UTC): ``lock`` 2 of 2, ``rebuilt`` 13 of 13, ``record`` 20 of 20.
``make signoff`` took 1 h 10 min on the moved clone: the hand-off views 23 minutes (the six model pipelines side by
side; ``make`` also merged the GDS again), the sign-off run 36 minutes (2,132 s) and the own checks 11 minutes. The
continuous-integration script of b4a2d34 ran beside the sign-off run and the own checks.
