Hand-off views of runs six-2, six-3 and six-4
=============================================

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
   * - ``swd_top_{slow,typ,fast}.lib`` (release 1.0)
     - 695,664 to 697,485
     - ``write_timing_model``, one corner a session, no input drivers; replaced in release 1.1
   * - ``swd_top[_shift]_{slow,typ,fast}[_early].lib`` (release 1.1, run six-4)
     - 1,547,317 to 1,631,196
     - twelve models: late and early, ``func`` and ``shift``, SS, TT and FF, from the project's own characterization
       (``timing_models.rst``); committed in ``views/``

Release 1.1's models were built in the working tree from run six-4's final database (``make handoff
FINAL_RESULTS=...``, six model sessions side by side with two threads each): the six boundary sessions took about 8
minutes and the six characterization sessions about 17 more, the Liberty writing and its input calibration half a
minute, and the agreement check 20 seconds for the six comparisons. Run six-4's ``make signoff`` built them again in
the clean clone (``six4.rst``). The release 1.0 budget check and its case are gone: the agreement check replaces them.

The LEF abstract and the Liberty models are committed in ``views/`` (``make views`` copies them from
``build/handoff``), and two ``[[rebuilt]]`` entries in ``signoff/swd.toml`` make sign-off compare them with every
rebuild.

The abstract writer stops if a signal net has a wire on M8 or if a via reaches M8 off the mesh straps.
``make test-handoff-lef`` runs it on the final database and on a copy with one VDD strap removed from M8::

   handoff_lef_bad: control: as expected, M8 obstructed by 36 mesh straps, 1008 vias on them
   handoff_lef_bad: no_strap: as expected, handoff: a via at (147880 191080) reaches M8 off the mesh straps
   handoff_lef_bad: the bad database fails and the control passes
