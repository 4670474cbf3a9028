Timing models of releases 1.1 and 1.2
=====================================

Release 1.2 (run six-5)
-----------------------

Release 1.2's models are written by the same scripts from run six-5's final database (``six5.rst``). With the 2 ps
guard band of release 1.1 the agreement check failed once, in both modes at TT: hold of ``scan_in[15]``, Liberty
57.2 ps against the flat block's 55.2 ps, +2.0 ps against the +2 ps bound; every other port was within +0.5 ps above.
The input's net holds 18.5 fF with a long wire to a repeater, its first load, and the lumped capacitance that stands
for it gives the top level 4.0 ps more hold slack than the flat block before the guard band (3.1 ps was the largest on
release 1.1's layout, ``scan_in[10]``). The guard band is now 3 ps (``MODEL_GUARD_PS``, bd92a95); the bounds are
unchanged. With it, ``make check-liberty-agreement`` on run six-5's database reads, as the top level's slack minus
the flat block's over every port:

===========================  ====================  ====================
corner, judged analyses      ``func``              ``shift``
===========================  ====================  ====================
SS, setup                    -9.4 to -2.5 ps       -9.4 to -2.5 ps
TT, setup and hold           -6.5 to +1.0 ps       -6.5 to +1.0 ps
FF, hold                     -3.1 to -0.5 ps       -3.1 to -0.5 ps
===========================  ====================  ====================

The most pessimistic port is ``scan_in[13]`` at SS setup (-9.4 ps), the most optimistic ``scan_in[15]`` at TT hold
(+1.0 ps). The ``shift`` models of release 1.2 carry ``rst_n``'s combinational arcs to ``pair_last`` as well, since
the core reset now gates it. ``make test-liberty-agreement`` on the same database: the first release's models fail
every comparison (673 to 1,420 ports over the bounds) and the current SS model passes.

The rest of this note is the record of release 1.1 on run six-4's database.

Release 1.1 (run six-4)
-----------------------

The hand-off Liberty models of release 1.0 were written by ``write_timing_model``: no on-chip variation, scalar
setup and hold checks, one delay per output arc and no pin limits. Release 1.1 replaces them with models that the
project's own generator writes from the routed block's flat timing (``doc/integration.rst``, Timing models). Both
sets were judged by the same comparison, ``scripts/check_liberty_agreement.py``: a top level that holds only the
block, read by its models, timed in OpenSTA with each mode's clocks and uncertainty, the ``BUFx4_ASAP7_75t_R`` input
drivers, the 4 fF output loads, the port budgets counted from the reference registers' arrival, the delay bounds and
the top level's own 5% derate (none on the block), against the flat block timed as sign-off reads it. Every port's
worst slack in the judged analyses is compared: setup at SS, hold at FF, both at TT. The bounds are at most 2 ps above
the flat block's slack and at most 15 ps below it.

All figures below are from run six-4's final database (``six4.rst``), which equals that of releases 1.0 and of runs
six-2 and six-3. They rest on the SRAM's typical-only timing model with its 10% derate, so they are estimates.

Before: the release 1.0 models
------------------------------

``make test-liberty-agreement`` runs the comparison on the models of commit b87af36 (one functional model per corner,
which is also used for ``shift``, since 1.0 had no other). Every mode and corner fails: 787 to 1,576 ports are over
the bounds. The models read too much slack by the block's own variation, which ``write_timing_model`` leaves out, and
by the lumped input capacitance, on every port group; in ``shift``, where the clocks run at 100 MHz, the 1.0 models
know no ``scan_en`` arc and no combinational path from ``rst_n``, so the stream outputs read two nanoseconds too much.
The first lines of the functional comparisons at SS and FF::

   liberty_agreement: func mode, slow corner, swd_top_slow.lib and swd_top_slow.lib
     check  group        ports  worst port          Liberty     flat   diff            most optimistic           most pessimistic
     setup  AHB             65  hwdata[5]             405.8    368.0  +37.8            hwdata[1] +39.9           hrdata[24] +12.1
     setup  activations    130  act_ready             226.3    200.4  +25.9            act_valid +29.3         act_data[43] +23.6
     setup  fill           141  fill_valid             62.1     29.3  +32.7           fill_valid +32.7        fill_data[67] +22.0
     setup  pairs          415  pair_ready             84.6     46.2  +38.4           pair_ready +38.4       pair_data[304] +15.2
     setup  resets           2  hresetn               489.3    457.3  +32.0               rst_n +318.2              hresetn +32.0
     setup  scan            34  scan_out[15]          473.0    442.0  +31.0         scan_out[15] +31.0           scan_in[16] +6.3
     miss: func slow setup act_data[0]: Liberty 346.0 ps against flat 318.8 ps, +27.2 ps

   liberty_agreement: func mode, fast corner, swd_top_fast.lib and swd_top_fast.lib
     check  group        ports  worst port          Liberty     flat   diff            most optimistic           most pessimistic
     hold   AHB             65  hwdata[12]             32.4     29.0   +3.4            hreadyout +26.8            hwdata[12] +3.4
     hold   activations    130  act_data[30]           24.4     15.4   +9.0           act_ready +102.6          act_data[12] +8.8
     hold   fill           141  fill_data[71]          24.6     13.9  +10.7           fill_ready +48.9          fill_addr[7] +9.5
     hold   pairs          415  pair_ready             36.4     25.3  +11.1      pair_valid[16] +188.4           pair_ready +11.1
     hold   resets           1  hresetn                59.5     51.7   +7.8               hresetn +7.8               hresetn +7.8
     hold   scan            34  scan_in[3]             23.9     14.3   +9.6          scan_out[8] +40.8           scan_in[16] +4.1
     miss: func fast hold act_data[0]: Liberty 27.5 ps against flat 18.5 ps, +9.0 ps


After: the release 1.1 models
-----------------------------

``make check-liberty-agreement`` passes in both modes at every corner. At SS and FF::

   liberty_agreement: func mode, slow corner, swd_top_slow.lib and swd_top_slow_early.lib
     check  group        ports  worst port          Liberty     flat   diff            most optimistic           most pessimistic
     setup  AHB             65  hwdata[5]             364.3    368.0   -3.7            hwdata[15] -1.6                hwrite -5.0
     setup  activations    130  act_ready             198.8    200.4   -1.6         act_data[114] -1.5          act_data[27] -3.2
     setup  fill           141  fill_valid             25.2     29.3   -4.2         fill_data[24] -1.5            fill_valid -4.2
     setup  pairs          415  pair_ready             44.6     46.2   -1.5            pair_ready -1.5        pair_data[105] -1.7
     setup  resets           2  hresetn               453.3    457.3   -4.0                 rst_n -2.5               hresetn -4.0
     setup  scan            34  scan_out[15]          440.4    442.0   -1.6            scan_in[3] -1.5            scan_in[8] -5.1
   liberty_agreement: PASS, every port within +2/-15 ps of the flat block in func at slow

   liberty_agreement: func mode, fast corner, swd_top_fast.lib and swd_top_fast_early.lib
     check  group        ports  worst port          Liberty     flat   diff            most optimistic           most pessimistic
     hold   AHB             65  hwdata[12]             28.4     29.0   -0.7            hwdata[10] +0.1            hrdata[23] -2.2
     hold   activations    130  act_data[30]           14.2     15.4   -1.2          act_data[27] -0.4             act_ready -1.9
     hold   fill           141  fill_data[71]          12.3     13.9   -1.6            fill_valid -0.4            fill_ready -1.9
     hold   pairs          415  pair_ready             23.6     25.3   -1.7            pair_ready -1.7        pair_data[142] -1.9
     hold   resets           1  hresetn                51.2     51.7   -0.5               hresetn -0.5               hresetn -0.5
     hold   scan            34  scan_in[3]             12.6     14.3   -1.7           scan_in[10] +0.4          scan_out[16] -2.2
   liberty_agreement: PASS, every port within +2/-15 ps of the flat block in func at fast

and in ``shift`` at TT, where setup and hold are both judged::

   liberty_agreement: shift mode, typ corner, swd_top_shift_typ.lib and swd_top_shift_typ_early.lib
     check  group        ports  worst port          Liberty     flat   diff            most optimistic           most pessimistic
     setup  AHB             65  hwdata[5]            7356.8   7360.2   -3.4            hrdata[19] -1.8              haddr[4] -4.4
     setup  activations    130  act_ready            5664.3   5666.7   -2.4         act_data[114] -1.8          act_data[27] -3.6
     setup  fill           141  fill_ready           5702.1   5704.5   -2.4         fill_data[24] -1.8            fill_valid -3.9
     setup  pairs          415  pair_valid[16]       5573.5   5576.0   -2.4            pair_ready -1.8        pair_valid[17] -2.4
     setup  resets           2  hresetn               626.7    630.4   -3.7                 rst_n -2.4               hresetn -3.7
     setup  scan            35  scan_en              7494.0   7497.9   -4.0            scan_in[3] -1.8            scan_in[6] -4.0
     hold   AHB             65  hwdata[12]             38.6     39.3   -0.7             hwdata[6] +0.8            hrdata[12] -1.9
     hold   activations    130  act_data[30]           23.9     25.0   -1.1          act_data[27] +0.1             act_ready -1.8
     hold   fill           141  fill_data[65]          25.5     27.1   -1.6            fill_valid +0.1            fill_ready -1.8
     hold   pairs          415  pair_ready             38.4     40.1   -1.7            pair_ready -1.7        pair_data[152] -1.8
     hold   resets           2  rst_n                  33.3     34.7   -1.4               hresetn -0.2                 rst_n -1.4
     hold   scan            35  scan_in[4]             19.8     21.5   -1.7           scan_in[10] +1.1          scan_out[16] -1.9
   liberty_agreement: PASS, every port within +2/-15 ps of the flat block in shift at typ
   liberty_agreement: shift mode, fast corner, swd_top_shift_fast.lib and swd_top_shift_fast_early.lib

The models carry a 2 ps guard band (``doc/integration.rst``, Timing models). Built with a guard band of 1 ps, the same
comparison failed at one port, the hold of ``scan_in[10]`` at TT in both modes (Liberty 34.3 ps against 32.3 ps, +2.1
ps): its net has 20 fF and 15 ps of wire to its first load, which the lumped capacitance follows to within 3.1 ps.

Per port group, worst port by the flat block's slack, with both releases' figures (difference = Liberty minus flat):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Group (ports)
     - Worst port: flat slack (ps)
     - 1.0: Liberty slack, difference
     - 1.0: most optimistic port
     - 1.1: Liberty slack, difference
     - 1.1: range of differences
   * - ``func`` SS setup
     - AHB (65)
     - ``hwdata[5]``: 368.0
     - 405.8, +37.8
     - ``hwdata[1]`` +39.9
     - 364.3, -3.7
     - -5.0 to -1.6
   * - ``func`` SS setup
     - activations (130)
     - ``act_ready``: 200.4
     - 226.3, +25.9
     - ``act_valid`` +29.3
     - 198.8, -1.6
     - -3.2 to -1.5
   * - ``func`` SS setup
     - fill (141)
     - ``fill_valid``: 29.3
     - 62.1, +32.7
     - ``fill_valid`` +32.7
     - 25.2, -4.2
     - -4.2 to -1.5
   * - ``func`` SS setup
     - pairs (415)
     - ``pair_ready``: 46.2
     - 84.6, +38.4
     - ``pair_ready`` +38.4
     - 44.6, -1.5
     - -1.7 to -1.5
   * - ``func`` SS setup
     - resets (2)
     - ``hresetn``: 457.3
     - 489.3, +32.0
     - ``rst_n`` +318.2
     - 453.3, -4.0
     - -4.0 to -2.5
   * - ``func`` SS setup
     - scan (34)
     - ``scan_out[15]``: 442.0
     - 473.0, +31.0
     - ``scan_out[15]`` +31.0
     - 440.4, -1.6
     - -5.1 to -1.5
   * - ``func`` TT setup
     - AHB (65)
     - ``hwdata[5]``: 610.2
     - 636.9, +26.7
     - ``hwdata[1]`` +28.8
     - 606.8, -3.4
     - -4.4 to -1.8
   * - ``func`` TT setup
     - activations (130)
     - ``act_ready``: 300.8
     - 317.6, +16.9
     - ``act_valid`` +21.9
     - 298.9, -1.9
     - -3.6 to -1.8
   * - ``func`` TT setup
     - fill (141)
     - ``fill_valid``: 149.9
     - 173.4, +23.4
     - ``fill_addr[9]`` +23.9
     - 146.0, -3.9
     - -3.9 to -1.8
   * - ``func`` TT setup
     - pairs (415)
     - ``pair_ready``: 201.9
     - 231.6, +29.7
     - ``pair_ready`` +29.7
     - 200.1, -1.8
     - -1.9 to -1.8
   * - ``func`` TT setup
     - resets (2)
     - ``hresetn``: 630.4
     - 693.4, +63.0
     - ``rst_n`` +241.8
     - 626.7, -3.7
     - -3.7 to -2.4
   * - ``func`` TT setup
     - scan (34)
     - ``scan_out[15]``: 521.0
     - 542.0, +21.0
     - ``scan_out[15]`` +21.0
     - 519.1, -1.8
     - -4.0 to -1.8
   * - ``func`` TT hold
     - AHB (65)
     - ``hwdata[12]``: 39.3
     - 44.7, +5.4
     - ``hreadyout`` +34.4
     - 38.6, -0.7
     - -1.9 to +0.8
   * - ``func`` TT hold
     - activations (130)
     - ``act_data[30]``: 25.0
     - 36.7, +11.7
     - ``act_ready`` +127.2
     - 23.9, -1.1
     - -1.8 to +0.1
   * - ``func`` TT hold
     - fill (141)
     - ``fill_data[65]``: 27.1
     - 41.0, +13.9
     - ``fill_ready`` +60.7
     - 25.5, -1.6
     - -1.8 to +0.1
   * - ``func`` TT hold
     - pairs (415)
     - ``pair_ready``: 40.1
     - 54.5, +14.4
     - ``pair_valid[16]`` +236.4
     - 38.4, -1.7
     - -1.8 to -1.7
   * - ``func`` TT hold
     - resets (1)
     - ``hresetn``: 66.5
     - 77.0, +10.5
     - ``hresetn`` +10.5
     - 66.3, -0.2
     - -0.2 to -0.2
   * - ``func`` TT hold
     - scan (34)
     - ``scan_in[4]``: 21.5
     - 33.7, +12.3
     - ``scan_out[8]`` +51.7
     - 19.8, -1.7
     - -1.9 to +1.1
   * - ``func`` FF hold
     - AHB (65)
     - ``hwdata[12]``: 29.0
     - 32.4, +3.4
     - ``hreadyout`` +26.8
     - 28.4, -0.7
     - -2.2 to +0.1
   * - ``func`` FF hold
     - activations (130)
     - ``act_data[30]``: 15.4
     - 24.4, +9.0
     - ``act_ready`` +102.6
     - 14.2, -1.2
     - -1.9 to -0.4
   * - ``func`` FF hold
     - fill (141)
     - ``fill_data[71]``: 13.9
     - 24.6, +10.7
     - ``fill_ready`` +48.9
     - 12.3, -1.6
     - -1.9 to -0.4
   * - ``func`` FF hold
     - pairs (415)
     - ``pair_ready``: 25.3
     - 36.4, +11.1
     - ``pair_valid[16]`` +188.4
     - 23.6, -1.7
     - -1.9 to -1.7
   * - ``func`` FF hold
     - resets (1)
     - ``hresetn``: 51.7
     - 59.5, +7.8
     - ``hresetn`` +7.8
     - 51.2, -0.5
     - -0.5 to -0.5
   * - ``func`` FF hold
     - scan (34)
     - ``scan_in[3]``: 14.3
     - 23.9, +9.6
     - ``scan_out[8]`` +40.8
     - 12.6, -1.7
     - -2.2 to +0.4
   * - ``shift`` SS setup
     - AHB (65)
     - ``hwdata[5]``: 7118.0
     - 7155.8, +37.8
     - ``hwdata[1]`` +39.9
     - 7114.3, -3.7
     - -5.0 to -1.6
   * - ``shift`` SS setup
     - activations (130)
     - ``act_ready``: 5524.8
     - 7662.9, +2138.1
     - ``act_ready`` +2138.1
     - 5522.4, -2.4
     - -3.2 to -1.5
   * - ``shift`` SS setup
     - fill (141)
     - ``fill_ready``: 5580.4
     - 7716.0, +2135.6
     - ``fill_ready`` +2135.6
     - 5578.0, -2.4
     - -4.2 to -1.5
   * - ``shift`` SS setup
     - pairs (415)
     - ``pair_valid[16]``: 5398.8
     - 7542.9, +2144.1
     - ``pair_valid[16]`` +2144.1
     - 5396.4, -2.4
     - -2.4 to -1.5
   * - ``shift`` SS setup
     - resets (2)
     - ``hresetn``: 494.9
     - 820.4, +325.6
     - ``rst_n`` +2402.8
     - 490.5, -4.4
     - -4.4 to -2.4
   * - ``shift`` SS setup
     - scan (35)
     - ``scan_en``: 7310.6
     - none, -
     - ``scan_out[15]`` +31.0
     - 7307.6, -3.0
     - -5.1 to -1.5
   * - ``shift`` TT setup
     - AHB (65)
     - ``hwdata[5]``: 7360.2
     - 7386.9, +26.7
     - ``hwdata[1]`` +28.8
     - 7356.8, -3.4
     - -4.4 to -1.8
   * - ``shift`` TT setup
     - activations (130)
     - ``act_ready``: 5666.7
     - 7754.2, +2087.5
     - ``act_ready`` +2087.5
     - 5664.3, -2.4
     - -3.6 to -1.8
   * - ``shift`` TT setup
     - fill (141)
     - ``fill_ready``: 5704.5
     - 7790.3, +2085.7
     - ``fill_ready`` +2085.7
     - 5702.1, -2.4
     - -3.9 to -1.8
   * - ``shift`` TT setup
     - pairs (415)
     - ``pair_valid[16]``: 5576.0
     - 7667.8, +2091.8
     - ``pair_valid[16]`` +2091.8
     - 5573.5, -2.4
     - -2.4 to -1.8
   * - ``shift`` TT setup
     - resets (2)
     - ``hresetn``: 630.4
     - 877.1, +246.7
     - ``rst_n`` +2282.5
     - 626.7, -3.7
     - -3.7 to -2.4
   * - ``shift`` TT setup
     - scan (35)
     - ``scan_en``: 7497.9
     - none, -
     - ``scan_out[15]`` +21.0
     - 7494.0, -4.0
     - -4.0 to -1.8
   * - ``shift`` TT hold
     - AHB (65)
     - ``hwdata[12]``: 39.3
     - 44.7, +5.4
     - ``hreadyout`` +34.4
     - 38.6, -0.7
     - -1.9 to +0.8
   * - ``shift`` TT hold
     - activations (130)
     - ``act_data[30]``: 25.0
     - 36.7, +11.7
     - ``act_ready`` +127.2
     - 23.9, -1.1
     - -1.8 to +0.1
   * - ``shift`` TT hold
     - fill (141)
     - ``fill_data[65]``: 27.1
     - 41.0, +13.9
     - ``fill_ready`` +60.7
     - 25.5, -1.6
     - -1.8 to +0.1
   * - ``shift`` TT hold
     - pairs (415)
     - ``pair_ready``: 40.1
     - 54.5, +14.4
     - ``pair_valid[16]`` +236.4
     - 38.4, -1.7
     - -1.8 to -1.7
   * - ``shift`` TT hold
     - resets (2)
     - ``rst_n``: 34.7
     - none, -
     - ``hresetn`` +10.5
     - 33.3, -1.4
     - -1.4 to -0.2
   * - ``shift`` TT hold
     - scan (35)
     - ``scan_in[4]``: 21.5
     - 33.7, +12.3
     - ``scan_out[8]`` +51.7
     - 19.8, -1.7
     - -1.9 to +1.1
   * - ``shift`` FF hold
     - AHB (65)
     - ``hwdata[12]``: 29.0
     - 32.4, +3.4
     - ``hreadyout`` +26.8
     - 28.4, -0.7
     - -2.2 to +0.1
   * - ``shift`` FF hold
     - activations (130)
     - ``act_data[30]``: 15.4
     - 24.4, +9.0
     - ``act_ready`` +102.6
     - 14.2, -1.2
     - -1.9 to -0.4
   * - ``shift`` FF hold
     - fill (141)
     - ``fill_data[71]``: 13.9
     - 24.6, +10.7
     - ``fill_ready`` +48.9
     - 12.3, -1.6
     - -1.9 to -0.4
   * - ``shift`` FF hold
     - pairs (415)
     - ``pair_ready``: 25.3
     - 36.4, +11.1
     - ``pair_valid[16]`` +188.4
     - 23.6, -1.7
     - -1.9 to -1.7
   * - ``shift`` FF hold
     - resets (2)
     - ``rst_n``: 18.7
     - none, -
     - ``hresetn`` +7.8
     - 17.3, -1.4
     - -1.4 to -0.5
   * - ``shift`` FF hold
     - scan (35)
     - ``scan_in[3]``: 14.3
     - 23.9, +9.6
     - ``scan_out[8]`` +40.8
     - 12.6, -1.7
     - -2.2 to +0.4



The flat figures and sign-off
-----------------------------

The flat block's figures come from ``flow/handoff_boundary.tcl``: the routed database with the flow's extraction and
each mode's constraints as sign-off reads them, one corner a session. At each corner its worst setup slack is
sign-off's recorded figure (``fill_valid``: +29.3 ps at SS, +149.9 at TT, +214.0 at FF; ``runs/signoff.csv``).
Sign-off's own slack was not compared port by port, so its agreement at other ports rests on the two readings being
the same timer on the same layout and constraints.

