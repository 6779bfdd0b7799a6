Fourth sign-off run: ECO stage with setup repair
================================================

``signoff run signoff/prec_slice.toml -j 12`` on the final database of commit
1362a08 (``make gds final``) with the hand-off views of commit 39d6725. The
changes since the third run: a scan chain's cut never falls inside a
return-link station, and the ECO stage repairs setup as well as hold, slew
and capacitance.

The flow's own reports along the way, slow setup and fast hold in ps:

==========================  ===========  ===========
stage                       slow setup   fast hold
==========================  ===========  ===========
clock tree, after repair    +9.2         +6.5
global route, after repair  -20.4        +5.4
ECO, before (routed)        -15.0        -3.0
ECO, after (func)           +6.1         +4.3
ECO, shift                  no change    no change
==========================  ===========  ===========

What changed in the results:

==========================  ============================  ============================
item                        third run (12d4591)           fourth run (1362a08)
==========================  ============================  ============================
setup, func SS              -15.0 ps, 3 endpoints         +5.4 ps
hold, worst                 +4.4 ps (func FF)             +4.3 ps (func FF)
electrical                  3 pins at up to 351 ps        passed, worst 289 ps of 320
port skew, core_clk SS      12.0 ps                       11.1 ps
clock-pin slew, TT          36.4 ps                       37.2 ps
static IR drop VDD / VSS    1.51% / 1.94%                 1.51% / 1.94%
placed cells                57,226                        57,253
power at the workload       162.2 mW                      162.2 mW
==========================  ============================  ============================

The run ended ``SIGNOFF FAIL prec_slice (not signed off): 29 passed; failed:
record``. Every check but record passed, rebuilt (5 of 5) included. The record
check failed only because runs/signoff.csv still held the second run's
figures::

   fail cell_area_um2: 7579.2, recorded as 8063.3 (within 161)
   fail hold_slack_ns: 0.004334, recorded as -0.025553 (within 0.02)
   fail wire_length_um: 3.7371e+05, recorded as 3.8477e+05 (within 7.7e+03)

The project's checks on the same layout passed: bus plan, clock report, scan
shift (8 chains), pin order (return link aligned), floorplan, Vt mix (1.1%
SLVT) and the four-state reset check. The ECO stage's detailed route of the
changed nets took 10.5 minutes at eight threads.
