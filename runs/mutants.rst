Coverage and mutants
====================

Run ``signoff run signoff/prec_slice.toml --only bench,coverage,mutants,goals``
on commit 0ee72ae.

=========  ======================  ===========
check      result                  time
=========  ======================  ===========
bench      16 of 16 items passed   537 s
coverage   3 of 3 items passed     539 s
mutants    2 of 2 items passed     905 s
goals      4 of 4 items passed     0 s
=========  ======================  ===========

Coverage noted 23 points in constant functions or code that constants switch
off, which are not counted. Both mutant bars were met, with four survivors
that still want a better test::

   survivor 0 (all): rtl/fact_engine.sv:601: 'rd_v | dc_v' inverted, in the logic of u_fact.drained
   survivor 5 (all): rtl/band_xbar.sv:91: 'busy & age[0]' inverted in 'busy & age[0] & (age < 4'd14)', in the logic of u_xbar.g_lane[0].emit
   survivor 7 (all): rtl/coef_bank.sv:178: bit 0 of 'state_q[s]' stuck at 1 in 'if (frame_start & due[s]) begin', in the logic of u_bank.retire_q
   survivor 91 (control): rtl/axi_regs.sv:106: '~ar_ready_q' stuck at 1, in the logic of u_regs.ar_ready_q

The goals read bench_beam_symbols_per_kcycle = 500 (bound at least 500),
bench_max_latency_cycles = 64 (at most 84) and the return-link passthrough at
2 cycles (minimum and maximum).

Survivors afterwards
--------------------

Each survivor was applied to the RTL and every bench run was traced at every
output port in every cycle, with and without it.

========  ============================================================  =========================================
survivor  what it changes                                               outcome
========  ============================================================  =========================================
91        ARREADY stays high one more cycle after a read is accepted,   caught: the ``axi`` run now holds RREADY
          so a second read is accepted while the first response waits   and BREADY low behind requests kept valid
                                                                        and fails with 12 errors
0         the engine ends each record 2 cycles sooner; the last step    not caught: a set becomes ready earlier,
          needs no read or multiply, so ``rd_v | dc_v`` in ``drained``  which the interface specification allows
          only delays the end                                           (ready within 100 + 600 R cycles)
5         the crossbar sends s_1 to s_7 one cycle earlier and the idle  not caught: with one lane the lane reads
          lane sends every cycle                                        its window only at odd ages, where both
                                                                        schedules hold the same symbols; traces
                                                                        equal in every cycle
7         the retire flag may clear while a set is ready                not caught: the flag is only ever set
                                                                        while its set is active, so the changed
                                                                        term is always 0; traces equal in every
                                                                        cycle
========  ============================================================  =========================================

Survivors 5 and 7 change no port in any cycle of any run, and the reasoning
above says they cannot. Survivor 0 shows that the engine's end-of-record
condition waits two cycles that nothing needs. These are findings about the
RTL, listed here; the RTL is not changed to remove a mutant.
