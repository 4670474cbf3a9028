ECO rounds on the routed database
=================================

At six lanes ``make eco`` is one round (variant ``eco``), the first round below with its settings. The second round
split the fill enable, which the RTL freeze removed, and it stopped on DRT-1231, so it and its neighbour rerouting are
gone. Sign-off reads the main flow's database by default (``SIGNOFF_VARIANT=base``), because run six-1's sign-off
timing passed setup, hold and slew with no ECO (``six1.rst``). The ECO round stays for the last few misses of a run,
as ``make signoff SIGNOFF_VARIANT=eco``. It has not been run at six lanes.

The rest of this note is the record of the two rounds on clean-1 at eight lanes.


The sign-off run of clean-1 failed on three items that only the extracted wires show: setup at SS on the fill input
register, hold at FF on one scan input, and slew on two wide nets. ``make eco`` repairs them on the routed database in
two rounds, each a flow variant (``eco1``, ``eco2``) with its own final report. Both rounds here were run on the
routed database of clean-1 (5d6d7ea), with ``THREADS=8``: round 1 from commit 006ec24, round 2 from 4ab4106. The
ECO script is ``flow/eco.tcl``, and round 1 is the same script with the splitting step off.

Cause
-----

The fill input register loads its 139 flops under an enable that comes from ``fill_valid``, after the port's 510 ps
budget. Its last buffer, a BUFx16f, drove 84 loads spread over the west part of the logic. Global route's estimate kept
the slew within the 20% margin, but the extracted wire gave the loads 0.35 ns at FF and made each AO21 behind it take
158 ps at SS::

   84   80.7   21.2   37.6 1077.6 v place13353/Y (BUFx16f_ASAP7_75t_SL)
    1    0.6   23.7  158.4 1236.0 v _155731_/Y (AO21x1_ASAP7_75t_SL)
                                  -9.0   slack (VIOLATED)

A branch of the scan enable (BUFx6f, 53 loads) had the same fault, and ``scan_in[5]`` missed hold by 0.4 ps in the
flow's report (3.2 ps at sign-off).

Round 1
-------

The routed database is read with its own extraction for each corner. Fillers are removed, global route is opened for
incremental changes, and the resizer runs ``repair_design`` (20% slew and load margins), ``repair_timing -setup``
(10 ps margin) and ``repair_timing -hold`` (10 ps margin), without pin swaps or buffer removal, which would change a
cell's nets without moving it. Unchanged cells are locked during legalization. Every net whose pins changed, or that
reaches a new or resized cell, loses its wires and is routed again, and fillers go back in.

===============  ============================================  ====================
step             setup WNS SS / hold WNS FF (ps)               slew misses
===============  ============================================  ====================
before           -9.0 / -0.4                                   55
repair_design    +0.6 / -0.4                                   0
setup repair     +10.5 / -0.4                                  0
hold repair      +10.5 / +10.0                                 0
===============  ============================================  ====================

The round changed 182 cells (26 new repair buffers, 153 new hold buffers and 3 cells swapped to a faster threshold) and
routed 185 nets again. Detailed routing took 70 minutes (peak 36 GB) and ended with 0 violations and no antenna misses. The
final report of ``eco1`` then read setup -27.5 ps at SS (TNS -547.5 ps, 28 endpoints) and hold +6.9 ps at FF, with
two slew misses. The resizer had put one BUFx24 on the fill enable for 77 of its loads and timed its wire without
parasitics. Extracted, that wire left each NOR2 behind it at 99 ps::

   77   72.6   32.6   48.1 1124.2 v wire18540/Y (BUFx24_ASAP7_75t_R)
    1    0.7   66.1   99.4 1223.6 ^ _155675_/Y (NOR2x1_ASAP7_75t_SL)
                                 -27.5   slack (VIOLATED)

A hold buffer that the round put ahead of ``input335`` drove a long wire at 0.335 ns.

Round 2
-------

Round 2 reads the extraction of round 1 and first splits the wide nets on slow paths: each net with at least 16
loads, a load slower than 150 ps and a path within the setup margin gets one BUFx4f for every group of at most 16
nearby loads (the loads are halved along the longer side of their box until each group is small enough), placed in the
middle of its group. The resizer then repairs as in round 1.

===============  ============================================  ====================
step             setup WNS SS / hold WNS FF (ps)               slew misses
===============  ============================================  ====================
before           -27.5 / +6.9                                  2
split            +11.0 / +6.9 (one net, eight buffers)         2
repair_design    +11.0 / +6.9                                  0
hold repair      +11.0 / +10.0                                 0
===============  ============================================  ====================

The round changed 20 cells (eight split buffers, one repair buffer, one resized cell and ten hold buffers). Detailed
routing then stopped 13 minutes in::

   [ERROR DRT-1231] Pin g_lane\[2\].u_lane.copy\[3\]$_DFFE_PP_/SE does not have access point

Three changes followed, each run once:

- The nets of every cell within 0.5 um of a changed cell are routed again (502 more nets, 515 in all). The router
  stopped on the same pin.
- One site is kept free to each side of every new or resized cell during legalization (largest move 1.3 um). The
  router stopped on the same pin, so the new cells' placement was not the cause either.
- On this error the round read the pin's name from the log, destroyed that pin's net and called the router again in
  the same session. The second call passed the point where the first had stopped, but it began with the 721
  violations that the stopped call had left and ended its 64 passes with exactly those 721 (328 shorts, 277
  end-of-line keep-outs, 73 spacing and others), so the stopped call's wires could not be repaired. The round then
  went on to fillers and wrote its database without an error, since the script did not count the router's
  violations.

The retry is gone. The round now stops with the pin's name on DRT-1231, and fails when the router's report lists any
violation. The same counting, run alone on this run's report, fails (``eco: 721 routing violations remain``), and on round
1's report it passes (0). Round 2 therefore still stops in detailed routing, and a cure has to start the router from the database as it
was before routing, in a new session. Round 1 ran without the first two steps, so ``make`` runs it with them off.

What was run and what was not
-----------------------------

- Run: round 1 to a routed database with 0 violations and its final report; round 2's repair, legalization and three
  detailed-routing attempts as described. The last attempt's database (721 violations) was not used further.
- Not run: round 2 to a clean routed database, its final report and GDS, and ``signoff run`` on either round. The
  sign-off figures of the design remain those of clean-1 (``signoff.rst``). The flow's own timing of round 2 (setup
  +11.0 ps, hold +10.0 ps) is taken before its new wires were routed and extracted, so it is not a result.
- The cause of the lost pin access is not known. The pin's net was routed in clean-1, and neither rerouting its
  neighbours nor padding the new cells restored it.
