Spurfowl-SWD integration notes
==============================

Spurfowl-SWD is the sparse weight decoder in front of one NPU core's MAC array, hardened flat as ``swd_top`` on ASAP7 at
1.06 GHz. It has six lanes and sends up to 24 weight-activation pairs a cycle. Its ten SRAMs sit along the south edge,
and the process monitor's keep-out takes its northeast corner. The behaviour at the ports and the register map are in
the Spurfowl-SWD interface document. The figures below name run six-2; release 1.0 is run six-3's database, which a
clean-clone ``make signoff`` rebuilt equal to six-2's byte for byte, so they hold for it too.

Outline
-------

The outline of run six-2 is a die of 150.12 x 194.94 um (29,264 um2), 1.3 times as tall as it is wide, with the core
1.08 um inside it. Coordinates below are in um from the die's southwest corner. Signals use M1 to M7, and M8 and M9 carry
only the block's supply mesh, whose M8 straps leave the tracks between them free.

Ports by edge
-------------

Pins sit at least two routing tracks apart, on M5 on the north edge and on M4 on the east and west edges (the flow's
``IO_PLACER_V`` and ``IO_PLACER_H``). Each group takes a range of its edge, and the placer orders the pins within it.
The ranges are those of run six-2.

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
     - x 1.00 to 119.12
     - 130
     - ``act_valid``, ``act_ready``, ``act_data[127:0]``
   * - East
     - M4
     - y 86.20 to 168.94
     - 415
     - ``pair_valid[23:0]``, ``pair_data[383:0]``, ``pair_last[5:0]``, ``pair_ready``
   * - West
     - M4
     - y 87.20 to 143.36
     - 141
     - ``fill_valid``, ``fill_ready``, ``fill_addr[10:0]``, ``fill_data[127:0]``
   * - West
     - M4
     - y 143.36 to 178.81
     - 89
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``, ``hreadyout``, ``hrdata[31:0]``, ``hresp``, ``irq``
   * - West
     - M4
     - y 178.81 to 193.94
     - 38
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``

The activation pins stop 1 um short of the keep-out, and the pair pins run from 1 um above the SRAM block up to 1 um
below the keep-out, 82.7 um of edge where 40 um would do at two M4 tracks a pin. On the west edge the three groups share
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
  both clocks running. The settings handshake is cleared only while both resets are seen together. After that the two
  may be released in either order.
* ``hresetn`` must be asserted and released on an ``hclk`` edge, as AMBA requires. The AHB slave takes it directly and
  serves the first transfer after its release.
* ``rst_n`` may change at any time. The core reset behind its synchronizer starts at the second or third ``clk`` edge
  after ``rst_n`` falls and ends at the fourth ``clk`` edge after it rises. ``act_ready``, ``fill_ready`` and
  ``pair_valid`` are low while the core is in reset, so no port takes a transfer then.
* Each reset may also be asserted alone. ``rst_n`` alone empties the window, the lanes and the output queues and drops a
  fill beat not yet written, keeps the SRAM contents, and shows CORE_RESET on the AHB side. ``hresetn`` alone resets the
  registers and lets a running layer finish. The interface document gives both cases in full.
* SRAM contents are undefined at power-up, so the banks must be filled after the resets.

Port budgets
------------

Every budget counts from the mean arrival of the port's clock at the block's registers, not from the clock pin. The
Liberty models count from the clock pins and carry that arrival beside them (see Hand-off views). The handshake signal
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

VDD and VSS are pins on M9: vertical straps 2.0 um wide over the full height of the core, each rail repeating every
10.8 um and the two rails 5.4 um apart. Below them the block has M8 straps, M7 landing straps, M5 and M6 straps over the
cells and SRAMs and the M1 and M2 cell rails. The M8 straps are horizontal, 2.0 um wide, each rail repeating every
10.8 um, 18 of each, from x = 7.48 to 149.88; the 3.4 um between neighbouring straps are free. The top level connects its
grid to the M9 straps, may route signals over the block on M8 between the straps (the LEF abstract obstructs only the
straps there), and routes none over it on M9.

The static drop limit is 3% of the supply on each rail, from the supply bumps to every cell and SRAM pin, and the
block's drop adds to that of the grid above it. The block is analysed fed only at a bump array over its M9 straps (one
16 um bump for each rail in every 43.2 x 43.2 um, landing on the rail's two straps beside it), with 4 mW in each SRAM.
Its own drop in that analysis is its share of the 3%, and the rest is left to the SoC's grid down to those points. A
top level that feeds the block less densely than that array adds drop inside the block.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop, run six-2
     - Left for the SoC's grid
   * - VDD
     - 1.42% (9.97 mV at TT)
     - 1.58%
   * - VSS
     - 1.19% (8.35 mV at TT)
     - 1.81%

These figures rest on the SRAM's typical-only model and the planned 4 mW a macro, so they are estimates.

Keep-out
--------

The NPU's process monitor and thermal diode take 30 x 25 um at the block's northeast corner, from (120.12, 169.94) to
(150.12, 194.94) in run six-2. The block leaves it free of cells, macros, placement rows and pins, and draws M1 to M3
obstructions over it, so the sensor ring may use M1 to M3 there. M4 to M7 over the keep-out remain the block's signal
layers, and its supply straps on M5 to M9 cross it. The LEF abstract shows the opening: its obstructions below M4
(M1 to M3 and the threshold implant layers) leave the keep-out out.

Scan and test mode
------------------

Every flop is a muxed-D scan flop except the two of the core reset synchronizer, which have an asynchronous reset and
are left out. After global placement, ``flow/scan_stitch.tcl`` stitches the flops by location into 16 balanced chains
on ``clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``) and one on ``hclk`` (``scan_in[16]`` to ``scan_out[16]``). No chain
crosses a clock domain, and none ends on a synchronizer's first stage. In run six-2 the ``clk`` chains hold 788 or 789
flops each and the ``hclk`` chain 308, so a full load takes 789 shift cycles. In the RTL the chains are not yet stitched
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
     - One timing model each for SS, TT and FF (``write_timing_model``), each written by its own OpenROAD run with only
       its corner loaded, and without the inputs' driving cells, which would count into every arc. VDD and VSS are supply
       pins. The mean clock arrival at the registers of each corner is written beside the model, since the model does
       not hold it
     - ``make check-liberty-budgets`` (``scripts/check_liberty_budgets.py``) compares each port's setup and
       clock-to-output arcs, with that arrival, against the port budgets of the sign-off limits. It is seen to fail on
       bad models (``make test-liberty-budgets``)

The LEF abstract and the three Liberty models are also committed in ``views/`` as generated files, each naming the
script that wrote it; sign-off's rebuilt check compares them with the views of every new build.

The Liberty's arcs count from the clock pins, so a top level that times the block with the models needs no other view of
its clock tree. The TT model reads the kit's typical cells with the SRAM's one view.
