First placement of the full design
==================================

Run ``make place LANES=1`` on commit 2f53f0f, in a clean worktree: synthesis,
floorplan, scan flop replacement and timing-driven global placement with
``repair_design``, ``repair_timing`` and detailed placement. Slow corner (SS),
ideal clocks, 30 ps setup uncertainty, 5% derate on cells and nets and 10% on
the macros. Scan flops (SDFHx1) are in; chains are not stitched yet.

==========================================  ==================================
figure                                      value
==========================================  ==================================
synthesized cells                           51,414
core                                        197.694 x 131.760 um (26,048 um2)
die                                         199.854 x 133.920 um
utilization at sizing                       45.9%
utilization as placed                       49% (12,818 um2 with macros)
WNS / TNS before repair                     -131 ps / -8.59 ns
WNS / TNS after placement                   +2.0 ps / 0
scan flops                                  6,764 (8 synchronizer stages kept)
return-link window, north and south         x = 57.132 to 87.760 um
runtime                                     synth 48 s, floorplan 8 s, scan 6 s, place 291 s
==========================================  ==================================

The first timing repair run on this flow had -131 ps before repair. Its worst
paths were in the factorization engine's Booth multiplier and in the lane's
MACs. After repair, the worst path runs from the lane's band symbol register
through the Booth select buffers and the MAC0 carry-save tree::

   Startpoint: g_lane[0].u_lane.h_band[22]$_DFF_P_
   Endpoint: g_lane[0].u_lane.u_mac0.cs_im_sum_q[21]$_DFF_P_
        24   22.95   52.70   46.93  207.90 v place6897/Y (BUFx6f_ASAP7_75t_R)
      2    8.17  143.20   96.52  682.09 ^ _65121_/Y (AOI21x1_ASAP7_75t_R)
                                  927.53   data arrival time
                                  929.51   data required time
                                    1.98   slack (MET)

``repair_timing`` stops at zero slack, so +2.0 ps is the end of repair, not a
margin. The clock tree, scan stitching and routed parasitics are still to
come, and the lane's band adder is still a ripple that ABC chose.

The picture (runs/placed.png) shows the stream buffer columns on the west,
the return-link corridor with its two stations, the ingest pair and the four
bank columns on the east. ``signoff run --early`` on the placed database
passes lock, placement (taps), constrained, exceptions and sdc; it noted 6,764
scan SI pins without a driver, which an early run allows.

Not checked here: hold, the shift mode's timing, routing and congestion.
