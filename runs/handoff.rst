Hand-off views of runs six-2 and six-3
======================================

``make handoff THREADS=4`` built every view from six-2's signed-off database (``SIGNOFF_VARIANT=base``) into
``build/handoff`` in 11 minutes, each timing view in a session of its own with one corner loaded. Run six-3's
``make signoff`` built them again from its own database, which equals six-2's byte for byte (``six3.rst``), with 8
threads: its three Liberty models are byte-equal to six-2's. The sizes below are those of the current scripts, which
write a first line or comment naming the script, and which obstruct M8 only at the supply mesh's 36 straps.

.. list-table::
   :header-rows: 1

   * - View
     - Size (bytes)
     - Note
   * - ``swd_top.gds``
     - 103,374,192
     - the database's GDS, which sign-off's DRC and LVS read
   * - ``swd_top.lef``
     - 131,155
     - obstructions to M7, keep-out open below M4, on M8 the 36 mesh straps only, supply pins on M9 (VDD and VSS
       straps); committed in ``views/``
   * - ``swd_top.v``
     - 9,573,655
     - no taps, fillers or decaps
   * - ``swd_top_{slow,typ,fast}.spef``
     - 125,790,061 each
     - one extraction, since the kit has one RC set
   * - ``swd_top_func.sdc``, ``swd_top_shift.sdc``
     - 336,701 and 1,307,633
     - flat, read on the routed block
   * - ``swd_top_{slow,typ,fast}.lib``
     - 695,664 to 697,485
     - one corner a session, no input drivers; committed in ``views/``

The Liberty check (``scripts/check_liberty_budgets.py``) passed all three views. The smallest margins, with the budgets
counted from the mean clock arrival (clk 315.9 ps at SS)::

   fill_valid group input  fill_addr[9]    setup  -14.6 + budget  510.0 + arrival 315.9 =  811.3 of  915.4 ps, margin  104.1 ps
   pair_valid group input  pair_ready      setup  143.6 + budget  340.0 + arrival 315.9 =  799.5 of  915.4 ps, margin  115.9 ps
   pair_valid group output pair_valid[16]  clock to output  771.8 + budget  340.0 = 1111.8 of 1231.3 ps, margin  119.5 ps
   fill_valid group output fill_ready      clock to output  596.5 + budget  510.0 = 1106.5 of 1231.3 ps, margin  124.8 ps
   liberty_budgets: PASS, 3 of 3 views within the port budgets

These margins are wider than sign-off's slack on the same ports (``fill_valid`` +29.3 ps at SS), because
``write_timing_model`` leaves out the 5% on-chip variation and the input drivers.

The LEF abstract and the Liberty models are committed in ``views/`` (``make views`` copies them from
``build/handoff``), and two ``[[rebuilt]]`` entries in ``signoff/swd.toml`` make sign-off compare them with every
rebuild.

The abstract writer stops if a signal net has a wire on M8 or if a via reaches M8 off the mesh straps.
``make test-handoff-lef`` runs it on the final database and on a copy with one VDD strap removed from M8::

   handoff_lef_bad: control: as expected, M8 obstructed by 36 mesh straps, 1008 vias on them
   handoff_lef_bad: no_strap: as expected, handoff: a via at (147880 191080) reaches M8 off the mesh straps
   handoff_lef_bad: the bad database fails and the control passes
