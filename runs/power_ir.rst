Power and static drop of the routed block
=========================================

At six lanes the grid and feed points are the same design on the smaller outline (``scripts/feed_points.py`` with the
150.12 x 194.94 um die). Run six-2:

===================================  ===============  ===============  ===============
analysis                             power            VDD drop         VSS drop
===================================  ===============  ===============  ===============
flow's final report, SS (0.63 V)     49.3 mW          10.4 mV, 1.65%   12.2 mV, 1.94%
sign-off, TT (0.70 V)                93.5 mW          9.97 mV, 1.42%   8.35 mV, 1.19%
===================================  ===============  ===============  ===============

Both give each SRAM its planned 4 mW, and the worst drop of each rail is at the ``nz0`` SRAM pair. The sign-off power
counts 58.3 mW in the SRAMs' own Liberty power. Both rest on the SRAM's typical-only model, so they are estimates. The
rest of this note is the record of the eight-lane design.


Run clean-1 (5d6d7ea) has the denser grid that the trials below called for: M7 landing straps every 10.8 um, and the M8
and M9 mesh at 2.0 um every 10.8 um on each rail. The feed points moved with it: each rail has one 16 um bump in 43.2 x
43.2 um, centred over the other rail's strap, landing on its own rail's two straps beside it at three points each
(``scripts/feed_points.py`` writes them under ``[power]``). Both rails now pass with room.

===================================  ===============  ===============  ===============
analysis                             power            VDD drop         VSS drop
===================================  ===============  ===============  ===============
flow's final report, SS (0.63 V)     63.4 mW          10.2 mV, 1.62%   12.6 mV, 1.99%
sign-off, TT (0.70 V)                117.3 mW         9.8 mV, 1.40%    8.2 mV, 1.17%
route-2 for comparison, sign-off TT  116.3 mW         25.1 mV, 3.59%   passed
===================================  ===============  ===============  ===============

Both analyses give each SRAM its planned 4 mW. The sign-off figure uses its own simulation of the workload on the final
netlist (70.6 mW of its 117.3 mW in the SRAMs' own Liberty power), and both rest on the SRAM's typical-only model, so
they are estimates. The rest of this note is the record of route-2, which led to the change.

The final report (``flow/final_report.tcl``, run after the stock one) reads the extracted SPEF
once for each corner, sets the workload's activity, reports power at both corners and analyses
the static drop of each rail with 4 mW in each SRAM.

Workload activity
-----------------

``make activity`` runs the bench's workload (``+test=workload``) on the RTL under Verilator with
a trace of the design, and ``scripts/vcd_activity.py`` turns the trace into toggles per ``clk``
cycle and time high for every bit. The final report sets these on every input, on the outputs of
the registers and on the clock gates' outputs, found by their RTL names, and lets the rest
propagate. The run covers 4,336 cycles, the sustained layer included, and passes as usual
(``FIGURE pairs_per_kcycle 20372.671``).

::

   activity: workload, 15701 inputs, registers and gates annotated, 653 not found

Of the 653, 552 are the output queues' ``back`` entries, whose packed two-level names the reader
does not unfold. Most of the rest are registers that the RTL has changed since the netlist was
synthesized. They keep the propagated activity.

==================  ==============  ==============  ==============  ==============
corner              total           clock           macros          leakage
==================  ==============  ==============  ==============  ==============
slow (SS, 0.63 V)   63.4 mW         13.9 mW         22.4 mW         2.3 mW
fast (FF, 0.77 V)   88.5 mW                                         1.6 mW
==================  ==============  ==============  ==============  ==============

The macro figure is the SRAM Liberty's own clock energy. The drop analysis replaces it with the
planned 4 mW a macro, so it draws 89 mW at the slow corner.

Feed points
-----------

Fed over every M9 strap along its whole length, which is the default of both tools, the grid
shows only what lies below M9. The analysis feeds it instead from a bump array above the M9 mesh: rows 21.6
um apart taking the rails in turn, each bump on every other M9 strap of its rail and shifted by
one strap from one row of the rail to the next, so each rail has one bump in 43.2 x 43.2 um. A
bump lands at three points over 16 um of its strap. The points are under ``[power]`` in
``signoff/swd.toml``, and the final report reads them from there, so both analyses use the same
sources.

Result
------

==========  ===============  ===============  ===============================
rail        drop             of 0.63 V        worst node
==========  ===============  ===============  ===============================
VDD         25.4 mV          4.03%            ``nz0_lo`` SRAM supply pins
VSS         18.9 mV          3.00%            ``bm0_hi`` SRAM supply pins
==========  ===============  ===============  ===============================

VDD misses the 3% limit, and VSS sits on it. The worst logic node is 21.5 mV (VDD) down, also
in the SRAM block. The twelve SRAMs put 48 mW into 118 x 85 um, and their current climbs from M4
through M5 and M6 straps, the thin M7 landing straps (0.544 um every 21.6 um) and the M8 and M9
mesh.

Grid trials
-----------

Before routing, the analysis read the placed database (default activity, slow corner, the same feed
points) with the grid as built and with one changed in a scratch session, to see where the drop
comes from. The trial grid has M7 straps every 10.8 um and M8 and M9 straps at 2.0 um, the
widest the rules allow.

===============================  ===============  ===============
grid                             VDD              VSS
===============================  ===============  ===============
as built, bump feed points       3.92%            3.03%
as built, every M9 strap fed     1.94%            1.87%
trial, bump feed points          3.26%            2.12%
trial, every M9 strap fed        1.50%            1.16%
===============================  ===============  ===============

About half the drop is below M9 and half is the spread from the bumps through M9 and M8. The
trial grid is still over 3% on VDD. M8 and M9 carry no signals, so their straps can be denser
than 21.6 um, which is the next step for the floorplan's grid. The feed points then have to be
moved onto the new straps.

Not checked
-----------

* The drop above is at the slow corner's 0.63 V. Sign-off simulates the workload on the final
  netlist itself and analyses the typical corner with the same feed points. It finds 116.3 mW
  (70.6 mW of it in the SRAMs) and a VDD drop of 25.1 mV, 3.59%, at the same ``nz0_lo`` pins,
  and passes VSS.
* Current density is not judged, since ASAP7 gives no limits.
