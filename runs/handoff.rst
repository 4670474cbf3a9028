Hand-off views of run six-2
===========================

``make handoff THREADS=4`` built every view from six-2's signed-off database (``SIGNOFF_VARIANT=base``) into
``build/handoff`` in 11 minutes, each timing view in a session of its own with one corner loaded.

.. list-table::
   :header-rows: 1

   * - View
     - Size (bytes)
     - Note
   * - ``swd_top.gds``
     - 103,374,192
     - the database's GDS, which sign-off's DRC and LVS read
   * - ``swd_top.lef``
     - 129,734
     - obstructions to M8, keep-out open below M4, supply pins on M9 (VDD and VSS straps)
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
     - 695,577 to 697,398
     - one corner a session, no input drivers

The Liberty check (``scripts/check_liberty_budgets.py``) passed all three views. The smallest margins, with the budgets
counted from the mean clock arrival (clk 315.9 ps at SS)::

   fill_valid group input  fill_addr[9]    setup  -14.6 + budget  510.0 + arrival 315.9 =  811.3 of  915.4 ps, margin  104.1 ps
   pair_valid group input  pair_ready      setup  143.6 + budget  340.0 + arrival 315.9 =  799.5 of  915.4 ps, margin  115.9 ps
   pair_valid group output pair_valid[16]  clock to output  771.8 + budget  340.0 = 1111.8 of 1231.3 ps, margin  119.5 ps
   fill_valid group output fill_ready      clock to output  596.5 + budget  510.0 = 1106.5 of 1231.3 ps, margin  124.8 ps
   liberty_budgets: PASS, 3 of 3 views within the port budgets

These margins are wider than sign-off's slack on the same ports (``fill_valid`` +29.3 ps at SS), because
``write_timing_model`` leaves out the 5% on-chip variation and the input drivers. The views are not committed, and no
``[[rebuilt]]`` entry compares them yet.
