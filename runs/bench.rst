Bench, coverage and mutants at six lanes
========================================

The function part of sign-off was run on commit 9557827 (six-lane bench and model, RTL with the post-freeze fill fix)::

   $ signoff run signoff/swd.toml --only lock,design,bench,coverage,mutants -j 4
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_pairs_per_kcycle=15554 bench_model_pairs_per_kcycle=15569 bench_act_latency_cycles=3 bench_nz_latency_cycles=5

==========================================  ====================  ====================
figure                                      limit                 result
==========================================  ====================  ====================
throughput against the model (workload)     at least 0.99         0.9990
throughput at C = 1 (``short``)             at least 0.99         0.9963
activation latency                          at most 5 cycles      3
nonzero latency                             at most 6 cycles      5
lines, branches covered                     90%                   100% (742), 100% (277)
mutants caught, all                         85%                   93% (28 of 30)
mutants caught, control logic               70%                   80% (16 of 20)
==========================================  ====================  ====================

The twelve runs take about 4 s of simulation together. The bench's build takes most of the bench check's 500 s.

New checks at six lanes
-----------------------

* ``mask`` writes 0xFF to the lane mask. The six built lanes run, the layer ends with DONE and ``irq``, and every pair
  matches the model. The mask reads back 0x3F, and the counts of lanes 6 and 7 read 0 and ignore writes.
* ``fill`` runs a C = 17, N = 65 layer on every lane while beats stream to NZ1, which its lanes read 10 cycles in 17.
  176 beats were taken in 291 edges against a bound of 116 derived from the bank's free cycles, and the bank was read or
  written at every edge while a beat waited.
* ``fill`` also sends beats to NZ3 and to BM1 words 128 to 255. Each is accepted, flagged in STATUS, and never written.
  This check failed on the frozen RTL, where BM1 wrote word 0x80 (``bank 5 wrote word 80 at edge 749 with no fill beat
  waiting``), and passes since commit 60ca982.
* ``regs`` checks every field sized by lanes at reset and after writes.

Each new check was seen to fail on a scratch copy of the RTL with the fault it looks for (a bank that never writes two
cycles in a row, a mask that reads back bits 7:6, the bank-only drop of the frozen RTL).

Surviving mutants
-----------------

Each survivor was applied by hand to a copy of the RTL and the twelve runs compared cycle by cycle with the clean RTL
at every output. None changes a port that the interface defines, so no test can catch it. They stay as listed
weaknesses of the bench.

=====  =================================================  ==========================================================
no.    mutant                                             why no defined output changes
=====  =================================================  ==========================================================
2      lane 1 ``arrive_last`` compares against            the flag only adds a way to raise ``nz_ok``; the fetch
       ``nz_last_word`` with bit 0 inverted               stays ahead of the loop, so an early or late flag never
                                                          changes a cycle with a correct N
12     lane 1 ``first`` stuck at 1                        the copy reloads the value it already holds, since a
                                                          present slot does not change
90     lane 0 ``copy_load`` stuck at 1                    only ``pair_data`` changes, in cycles where lane 0 shows
                                                          no valid pair, which the interface leaves undefined
94     BM1 ``rdata_q`` captures at every edge             the SRAM's read port holds between reads
95     BM1 clock-gate enable stuck at 1                   a power-saving enable: every register reloads its value
108    lane 2 ``bm_flight`` counts at START               at START no bitmap request is in flight, so the count is
                                                          unchanged
=====  =================================================  ==========================================================

Reset tests (ac35bc2)
---------------------

The ``core_reset`` run goes on, after its own steps, with four tests of the resets on six more layers of its case
(``model/swd_model.py``, ``reset_layers``), in a process of its own:

* START whose write completes half a clk period after ``rst_n`` falls, ``rst_n`` low for 20 cycles, at C = 1, 2 and 3
  (P = 3, 1 and 1, one beat a chunk): the layer runs after the release, DONE and ``irq`` rise, and STATUS then reads
  CORE_RESET_SEEN alone.
* ``rst_n`` falling 1 to 12 cycles after the edge that takes the last pair of a C = 7, P = 2 layer, low for 3 to 40
  cycles: DONE is set after the release. ``rst_n`` falling 7 to 15 cycles after a beat to 0x600 is taken under a
  C = 64, P = 8 layer on every lane: FILL_ERROR is set after the release.
* ``rst_n`` at six points of the clk period in a C = 1, P = 100 layer whose every beat ends its pass and has pairs,
  with ``pair_ready`` high or random: at no edge does a lane show ``pair_last`` without ``pair_valid``. The run's
  general check of the reset outputs now holds ``pair_last`` to the same edges as ``pair_valid``.
* 24 ``rst_n`` pulses of 0.2, 0.482 and 0.85 ns, starting 0.49 to 2.50 ns after an ``hclk`` edge, every other one 14 to
  20 cycles after a beat to 0x600 (a FILL_ERROR message crossing): CORE_RESET_SEEN is set, BUSY falls, and FILL_ERROR
  reads 1 exactly after the dropped beats.
* Ten overlaps of ``rst_n`` for two clk periods, 0 to 9 cycles after the START of a layer with no lane, with
  ``hresetn`` for one ``hclk`` cycle about 2 ns after ``rst_n`` falls: BUSY falls after both releases and is still 0
  100 cycles later, and a new START then runs to DONE.

Each test was run alone, on the RTL before the repair (ac35bc2's parent) and on ac35bc2, from a scratch copy of the
bench that selects one test (Verilator, ``-O0``):

===================================  ==============================================================  ==========
test                                 first failure on the RTL before the repair                       ac35bc2
===================================  ==============================================================  ==========
START through the core reset         no ``irq`` for the C = 1 layer in 400 ``hclk`` cycles; STATUS   pass
                                     0x10, BUSY clear before its DONE
completion and drop before rst_n     DONE 0 after ``rst_n`` 1 to 12 cycles after the last pair (6     pass
                                     of 12 steps), FILL_ERROR 0 after the dropped beat (5 of 9)
pair_last in reset                   every lane shows ``pair_last`` without pairs in the first cycle  pass
                                     of the core reset
short rst_n pulses                   BUSY still 1 (STATUS 0x11) after a 0.85 ns pulse 2.254 ns after  pass
                                     an ``hclk`` edge, and for good after it
reset overlap                        overlap 2: BUSY 1 again after both resets (STATUS 0x13), START   pass
                                     refused
===================================  ==============================================================  ==========

The function sign-off on 58bc2dd (``signoff run --only lock,design,bench,coverage,mutants -j 3``): bench 16 of 16,
coverage 100% of 731 lines and 275 branches, mutants 93% (28 of 30) and 80% of control logic (16 of 20), the same six
survivors as above. The ``core_reset`` run now takes about 18,000 cycles.
