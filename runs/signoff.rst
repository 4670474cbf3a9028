Sign-off runs
=============

Run six-5 and release 1.2: SIGNOFF PASS on the repaired resets
--------------------------------------------------------------

Run six-5 laid out ac35bc2 (the repaired resets) with ``make gds THREADS=12`` on a fresh clone and signed it off with
``make signoff THREADS=12`` after the clone was moved on (``six5.rst``). The first ``make signoff``, on 0df563e, gave
SIGNOFF PASS with 29 passed (``lock`` 2 of 2, ``rebuilt`` 13 of 13), but its own checks failed the Liberty agreement
check at TT hold on ``scan_in[15]`` (+2.0 ps against the +2 ps bound); the models' guard band went from 2 to 3 ps
(bd92a95, ``timing_models.rst``), the models were written again and committed (9ab622e), and ``make signoff`` ran
again on 9ab622e::

   $ make signoff THREADS=12                    # 07:26 to 07:53 UTC, exit 0
   SIGNOFF PASS swd: 29 passed; not applicable: frozen, antenna, levels, faults, record

``--record`` wrote the figures below into ``runs/signoff.csv``.

===================================  =========================  =========================
figure                               six-2 (release 1.0, 1.1)   six-5
===================================  =========================  =========================
setup slack, ``func`` SS             +29.3 ps (``fill_valid``)  +23.5 ps (``pair_ready`` to
                                                                ``u_out.pair_data[99]``)
setup slack, ``func`` TT, FF         +149.9 ps, +214.0 ps       +151.0 ps, +217.3 ps
                                                                (``fill_valid``)
hold slack, FF (both modes)          +6.8 ps                    +4.9 ps (BM1 address register
                                                                to its SRAM's ``addr_in[4]``)
hold slack, SS, TT                   +27.9 ps, +21.5 ps         +31.2 ps, +17.9 ps
                                                                (``scan_in[4]``)
slew over 0.32 ns                    0 (worst 0.274 ns)         0 (worst 0.257 ns at SS)
port skew, SS (``clk``, ``hclk``)    35.8 ps                    31.2 ps, 2.1 ps
static drop VDD, VSS (TT)            1.42%, 1.19%               1.43% (9.98 mV), 1.20% (8.37 mV)
power (TT, workload)                 93.5 mW                    93.8 mW
wire length                          520 mm                     520 mm
routing, DRC, LVS                    pass (0 violations)        pass (0 violations)
gate-level bench                     24 of 24                   24 of 24 (the ``core_reset`` run
                                                                with the reset tests)
cells (routed), cell area            78,583, 10,747 um2         78,597, 10,731 um2
die area                             29,264 um2                 29,078 um2 (limit 30,000)
throughput against the model         0.99905                    0.99905
mutants (all, control)               93%, 80%                   93% (28 of 30), 80% (16 of 20)
===================================  =========================  =========================

The flow's final report read setup +13.8 ps and hold +4.9 ps on the same database. The SRAM paths rest on the
typical-only SRAM model with its 10% derate, and the power and drop rest on it too, so these figures are estimates.
The worst paths are excerpted in ``final_worst_paths.txt``.

Run six-4 and release 1.1: SIGNOFF PASS from a clean clone
-----------------------------------------------------------

Run six-4 built the flow with ``make gds THREADS=8`` on a fresh clone of 3ccafdc, moved the clone on to b4a2d34
(release 1.1: the new timing models, their scripts and checks) and ran ``make signoff THREADS=8`` there
(``six4.rst``)::

   $ make signoff THREADS=8
   SIGNOFF PASS swd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   $ signoff run -j 8 --release -D variant=base --out build/signoff-release signoff/swd.toml
   SIGNOFF PASS swd: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` compared the twelve Liberty models and the LEF abstract built in the clone with the committed ones (13 of
13 items passed). ``lock`` had nothing to compare in the ``make signoff`` run, since that clone had no lock file
beside it. ``--record`` left ``runs/signoff.csv`` byte-equal: every figure equals six-3's. The release run took 35
minutes beside the continuous-integration script of b4a2d34; in it ``lock`` passed (2 of 2), ``rebuilt`` 13 of 13
and ``record`` compared the run's figures with ``runs/signoff.csv`` (20 of 20).

Run six-3 and release 1.0: SIGNOFF PASS from a clean clone
-----------------------------------------------------------

Run six-3 is ``make signoff THREADS=8`` on a fresh clone of b277a90 with an empty build folder (``six3.rst``). Every
database it built equals six-2's byte for byte, and its sign-off run gave the same figures::

   $ make signoff THREADS=8
   SIGNOFF PASS swd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` left ``runs/signoff.csv`` byte-equal, and the own checks that ``make signoff`` runs passed. The clone was
then moved on to b87af36, which, besides documents and make targets, changes only the LEF abstract's M8 obstructions,
adds the committed views in ``views/`` with their ``[[rebuilt]]`` entries, and adds a bad-input test. ``make handoff``
rebuilt the LEF alone, and the release bars were applied to the same database::

   $ signoff run -j 8 --release -D variant=base --out build/signoff-release signoff/swd.toml
   SIGNOFF PASS swd: 30 passed; not applicable: frozen, antenna, levels, faults

It took 34 minutes. ``rebuilt`` compared the four committed views with the rebuilt ones (4 of 4 items passed), and
``record`` the run's figures with ``runs/signoff.csv`` (20 of 20). ``make own-checks`` ran on b87af36 beside it: every
check and bad-input test passed, the new LEF writer test among them (``own_checks.rst``).

Run six-2: SIGNOFF PASS
-----------------------

Run six-2 is the six-lane design at commit 60ca982, built from an empty build folder stage by stage (``make place`` and
``make cts`` with ``THREADS=8``, ``make route`` with ``THREADS=10``, then the flow's own ``finish`` and ``gds`` steps with
12), not by one ``make signoff`` from a clean clone. The sign-off command then ran as ``make signoff`` runs it, on the
main flow's database with no ECO::

   $ signoff run -j 12 --record -D variant=base signoff/swd.toml
   SIGNOFF PASS swd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 24 minutes. A first run a few minutes earlier on the same database failed only because the pending list still
held the rows of clean-1's setup and slew misses, under which nothing failed; the rows were removed and the run
repeated.

===================================  =========================  =========================
figure                               clean-1 (8 lanes)          six-2
===================================  =========================  =========================
setup slack, ``func`` SS             -4.6 ps                    +29.3 ps (``fill_valid`` to
                                                                the fill ready flag)
setup slack, ``func`` TT, FF         -                          +149.9 ps, +214.0 ps
hold slack, FF (both modes)          -3.2 ps                    +6.8 ps (bank write data to
                                                                a BM1 SRAM input)
hold slack, SS, TT                   -                          +27.9 ps, +21.5 ps
slew over 0.32 ns                    54 pins at FF              0 (worst 0.274 ns at SS)
clock skew, port skew (SS)           100 ps, 61.3 ps            71.6 ps, 35.8 ps
clock latency (SS), clock slew (TT)  358 ps, 37.5 ps            337.7 ps, 34.4 ps
static drop VDD, VSS (TT)            1.40%, 1.17%               1.42% (9.97 mV), 1.19%
power (TT, workload)                 117.3 mW                   93.5 mW (58.3 mW in SRAMs)
wire length, vias                    736 mm                     520 mm, 807,426
routing, DRC, LVS                    pass                       pass (0 violations)
gate-level bench                     fail (bench fault)         24 of 24 runs on both
                                                                netlists
placed cells, cell area              101,548, 13,949 um2        78,583, 10,747 um2
die area                             36,637 um2                 29,264 um2 (limit 30,000)
throughput against the model         0.99907                    0.99905
mutants (all, control)               93%, 70%                   93% (28 of 30), 80% (16 of 20)
===================================  =========================  =========================

The flow's final report read setup +20.1 ps and hold +6.8 ps on the same database, so the flow and sign-off agree on
hold. The SRAM paths rest on the typical-only SRAM model with its 10% derate, and the power and drop rest on it too, so
these figures are estimates. Excerpts of the worst paths are in ``final_worst_paths.txt`` and of the clock report in
``clock_tree_report.txt``.

The project's own checks passed on the same database (``own_checks.rst``).

The rest of this note is the record of clean-1 at eight lanes.


Run clean-1 is ``make signoff`` (``THREADS=8``) from a clean clone of 5d6d7ea: the frozen RTL with the fill-error fix
and the retimed core reset, and the flow changes for the failures of the first sign-off run (route-2, below). It
rebuilt every result from synthesis to GDS and ran ``signoff run --record signoff/swd.toml`` with all checks, both
modes and the SS, TT and FF corners, then the project's own checks. Before the sign-off step the checkout was moved on
to 5b2e5ca, which changed only the bench, its run list, the pending list and documents; no RTL, flow or constraint
file. Detailed routing took 3 h 16 min (peak 34 GB) and the sign-off run 36 minutes::

   SIGNOFF FAIL swd (not signed off): 25 passed; failed: gatesim, slack, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

The figures are in ``runs/signoff.csv``, written by ``--record``.

Failing items
-------------

=============  ================================================  ===============================================
check          item and figure                                   cause and next step
=============  ================================================  ===============================================
slack          setup ``func`` SS: -4.6 ps, ``fill_valid`` to     the fill input register's load enable takes
               ``u_fill.in_data_q[4]``, 10 of 33,995 endpoints   ``fill_valid`` to 139 flops after the port's
               (31.4 ps in all)                                  510 ps budget; an ECO repair on the extracted
                                                                 layout, or an enable without ``fill_valid``
slack          hold ``func`` and ``shift`` FF: -3.2 ps,          one scan input pin far from its port; an ECO
               ``scan_in[5]`` to ``u_fill.g_queue[5]...``        hold buffer
               ``data0_q[77]/SI``, 1 endpoint
electrical     slew over 0.32 ns: 23 pins at SS, 31 at TT, 54    routed wires longer than global route's
               at FF in each mode, worst 0.353 ns at FF          estimate even with its 20% margin; an ECO
               (``_155484_/B``)                                  ``repair_design`` on the extracted layout
gatesim        every run on both netlists at its first random    the bench's new fill-write check judged SRAM
               start: ``bank 0 wrote word e7 at edge 1 with no   writes before the first core reset had taken
               fill beat waiting``                               effect, when flops hold power-up values; fixed
                                                                 in the bench (df5ad72), see below
=============  ================================================  ===============================================

The bench fixes leave out SRAM accesses only until the first core reset takes effect, and the interface now says that
SRAM contents are undefined at power-up. The gate-level runs pass with them (last section).

Main figures
------------

================================  ====================  ====================
figure                            route-2 (cbffb0c*)    clean-1 (5d6d7ea)
================================  ====================  ====================
setup slack, ``func`` SS          +11.6 ps (flow)       -4.6 ps
hold slack, FF                    +4.2 ps (flow)        -3.2 ps
removal, ``rst_n`` in ``shift``   -64.6 ps              passes
slew misses, worst                164 pins, 0.878 ns    54 pins, 0.353 ns
static drop, VDD (TT)             3.59%                 1.40% (9.8 mV)
placed cells, cell area           100,700, 13,652 um2   101,548, 13,949 um2
utilization of the core           62.8%                 62.9%
wire length                       712 mm                736 mm
power (TT, workload)              116.3 mW              117.3 mW
clock latency (SS), skew          347 ps, 64 ps         358 ps, 100 ps
port skew, clock slew             34.5 ps, 25.8 ps      61.3 ps, 37.5 ps
throughput against the model      0.99907               0.99907
control mutants                   13 of 20              14 of 20
================================  ====================  ====================

Route-2 was made on the netlist synthesized before the freeze, so its ``rtl`` and ``gatesim`` failed for that reason
alone. In clean-1, ``rtl``, ``equiv``, ``structure`` (with ``[[allow]]`` entries for the AHB inputs that the slave
does not decode) and ``crossings`` (with the settings registers named as synthesis names them) pass, as do ``ir``,
``drc``, ``lvs``, ``routing``, ``power``, ``mutants``, ``coverage`` and the goals.

The flow's own final report on the same database read setup -9.0 ps at SS and hold -0.4 ps at FF, and VDD 1.62% and
VSS 1.99% at the slow corner's 0.63 V, where sign-off reads -4.6 ps, -3.2 ps and 1.40% at TT.

Project checks
--------------

``make signoff`` ran the project's own checks after the sign-off command, on ``6_final.odb``:

====================================  =====================================================================
check                                 result
====================================  =====================================================================
floorplan targets                     pass: outline 167.94 x 218.16 um (aspect 1.299), placed cells fill
                                      52.4% of the free 25,233 um2, nothing in the keep-out, pins on their
                                      edges, six facing pairs 6.01 um apart, mesh on M8 and M9
scan shift                            pass: 17 of 17 chains, 16,545 scan flops at 10 ns (291 s)
four-state reset                      pass: 0 unknown of 568 samples of the control outputs
SLVT share                            pass: 6.6% (6,682 of 101,548 cells), limit 35%
clock skew and insertion              ``runs/clock_tree_report.txt``: ``clk`` at SS 318 to 424 ps, skew
                                      106 ps over registers and SRAMs; ``hclk`` 141 to 154 ps
withdrawn SRAM shape                  pass: a netlist naming ``fakeram_256x128`` fails to link
====================================  =====================================================================

Each check was also seen to fail on its bad input in the same run (a bypassed chain, a flop without reset, an
SLVT-heavy netlist, a moved SRAM and a configuration routing on M8). ``make signoff`` exits 1, as the sign-off verdict
is FAIL.

Gate-level runs after the bench fixes
-------------------------------------

Two checks of the bench judged the flops' power-up values at the gate level, where every flop starts at random: the
fill-write check (0 of 24 in clean-1) and, once that was fixed, the power-up run's no-read check (22 of 24). Both now
leave out SRAM accesses up to the edge at which the first core reset takes effect, and judge everything after it.
``signoff run --only bench,gatesim`` with the bench of f2c867a on clean-1's netlists::

   PASS  bench        16 of 16 items passed, 148 s
   PASS  gatesim      24 of 24 items passed, 294 s

The whole sign-off run was not repeated after this fix, so clean-1's verdict stands as recorded above.
