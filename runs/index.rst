Run records
===========

One row for each run that decided something. WNS and TNS are setup at the
slow corner; hold is the worst hold slack at the fast corner. Area is the
standard-cell and macro area over the core.

===================  =======  ==============  ========  ========  ========  ========  =====  ===================  ======================
run                  commit   stage reached   WNS (ps)  TNS (ns)  hold      overflow  DRC    area                 record
===================  =======  ==============  ========  ========  ========  ========  =====  ===================  ======================
trial synthesis      0ee72ae  synthesis       n/a       n/a       n/a       n/a       n/a    51,414 / 86,907      trial_synthesis.rst
                                                                                             cells (1 / 2 lanes)
first placement      2f53f0f  placement       +2.0      0         not run   not run   n/a    49% (12,818 um2)     placement.rst
first route          a231069  routed copy     -9.0      -0.017    -54.2     0         0      52.0%                first_route.rst
first sign-off       43e5b39  GDS, sign-off   -21.9     -0.205    -22.8     0         0      52.9%                first_signoff.rst
second sign-off      986be51  GDS, sign-off   met       0         -25.6     0         0      52.2%                second_signoff.rst
third sign-off       12d4591  ECO, sign-off   -15.0     -0.037    +4.4      0         0      50.9%                third_signoff.rst
fourth sign-off      1362a08  ECO, sign-off   +5.4      0         +4.3      0         0      50.9%                fourth_signoff.rst
release 1.0          77379e2  clean build     +15.2     0         +1.3      0         0      50.8%                release.rst (1.0's
                                                                                                                  record at e9f1f45)
1.0.1 development    3fa4cfa  detailed route  n/a       n/a       n/a       0         1      n/a                  release.rst
1.0.1 development    02d1f17  clean pair,     +12.0     0         +4.1      0         0      50.9%                release.rst
                              sign-off
release 1.0.1        d51a5f4  clean pair,     +12.0     0         +4.1      0         0      50.9%                release.rst
                              sign-off
ECO 1 run 1          (work    ECO route       -89.5     -1.939    +7.6      n/a       320    n/a                  eco_mute.rst
                     tree)
ECO 1 run 2          (work    ECO route       -286.2    -1.076    +7.6      n/a       272    n/a                  eco_mute.rst
                     tree)
ECO 1 run 4          2e0e68f  ECO route,      +26.4     0         +7.6      n/a       0      51.2%                eco_mute.rst
                              sign-off
release 1.1          0431ae0  clean build,    +2.8      0         +4.4      0         0      51.2%                release.rst,
                              both levels                                                                         eco_mute.rst
spare cells          4c85fb3  development     +10.6     0         +3.9      0         0      51.4%                spare_cells.rst
                              build,
                              sign-off
ECO 1 on the spares  4c85fb3  ECO route       n/a       n/a       n/a       n/a       0      n/a                  spare_cells.rst
run 1                         (23 slew
                              misses)
ECO 1 on the spares  4c85fb3  ECO route,      +10.6     0         +4.3      n/a       0      51.6%                spare_cells.rst
run 2                         sign-off
ECO 2 run 1          (work    ECO route,      +10.6     0         -9.3      n/a       0      51.6%                eco_satseen.rst
                     tree)    sign-off slack
ECO 2 run 2          (work    ECO route,      +10.6     0         +4.1      n/a       0      51.6%                eco_satseen.rst
                     tree)    sign-off
release 1.2          8c5ce23  clean pair,     n/a       n/a       n/a       0         0      n/a                  release.rst
candidate                     sign-off out
                              of memory
release 1.2          0ff6eaa  clean pair,     +10.6     0         +3.9      0         0      51.6%                release.rst,
                              three levels                                                                        spare_cells.rst,
                              and --release                                                                       eco_satseen.rst
bench in processes   f163cca  function        n/a       n/a       n/a       n/a       n/a    n/a                  bench_build.rst
                              checks, three
                              levels
metal-only faults    12d1f26  development     n/a       n/a       n/a       n/a       n/a    n/a                  bench_build.rst
                              build, faults
                              check
ECO route judged a   591eb03  development     +10.6     0         +4.1      n/a       0      51.6%                eco_mute.rst
corner at a time              build, ECO
                              route stages
clean build after    94eaa69  clean build,    +10.6     0         +3.9      0         0      51.6%                release.rst (After
release 1.2                   three levels                                                                        release 1.2),
                              and --release                                                                       bench_build.rst
core-reset recovery  2bc234c  function        n/a       n/a       n/a       n/a       n/a    53,429 cells         core_reset_recovery.rst
                              checks
recovery base        2bc234c  development     +5.7      0         +3.2      0         0      52.5%                core_reset_recovery.rst,
                              build,                                                                              eco_mute.rst
                              sign-off
bus layers, less M2  2bc234c  global route    -61.4     -13.3     -6.3      0         n/a    n/a                  bus_layers.rst
and M3 (trial)
ECO 1 on the         2bc234c  ECO route       -49.8     n/a       n/a       n/a       216    n/a                  eco_mute.rst
recovery base run 1
ECO 1 on the         (work    ECO route,      n/a       n/a       n/a       n/a       230    n/a                  eco_mute.rst
recovery base run 2  tree)    stopped
ECO 1 on the         (work    ECO route       -57.8     n/a       0.0       n/a       0      n/a                  eco_mute.rst
recovery base run 3  tree)
ECO 1 on the         (work    ECO route       +2.5      n/a       -8.7      n/a       0      n/a                  eco_mute.rst
recovery base run 5  tree)
ECO 1 on the         09cf510  ECO route       +11.8     n/a       +3.2      n/a       0      n/a                  eco_mute.rst
recovery base run 9
ECO 2 on the         09cf510  ECO route,      +11.8     n/a       +3.2      n/a       0      n/a                  eco_satseen.rst
recovery base                 equiv and rtl
                              fail
ECO 2, patch with    0ebaeed  development     +11.8     0         +3.2      0         0      52.8%                eco_satseen.rst
mostly-one and                build,
mostly-zero                   sign-off
patterns
clean build of       a9dc6f1  clean build,    +5.7      0         +3.2      0         0      52.5%, 52.8%         release.rst (Sign-off
the recovery base             prec_slice and                                                                      of efba6d4)
                              mute sign-off
clean build of       e90c01b  clean build,    +5.7      0         +3.2      0         0      52.5%, 52.8%         release.rst (Sign-off
e90c01b                       three levels,                                                                       of efba6d4)
                              record fails
                              on pending row
sign-off of efba6d4  efba6d4  clean pair,     +5.7      0         +3.2      0         0      52.5%, 52.8%         release.rst (Sign-off
                              three levels,                                                                       of efba6d4)
                              --release
                              fails faults
===================  =======  ==============  ========  ========  ========  ========  =====  ===================  ======================

The spare-cell, ECO 2 and recovery base rows are development builds judged
by sign-off, with its slack. The rows of the clean builds of a9dc6f1 and
e90c01b and of efba6d4 give prec_slice's slack; the worst setup of
prec_slice_mute and prec_slice_satseen there is +11.8 ps, and the two areas
are prec_slice's and the ECO levels' (cells, taps and macros). The release 1.2 row gives the worst of its three levels, and the
area of prec_slice_satseen. The synthesis runs that found why builds differed: repeatable_build.rst. The
ECO runs' slack is the route script's own judgement on its extraction, without
sign-off's derates; hold there is at the fast corner in func.

Unit runs that decided the RTL (not part of the repository's flow):
engine_rework.rst and lane_timing.rst. Constraint fix: early_sdc.rst.
Runs that decided the clock tree, the power grid and the return link's
layers: clock_tree.rst, power_grid.rst and bus_layers.rst. The timing of
the sign-off build of efba6d4 at every corner: timing.rst, timing_mute.rst and
timing_satseen.rst.
