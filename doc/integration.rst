Spurfowl-SWD integration notes
==============================

Spurfowl-SWD is the sparse weight decoder in front of one NPU core's MAC array, hardened flat as ``swd_top`` on ASAP7 at
1.06 GHz. It has six lanes and sends up to 24 weight-activation pairs a cycle. Its ten SRAMs sit along the south edge,
and the process monitor's keep-out takes its northeast corner. The behaviour at the ports and the register map are in
the Spurfowl-SWD interface document. The figures below name run six-5, the layout of release 1.2.

Outline
-------

The outline of run six-5 is a die of 149.58 x 194.40 um (29,078 um2), 1.3 times as tall as it is wide, with the core
1.08 um inside it. Coordinates below are in um from the die's southwest corner. Signals use M1 to M7, and M8 and M9 carry
only the block's supply mesh, whose M8 straps leave the tracks between them free.

Ports by edge
-------------

Pins sit at least two routing tracks apart, on M5 on the north edge and on M4 on the east and west edges (the flow's
``IO_PLACER_V`` and ``IO_PLACER_H``). Each group takes a range of its edge, and the placer orders the pins within it.
The ranges are those of run six-5.

.. list-table::
   :header-rows: 1
   :widths: 10 8 18 12 52

   * - Edge
     - Layer
     - Range (um)
     - Pins
     - Ports
   * - North
     - M5
     - x 1.00 to 118.58
     - 130
     - ``act_valid``, ``act_ready``, ``act_data[127:0]``
   * - East
     - M4
     - y 86.20 to 168.40
     - 415
     - ``pair_valid[23:0]``, ``pair_data[383:0]``, ``pair_last[5:0]``, ``pair_ready``
   * - West
     - M4
     - y 87.20 to 143.07
     - 141
     - ``fill_valid``, ``fill_ready``, ``fill_addr[10:0]``, ``fill_data[127:0]``
   * - West
     - M4
     - y 143.07 to 178.34
     - 89
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``, ``hreadyout``, ``hrdata[31:0]``, ``hresp``, ``irq``
   * - West
     - M4
     - y 178.34 to 193.40
     - 38
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``

The activation pins stop 1 um short of the keep-out, and the pair pins run from 1 um above the SRAM block up to 1 um
below the keep-out, 82.2 um of edge where 40 um would do at two M4 tracks a pin. On the west edge the three groups share
the edge above the SRAM block in proportion to their pins, fill lowest and nearest the banks. ``flow/pins.tcl`` derives
the ranges from the outline and the placed SRAMs, and the flow's pin placement log reports them in its ``FLW-0923``
lines.

Pair bus
--------

Lane l (0 to 5) owns four pair slots. Pair i = 4l + j (slot j) is ``pair_data[16i+15:16i]``, with the INT8 weight in
the upper byte and the INT8 activation in the lower byte, and is valid with ``pair_valid[i]``.

.. list-table::
   :header-rows: 1

   * - Lane
     - ``pair_valid``
     - ``pair_data``
     - ``pair_last``
   * - 0
     - 3:0
     - 63:0
     - 0
   * - 1
     - 7:4
     - 127:64
     - 1
   * - 2
     - 11:8
     - 191:128
     - 2
   * - 3
     - 15:12
     - 255:192
     - 3
   * - 4
     - 19:16
     - 319:256
     - 4
   * - 5
     - 23:20
     - 383:320
     - 5

A beat of every lane that shows one is taken at a rising edge of ``clk`` with ``pair_ready`` high. ``pair_last[l]``
marks lane l's final beat of a pass, with or without valid pairs. The lanes do not stay in step.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Setup, hold uncertainty
   * - Core
     - ``clk``
     - 943.4 ps (1.06 GHz)
     - 10 ns
     - 28 ps, 8 ps
   * - Fabric
     - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - 10 ns
     - 75 ps, 8 ps

``hclk`` clocks only the AHB slave and its side of the crossings, and ``clk`` everything else, the SRAMs included. The
block builds its own clock tree from each clock port. The crossings between the two are inside the block, so the top
level treats the clocks as unrelated.

Resets
------

Both resets are active low, and every register resets synchronously, so both clocks must run while a reset is
asserted.

* At power-up, ``rst_n`` and ``hresetn`` must be asserted together for at least eight cycles of the slower clock, with
  both clocks running. The settings handshake is cleared only while the AHB side sees both resets together. After
  that the two may be released in either order.
* ``hresetn`` must be asserted and released on an ``hclk`` edge, as AMBA requires. The AHB slave takes it directly and
  serves the first transfer after its release.
* ``rst_n`` may change at any time. The core reset behind its synchronizer starts at the second or third ``clk`` edge
  after ``rst_n`` falls and ends at the fourth ``clk`` edge after it rises. ``act_ready``, ``fill_ready``,
  ``pair_valid`` and ``pair_last`` are low while the core is in reset, so no port takes a transfer then.
* Each reset may also be asserted alone. ``rst_n`` alone empties the window, the lanes and the output queues and drops a
  fill beat not yet written, keeps the SRAM contents, and shows CORE_RESET on the AHB side. ``hresetn`` alone resets the
  registers and lets a running layer finish. The interface document gives both cases in full.
* SRAM contents are undefined at power-up, so the banks must be filled after the resets.

Port budgets
------------

Every budget counts from the mean arrival of the port's clock at the block's registers, not from the clock pin. The
Liberty models count from the clock pins; Timing models gives the arrival to add. The handshake signal
of each stream gets the budget of its stream.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - ``func``, in and out
     - ``shift``, in and out
   * - ``act_valid``, ``act_data``, ``act_ready``
     - ``clk``
     - 380 ps
     - 2 ns
   * - ``fill_valid``, ``fill_addr``, ``fill_data``, ``fill_ready``
     - ``clk``
     - 510 ps
     - 2 ns
   * - ``pair_valid``, ``pair_data``, ``pair_last``, ``pair_ready``
     - ``clk``
     - 340 ps
     - 2 ns
   * - AHB-Lite ports, ``hresetn`` and ``irq``
     - ``hclk``
     - 1.25 ns
     - 2 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 188.7 ps (idle)
     - 2 ns
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``hclk``
     - 500 ps (idle)
     - 2 ns
   * - ``scan_en``
     - ``clk``
     - held low
     - 2 ns
   * - ``rst_n``
     - none
     - asynchronous, at most 943.4 ps to the synchronizer
     - 2 ns on ``clk``
   * - ``test_mode``
     - none
     - held low
     - held high

The block assumes of the logic outside these budgets:

* Every input is driven by a BUFx4_ASAP7_75t_R, and every output drives 4 fF.
* Minimum input and output delays are 0 ps. The block meets hold with an input that changes at the clock edge, and
  the logic that takes an output must meet its own hold with no help from the block.
* No output on ``clk`` depends on an input in the same cycle, so valid and ready may be driven freely on both sides.
  ``pair_ready`` reaches the heads of the output queues within the cycle, inside its 340 ps budget.

Power
-----

VDD and VSS are pins on M9: vertical straps 2.0 um wide over the full height of the core, each rail repeating every 10.8
um and the two rails 5.4 um apart. Below them the block has M8 straps, M7 landing straps, M5 and M6 straps over the
cells and SRAMs and the M1 and M2 cell rails. The M8 straps are horizontal, 2.0 um wide, each rail repeating every 10.8
um, 18 of each, one rail's from x = 2.08 to 144.48 and the other's from 7.48 to 139.08 in run six-5; the 3.4 um between
neighbouring straps are free. The top level connects its grid to the M9 straps, may route signals over the block on M8
between the straps (the LEF abstract obstructs only the straps there), and routes none over it on M9.

The static drop limit is 3% of the supply on each rail, from the supply bumps to every cell and SRAM pin, and the
block's drop adds to that of the grid above it. The block is analysed fed only at a bump array over its M9 straps (one
16 um bump for each rail in every 43.2 x 43.2 um, landing on the rail's two straps beside it), with 4 mW in each SRAM.
Its own drop in that analysis is its share of the 3%, and the rest is left to the SoC's grid down to those points. A
top level that feeds the block less densely than that array adds drop inside the block.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop, run six-5
     - Left for the SoC's grid
   * - VDD
     - 1.43% (9.98 mV at TT)
     - 1.57%
   * - VSS
     - 1.20% (8.37 mV at TT)
     - 1.80%

These figures rest on the SRAM's typical-only model and the planned 4 mW a macro, so they are estimates.

Keep-out
--------

The NPU's process monitor and thermal diode take 30 x 25 um at the block's northeast corner, from (119.58, 169.40) to
(149.58, 194.40) in run six-5. The block leaves it free of cells, macros, placement rows and pins, and draws M1 to M3
obstructions over it, so the sensor ring may use M1 to M3 there. M4 to M7 over the keep-out remain the block's signal
layers, and its supply straps on M5 to M9 cross it. The LEF abstract shows the opening: its obstructions below M4
(M1 to M3 and the threshold implant layers) leave the keep-out out.

Scan and test mode
------------------

Every flop is a muxed-D scan flop except the two of the core reset synchronizer, which have an asynchronous reset and
are left out. After global placement, ``flow/scan_stitch.tcl`` stitches the flops by location into 16 balanced chains
on ``clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``) and one on ``hclk`` (``scan_in[16]`` to ``scan_out[16]``). No chain
crosses a clock domain, and none ends on a synchronizer's first stage. In run six-5 the ``clk`` chains hold 788 or 789
flops each and the ``hclk`` chain 307, so a full load takes 789 shift cycles. In the RTL the chains are not yet stitched
and ``scan_out`` is tied low.

Test mode is ``scan_en`` = 1 and ``test_mode`` = 1 with both clocks at 100 MHz, as in the ``shift`` constraints
(``constraints/shift/*.sdc``). ``scan_en`` opens every clock gate through its test enable and holds the SRAM chip
enables low. ``test_mode`` takes the core reset straight from ``rst_n``, around its synchronizer, so ``rst_n`` becomes a
tester input on ``clk``. In functional use both are held low.

SRAM timing model
-----------------

The kit gives the ``fakeram_256x64`` Liberty in one typical view only. The flow and sign-off use it at every corner with
a 10% derate each way (late 1.10, early 0.90), so the SRAM's 218 ps read is timed as 240 ps on the late side.
Figures that rest on it are estimates: the slack of every path into or out of an SRAM, the block's power, and its
static drop. The hand-off Liberty's port arcs do not pass through an SRAM.

Hand-off views
--------------

``make handoff`` builds every view from the routed database that sign-off reads, into ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - View
     - Built
     - Checked
   * - GDS
     - Streamed by the flow from the final database
     - DRC and LVS at sign-off, on the same GDS
   * - LEF abstract
     - ``write_abstract_lef`` with every occupied layer up to M7 obstructed over the whole block and the keep-out cut
       out of the layers below M4; on M8 only the 36 supply mesh straps are obstructions, and M9 is left to the VDD
       and VSS pins, which are the M9 straps
     - The hand-off step stops if an M9 shape of a supply net is not one of its pins, if no supply pin is found, if a
       signal wire or a special wire of a signal net lies on M8, or if a via reaches M8 off the mesh straps. The last
       is seen to fail on a copy of the final database with one M8 strap removed (``make test-handoff-lef``)
   * - Netlist
     - ``write_verilog`` without physical-only cells (fillers and taps)
     - Equivalence and gate-level bench runs at sign-off, on the final netlist
   * - SPEF
     - One file for each of SS, TT and FF, from the flow's extraction of the routed layout. The kit's extraction rules
       hold one process corner, so the three carry the same parasitics
     - Sign-off extracts its own parasitics and times with them
   * - SDC
     - One for ``func`` and one for ``shift``. Each mode's constraints are read on the routed block with its clock tree
       and written flat, so each port budget names the register nearest this layout's mean clock arrival
     - Sign-off reads the same mode constraints in its timing checks
   * - Liberty
     - Two timing models for each mode (``func``, ``shift``) and corner (SS, TT, FF): a late one for maximum-delay
       analysis and an early one for minimum-delay analysis, characterized on the routed block with the block's 5%
       variation (see Timing models)
     - ``make check-liberty-agreement`` times a top level that holds only the block, read by its models, and holds
       every port's slack to within 2 ps above and 15 ps below the flat block's. It is seen to fail on the first
       release's models (``make test-liberty-agreement``)

The LEF abstract and the twelve Liberty models are also committed in ``views/`` as generated files, each naming the
scripts that wrote it; sign-off's rebuilt check compares them with the views of every new build.

Timing models
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - File
     - Mode
     - Read for
   * - ``swd_top_{slow,typ,fast}.lib``
     - ``func``
     - maximum delay (setup, recovery): ``read_liberty -max`` in OpenSTA
   * - ``swd_top_{slow,typ,fast}_early.lib``
     - ``func``
     - minimum delay (hold, removal): ``read_liberty -min``
   * - ``swd_top_shift_{slow,typ,fast}.lib``
     - ``shift``
     - maximum delay
   * - ``swd_top_shift_{slow,typ,fast}_early.lib``
     - ``shift``
     - minimum delay

Each file holds one cell, ``swd_top``, so a top level reads the pair of its mode and corner. A Liberty arc holds one
delay, which is why the late and the early clock-to-output delays are in files of their own; both files carry every
setup, recovery, hold and removal arc and every pin limit, so that either one read alone still checks every input.
The ``shift`` models are a mode of their own, since the mode's case analysis (every scan flop's select and
``test_mode`` high) changes which paths exist: in them the scan ports and ``scan_en`` are timed at the shift clocks.

What the models carry:

* Variation: every arc is taken from the flat block timed with its extracted wires and the 5% early and late derates on
  cells and wires (10% on the SRAMs), as sign-off times it. Setup and recovery arcs and late clock-to-output delays
  come from the late analysis, hold and removal arcs and early delays from the early one. Each check arc is read from
  its path's slack, so whatever reconvergence credit the timer gives a port path is in the arc as sign-off counts it.
* Input checks: setup, hold, recovery and removal arcs as tables over the input's transition (5 to 320 ps) and the
  clock pin's transition (10 to 80 ps). ``rst_n`` in ``func`` and ``hresetn`` towards ``clk`` are bounded by
  ``set_max_delay -ignore_clock_latency`` in the constraints; their arcs are the path's delay plus the register's
  check, to be read with the same bound at the top level.
* Outputs: clock-to-output delay and output transition as tables over the clock pin's transition and the load (1 to
  64 fF).
* Combinational arcs: in ``shift``, ``test_mode`` takes ``rst_n`` around its synchronizer to the core reset, which
  holds ``act_ready``, ``fill_ready``, ``pair_valid`` and ``pair_last`` low, so ``rst_n`` reaches those outputs without
  a register.
  The ``shift`` models carry these arcs as delay and transition tables over the input's transition and the load; the
  same outputs' clock-to-output arcs come from their register paths alone.
* Pin limits: ``max_transition`` of 320 ps on every data input (the cells' own limit), 80 ps on the clock pins (the
  range of the tables), and ``max_capacitance`` on each output at the load where its late transition reaches 320 ps.
* Input capacitance: an input's net can run far into the block (the clock pins' reach the tree's root), and its
  resistance hides part of its capacitance from the driver. Lumped, the whole of it would give a driver at the top level
  a longer delay than it has into the block, which delays the clock pins' edges and the data. Each input's capacitance
  is therefore the lumped load into which the constraints' driver, ``BUFx4_ASAP7_75t_R``, has the delay that it has into
  the block's net in the flat timing. For a data input that is the delay to the net's first load with that driver, less
  the delay with an ideal edge of the same transition, mean of rise and fall. For a clock pin it is the rising clock's
  arrival at the reference register with the driver, less that with an ideal edge, since the clock's edge matters where
  it reaches the registers; the driver's delay into the lumped load is then counted with the change of the tree's
  arrival that the load's own transition makes, as the models' tables give it. On run six-5's database the clock pins
  get 7.7 of their nets' 9.7 fF (``clk``) and 7.5 of 8.4 fF (``hclk``) at SS and 6.6 of 10.2 and 6.5 of 8.7 fF at FF,
  and the data inputs 0.58 to 1.00 of their nets' capacitance. An input that drives no pin, or that the mode holds
  constant, keeps its net's.
* Guard band: every setup, recovery, hold and removal arc is 3 ps longer and every late delay 3 ps longer, every early
  delay 3 ps shorter, than the characterized figure. Without it the top level read up to 4.0 ps more slack than the
  flat block (hold of ``scan_in[15]`` at TT, an input net of 18.5 fF with a long wire to the repeater that is its
  first load), which the lumped capacitance does not follow exactly.
* Clock pins: the tree's earliest and latest arrival at the block's registers (``min_clock_tree_path`` and
  ``max_clock_tree_path``).

The arcs count from the block's clock pins, as any hardened block's do: a top level that delivers the clock to the pin
later delays the capture and the launch by as much. The port budgets, however, count from the mean arrival at the
block's registers (see Port budgets). A top level that sets the budgets as the block's constraints do adds the
arrival at the reference register that sign-off uses, late for maximum delay and early for minimum delay, to each
input delay, and subtracts it from each output delay. The check does exactly that, with the figures below.

The arrival at the reference registers of run six-5's database, the same in both modes (from the boundary sessions;
the mean arrival at all registers, which the budgets are set against, is beside it):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Reference register's arrival, late and early (ps)
     - Mean arrival at the registers (ps)
   * - SS
     - ``clk``
     - 374.9, 328.7
     - 351.8
   * - SS
     - ``hclk``
     - 128.3, 110.8
     - 119.6
   * - TT
     - ``clk``
     - 280.0, 245.4
     - 262.7
   * - TT
     - ``hclk``
     - 93.4, 80.7
     - 87.0
   * - FF
     - ``clk``
     - 227.5, 199.6
     - 213.5
   * - FF
     - ``hclk``
     - 73.9, 64.1
     - 69.0

How they were made. ``write_timing_model`` writes no derates, scalar checks and no pin limits, so the models are
written by the project's own generator from the timer's own figures: for each mode and corner, one OpenROAD session
times the routed block as sign-off reads it (``flow/handoff_boundary.tcl``), and a second one repeats that without
input drivers or clock uncertainty and sweeps the inputs' transitions, the outputs' loads and the clock pins'
transitions (``flow/handoff_timing.tcl``); ``scripts/write_liberty_model.py`` finds the input capacitances and
writes the tables. A second
characterization session was chosen over a setting of the model writer, which has none for variation or tables, and
the generator reads every arc from path ends that the timer itself reports, so the models follow what sign-off times.

What the models leave out, for the top level to add:

* Clock uncertainty: the check adds the constraints' own (28 ps setup on ``clk``, 75 ps on ``hclk``, 8 ps hold).
* The SoC's own derate belongs on the top level's cells and wires, not on the ``swd_top`` instance, whose arcs already
  carry the block's 5%: set the instance's derate to 1.0 where a derate is set for the whole design.
* The SRAM's timing model is typical only (see SRAM timing model): no port path passes through an SRAM, but the
  figures of the models rest on the same library set as sign-off's.
* The arcs at a clock transition other than the one the constraints' driver gives are the arcs at that transition
  moved by the change that it makes at the middle input transition and the constraints' load; the input transition's
  and load's effects are taken at the driver's clock transition. Clock transitions above 80 ps are outside the tables.
* Power: the models carry no power tables.
* ``test_mode`` has no arc in either mode: the constraints hold it by case analysis.

Agreement with the flat block (run six-5, ``make check-liberty-agreement``; ``runs/timing_models.rst``): the top
level's slack minus the flat block's, over every port, is

.. list-table::
   :header-rows: 1

   * - Corner, judged analyses
     - ``func``
     - ``shift``
   * - SS, setup
     - -9.4 to -2.5 ps
     - -9.4 to -2.5 ps
   * - TT, setup and hold
     - -6.5 to +1.0 ps
     - -6.5 to +1.0 ps
   * - FF, hold
     - -3.1 to -0.5 ps
     - -3.1 to -0.5 ps

within the bounds of +2 and -15 ps. The first release's models, judged the same way, read up to 33 ps too much setup
slack at SS on ``fill_valid`` and 11 ps too much hold slack at FF on ``pair_ready`` (``make test-liberty-agreement``).
The flat block's figures are the project's own timing of the routed block with the flow's extraction, which gives
sign-off's: +23.5 ps of setup at SS on ``pair_ready``, +151.0 ps at TT and +217.3 ps at FF on ``fill_valid``.

The TT models read the kit's typical cells with the SRAM's one view.
