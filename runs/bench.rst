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
