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
