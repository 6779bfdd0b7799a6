Bench build time
================

After release 1.2 the testbench starts each test in a process of its own
(commit f163cca). Before, one initial block called every test, and
Verilator inlines every task that waits on a clock into the process that
calls it, so the whole bench compiled as one C++ function: about 162,600
lines and 11.7 MB in one file at the metal-only level. That compile took
most of CI's time and of each sign-off run's function checks.

Change
------

tb/prec_slice_tb.sv gives each test an ``initial forever`` process that waits
for its number, runs the test task and signals its end; the main process
starts the tests that +test names, one after the other, and waits for each.
The beam mute and metal-only patches add their tests (test=mute, then
test=satseen) to the same list, and were written again with their RTL and
model hunks unchanged, so both synthesized copies stay as released. The
tests, their stimulus and their checks are unchanged.

Same behaviour
--------------

Every run of the three levels (12 each) was built from the new bench with
sign-off's own Verilator command line and compared with the run logs of the
release build of 0ff6eaa, leaving out only the lines that give the source
path of $finish and the simulator's wall time. All 36 logs are the same line
for line: every FIGURE, count, check message, cycle count and the
``SIGNOFF clock`` and ``SIGNOFF reset`` lines.

Build and check times
---------------------

Compile of the metal-only level's bench (make -j 4, OPT_FAST=-O1, as sign-off
builds it), on this 15-core machine with other compiles beside it:

=========================  ===================  ==================  =====================
bench                      largest C++ file     compile             note
=========================  ===================  ==================  =====================
one process (0ff6eaa)      11.7 MB              24 min 18 s         beside the two below
a process a test           2.3 MB               40 s                alone
=========================  ===================  ==================  =====================

The frozen and beam mute benches compiled in 25 s and 27 s.

Sign-off's function checks on the development build (its netlists equal the
release build's by hash), ``signoff run CONFIG --only
lock,design,bench,gatesim,coverage,mutants`` at -j 7, two levels side by
side, against the same checks in the release build's ``make signoff``
(seconds from the start of the run, as signoff prints them):

==================  ===========================  ===========================
level               release build of 0ff6eaa     f163cca
==================  ===========================  ===========================
prec_slice          bench 1387, mutants 1690     bench 53, mutants 211
prec_slice_mute     bench 2558, mutants 3676     bench 62, mutants 304
prec_slice_satseen  bench 3436, mutants 5453     bench 88, mutants 358
==================  ===========================  ===========================

Each check passed with the same items as in the release build: bench 16 of
16, coverage 3 of 3, gatesim 24 of 24 and mutants 27 of 30 (all) and 20 of 20
(control) with the same three survivors (runs/mutants.rst). The beam mute
level's faults check (10 faults that need no layout) passed 10 of 10 in 300
s, against 2994 s in the release build.

CI
--

.ci/run on a clean clone of 12d1f26 with an empty HOME (``make -j 3 test
THREADS=10``), while two sign-off runs of seven threads each ran beside it
on this 15-core machine, passed in 624 s (``landing checks: 7 passed, 0
failed``), against 1644 s for CI on the release's records.

Faults of the metal-only level
------------------------------

Commit 12d1f26 gives signoff/prec_slice_satseen.toml 13 faults, where its
faults check had been not applicable. Eight change one line of
eco/sat_seen.patch (tests/faults/satseen_faults.py writes them):

=============================  ==================================================
fault                          change
=============================  ==================================================
satseen_not_sticky             the flag follows the registered event only
satseen_clear_ignored          CLEAR_COUNTERS leaves the flag set
satseen_core_reset_ignored     core_rst_n leaves the flag set
satseen_axi_reset_clears       axi_rst_n clears the flag
satseen_one_edge_early         the flag loads from the unregistered event
satseen_wrong_event            the flag follows SYM_DROPPED, the next counter
satseen_wrong_bit              the flag is read at STATUS[17]
metal_rev_zero                 CONFIG[19:16] METAL_REV reads 0
=============================  ==================================================

Built by hand before they were entered, each failed the run
test=sat,satseen (METAL_REV 0 failed every run, at the first CONFIG read;
not sticky, wrong bit and wrong event also failed the cross and mute runs,
and wrong event the overflow run); every run not named passed.
Five more plant faults in the project's checks of the metal-only layout and
in its ECO route stage, as the beam mute level does: a mute gate fed from
outside the output register (bus plan), a cut scan chain (scan shift), two
return-link pins swapped (pin order), an ingest buffer without reset
(four-state reset) and a weakened driver before the ECO route (its
judgement); four of them need the routed layout and run only with
--release.

``signoff run signoff/prec_slice_satseen.toml --only faults`` on the
development build passed 9 of 9 in 483 s (4 planted only at a release).
Then ``signoff run signoff/prec_slice_satseen.toml --release -j 7`` on the
development build at 9a3c2c3 (the ECO route stages' stamps renewed by
591eb03's run, with the same databases by hash) passed every check, faults
13 of 13 in 1002 s, record 20 of 20, and ended::

   SIGNOFF PASS prec_slice_satseen: 32 passed; not applicable: antenna, levels

The bus-plan fault that 94eaa69 adds to both ECO levels
(satseen_gate_unit_register, mute_gate_unit_register) came after this run.

In the clean build of 94eaa69, ``signoff run`` with --release passed the
faults check 14 of 14 at prec_slice_satseen and 15 of 15 at prec_slice_mute,
the mute gate faults included, and its function checks took (seconds from
the start of each run, three levels on two slots as make signoff runs them)
bench 412, 305 and 521 s and mutants 834, 873 and 880 s at prec_slice,
prec_slice_mute and prec_slice_satseen, against 1387 to 3436 s and 1690 to
5453 s in the release build (runs/release.rst, After release 1.2).
