ccp_channel runs
================

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Outline (um)
     - Cells
     - Std-cell area (um2)
     - Utilization
     - WNS core_clk / adc_dclk (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
   * - ccp_channel_synth1
     - synthesis
     - 
     - 27,403
     - 405,776
     - 
     - 
     - 
     - 
     - 
     - 
   * - ccp_channel_place1
     - detailed placement
     - 1,060 x 1,440
     - 34,608
     - 505,909
     - 59.2%
     - -1.56 / 1.71
     - -222.92
     - -0.56
     - not routed
     - not run
   * - ccp_channel_place2
     - detailed placement, setup repair
     - 1,060 x 1,440
     - 34,636
     - 506,584
     - 59.2%
     - -0.08 / 1.71
     - -0.12
     - -0.54
     - not routed
     - not run
   * - ccp_channel_place3
     - detailed placement, setup repair
     - 1,148 x 1,561
     - 33,962
     - 498,808
     - 49.9%
     - 0.00 / 2.18
     - 0.00
     - -0.63
     - not routed
     - not run
   * - ccp_channel_place4
     - detailed placement, setup repair
     - 1,060 x 1,440
     - 34,623
     - 506,341
     - 59.2%
     - -0.06 / 1.71
     - -0.06
     - -0.56
     - not routed
     - not run
   * - ccp_channel_route1 A
     - global route (failed, GRT-0116)
     - 1,148 x 1,561
     - 36,078
     - 570,856
     - 54.0%
     - -0.02 / 2.13
     - -0.04
     - 0.04
     - 405
     - not run
   * - ccp_channel_route1 B
     - global route (failed, GRT-0116)
     - 1,148 x 1,561
     - 36,078
     - 570,856
     - 54.0%
     - -0.02 / 2.13
     - -0.04
     - 0.04
     - 21
     - not run
   * - ccp_channel_route1 C
     - global route (failed, GRT-0116)
     - 1,148 x 1,561
     - 36,093
     - 572,142
     - 54.1%
     - 0.00 / 2.00
     - 0.00
     - 0.04
     - 9,307
     - not run
   * - ccp_channel_route1 D
     - global route (failed, GRT-0116)
     - 1,148 x 1,561
     - not kept
     - not kept
     - not kept
     - -0.01, both corners, flow's report
     - -0.05
     - 0.02
     - 94
     - not run

   * - ccp_channel_route2
     - GDS, sign-off
     - 1,110.72 x 1,519.56
     - 32,696
     - 505,261
     - 53.3%
     - -4.34 / met, sign-off
     - -68.41
     - -0.028 (fast)
     - 0
     - 0
   * - ccp_channel_fence (two trials)
     - global route (failed, GRT-0116)
     - 1,110.72 x 1,519.56
     - not kept
     - not kept
     - not kept
     - -1.43 after the tree, flow's report
     - -30.07
     - 0.05
     - 112
     - not run
   * - ccp_channel_route3
     - GDS, sign-off
     - 1,110.72 x 1,519.56
     - 32,173
     - 500,236
     - 53.0%
     - -2.38 / met, sign-off
     - -21.93
     - -0.020 (fast)
     - 0
     - 0
   * - ccp_channel_smoother (five trials)
     - global route at most
     - 1,110.72 x 1,519.56
     - 
     - 
     - 
     - +0.127 at global route (last trial)
     - 0.00
     - 
     - 1,459, then 0
     - not routed
   * - ccp_channel_route4
     - GDS, sign-off with --record
     - 1,110.72 x 1,519.56
     - 32,113
     - 497,394
     - 52.8%
     - -1.92 / met, sign-off
     - -28.25
     - -0.049 (fast, shift)
     - 0
     - 0
   * - ccp_channel_route4, rerun on a new machine
     - GDS and views, flow's extraction
     - 1,110.72 x 1,519.56
     - 
     - 
     - 
     - -1.29 / met, flow's extraction
     - -9.38
     - -0.04
     - 0
     - not run
   * - ccp_channel_route5
     - GDS, sign-off with --record
     - 1,110.72 x 1,519.56
     - 32,112
     - 497,953
     - 52.9%
     - -0.55 / met, sign-off
     - -4.65
     - -0.136 (slow, shift)
     - 0
     - 0
   * - ccp_channel_route6
     - GDS, sign-off with --record
     - 1,110.72 x 1,519.56
     - 
     - 515,794
     - 53.9%
     - -0.60 / met, sign-off
     - -5.73
     - +0.036
     - 0
     - 0
   * - ccp_channel_route7
     - GDS, sign-off with --record
     - 1,110.72 x 1,519.56
     - 34,029
     - 527,967
     - 54.7%
     - -0.40 / met, sign-off
     - -1.04
     - +0.105 (fast, shift)
     - 0
     - 0
   * - ccp_channel_route8 (trial, not kept)
     - GDS, sign-off slack, clocks, electrical
     - 1,110.72 x 1,519.56
     - 
     - 
     - 
     - -1.37 / met, sign-off
     - -11.4
     - 
     - not read
     - not run
   * - ccp_channel_route9 (trial, not kept)
     - GDS, sign-off slack, clocks, electrical
     - 1,110.72 x 1,519.56
     - 
     - 
     - 
     - -3.09 / met, sign-off
     - -26.2
     - 
     - 0
     - not run
   * - ccp_channel_route10 (trial, not kept)
     - GDS, sign-off slack, clocks, electrical
     - 1,110.72 x 1,519.56
     - 
     - 
     - 
     - -0.33 / met, sign-off
     - -2.0
     - +0.026
     - not read
     - not run
   * - ccp_channel_route11 (trial, stopped)
     - global route
     - 1,110.72 x 1,519.56
     - 
     - 
     - 
     - -0.73 / met, flow estimate
     - 
     - 
     - 
     - not run
   * - ccp_channel_route12 (trial, not kept)
     - GDS, sign-off slack, clocks, electrical
     - 1,110.72 x 1,519.56
     - 
     - 
     - 
     - -1.50 / met, sign-off
     - -21.67
     - +0.098
     - not read
     - not run
   * - ccp_channel_eco1 (route7 with the ECO stage, not kept)
     - routed-database ECO, detailed route
     - 1,110.72 x 1,519.56
     - 
     - 
     - 
     - -0.064 / met, flow extraction
     - -0.15
     - +0.12, flow extraction
     - 0
     - router 0; sign-off not run
   * - ccp_channel_eco2 (not kept)
     - GDS, sign-off with --record
     - 1,110.72 x 1,519.56
     - 34,067
     - 528,273
     - 54.7%
     - +0.265 / met, sign-off
     - 0
     - +0.106 (fast, shift)
     - 0
     - router 0; sign-off 29,427 (minimum-area patches dropped)
   * - ccp_channel_eco3
     - GDS, sign-off with --record, SIGNOFF PASS
     - 1,110.72 x 1,519.56
     - 34,067
     - 528,273
     - 54.7%
     - +0.265 / met, sign-off
     - 0
     - +0.106 (fast, shift)
     - 0
     - 0
   * - ccp_channel_route13 (the shift pin window in the shift constraints)
     - routed, filled
     - 1,110.72 x 1,519.56
     - 
     - 
     - 
     - -0.13 flow's extraction
     - -0.28
     - +0.12
     - 0
     - router 0
   * - ccp_channel_eco4 (ECO of route13)
     - GDS, sign-off with --record, SIGNOFF PASS
     - 1,110.72 x 1,519.56
     - 34,125
     - 528,938
     - 54.7%
     - +0.067 / met, sign-off
     - 0
     - +0.025 (fast, shift)
     - 0
     - 0
   * - ccp_channel_eco5 (ECO of route13, gate balance with moved gates)
     - GDS, trial
     - 1,110.72 x 1,519.56
     - 
     - 
     - 
     - -0.03 ECO's extraction
     - -0.03
     - -0.08
     - 0
     - router 0
   * - ccp_channel_eco6 (ECO of route13, gate balance by delay cells)
     - GDS, whole sign-off with --record, SIGNOFF PASS
     - 1,110.72 x 1,519.56
     - 34,135
     - 529,110
     - 54.7%
     - +0.032 / met, sign-off
     - 0
     - +0.004 (fast, shift)
     - 0
     - 0

Timing is at the slow corner (1.08 V, 125 C) with 5% derates and the setup
uncertainty in. Placement rows have ideal clocks, and the route1 rows give the
timing after the clock tree with placement parasitics, since global route
stopped before its own timing. Hold is the worst hold slack at the slow
corner, or at the corner named. Rows marked sign-off give the figures of
signoff run, with extracted parasitics at the max RC corner; their DRC count is
the sign-off deck's.

ccp_top runs
============

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Die (um)
     - Cells
     - Std-cell area (um2)
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
   * - ccp_top_place1 to ccp_top_place3
     - detailed placement
     - 5,880 x 1,650
     - 6,705
     - 111,903
     - 4.8% of free rows
     - 0.29 (top registers)
     -
     -
     - not routed
     - not run
   * - ccp_top_groute1
     - global route before the tree
     - 5,880 x 1,650
     - 7,611
     - 116,835
     - 72.4% with macros
     - -5.86
     -
     - -0.20
     - 0
     - not run
   * - ccp_top_cts1
     - clock tree, global route failed (GRT-0116)
     - 6,151 x 1,730
     - 9,657
     - 171,056
     - not measured
     - -4.35, both corners, flow's report
     - -49.85
     - -0.10
     - 12,938
     - not run

   * - ccp_top_route1
     - GDS, sign-off without DRC (stopped in DRC)
     - 6,151 x 1,780
     - 9,467
     - 171,078
     - not measured
     - -2.75, sign-off
     - -31.54
     - -1.44 (shift)
     - 0
     - not finished
   * - ccp_top_route2
     - GDS, sign-off without DRC
     - 6,151 x 1,780
     - 9,518
     - 171,845
     - not measured
     - -0.80, sign-off
     - -8.25
     - -1.10 (shift)
     - 0
     - not run
   * - ccp_top_route3
     - GDS, sign-off without DRC, DRC apart
     - 6,151 x 1,780
     - 9,601
     - 173,638
     - not measured
     - -0.82, sign-off
     - -3.17
     - -0.68 (shift)
     - 0
     - router 3, sign-off short 1
   * - ccp_top_trial4
     - GDS, sign-off in part (old channel views)
     - 6,151 x 1,780
     - 
     - 
     - not measured
     - -1.67, sign-off
     - 
     - -1.11 (shift)
     - 0
     - router 0, sign-off DRC not run
   * - ccp_top_route4a
     - GDS, sign-off without DRC, DRC apart (stopped)
     - 6,151 x 1,780
     - 
     - 179,810
     - not measured
     - -0.95, sign-off
     - -3.86
     - -1.06 (shift)
     - 0
     - router 0; DRC stopped with M2.d 1 and NW.b1 found
   * - ccp_top_route4
     - GDS, whole sign-off with --record, stopped in DRC when its machine was shut down
     - 6,151 x 1,780
     - 9,841
     - 181,444
     - not measured
     - -0.88, sign-off
     - -1.72
     - -0.72 (shift)
     - 0
     - router 0; sign-off DRC not finished, record not written
   * - ccp_top_route5
     - GDS, flow's extraction, routed-ECO trials
     - 6,151 x 1,780
     - 
     - 
     - not measured
     - -0.63, flow's extraction
     - -2.27
     - -0.41 (shift)
     - 0
     - router 0; not run
   * - ccp_top_route6
     - GDS, whole sign-off with --record
     - 6,151 x 1,780
     - 10,089
     - 185,450
     - not measured
     - -0.57, sign-off
     - -1.07
     - -0.094 (fast, shift)
     - 0
     - router 0; sign-off DRC: main deck and four of six extra decks 1 M2.d, extra0 and extra4 timed out at 180 minutes
   * - ccp_top_route7
     - GDS, whole sign-off with --record
     - 6,151 x 1,780
     - 
     - 
     - not measured
     - -0.61, sign-off
     - -1.45
     - -0.033 (fast, shift)
     - 0
     - router 0; sign-off DRC stopped with the main deck and four of six extra decks run: 0
   * - ccp_top_route8
     - GDS, whole sign-off with --record
     - 6,151 x 1,780
     - 10,322
     - 191,299
     - not measured
     - +0.077 core_clk, -0.072 scan_out[0] output, sign-off
     - -0.077
     - -0.017 (fast, shift)
     - 0
     - router 0; sign-off DRC with the kit's main rules 0 (whole run of the rebuild; the first whole run was cut off by a machine stop)
   * - ccp_top_route9 (on ccp_channel_eco3)
     - GDS, whole sign-off with --record
     - 6,151 x 1,780
     - 10,290
     - 191,074
     - not measured
     - +0.013 core_clk, -0.113 scan_out[0] output, sign-off
     - -0.138
     - +0.022 (slow, shift)
     - 0
     - router 0; sign-off DRC with the kit's main rules 0
   * - ccp_top_route10 (on ccp_channel_eco4)
     - GDS, sign-off without DRC, LVS and mutants (stopped)
     - 6,151 x 1,780
     - 
     - 
     - not measured
     - +0.222 core_clk, sign-off
     - 0
     - -0.483 (slow, shift, scan_out[18])
     - 0
     - router 0
   * - ccp_top_route11 (on ccp_channel_eco4)
     - GDS, whole sign-off with --record
     - 6,151 x 1,780
     - 10,300
     - 190,590
     - not measured
     - +0.048 core_clk (u_ch1 cfg_rdata into u_bridge), sign-off
     - 0
     - +0.064 (slow, shift)
     - 0
     - router 0
   * - ccp_top_route12 (on ccp_channel_eco6, leaf groups lifted on the first route)
     - GDS, whole sign-off with --record, SIGNOFF PASS
     - 6,151 x 1,780
     - 10,362
     - 191,111
     - not measured
     - +0.027 core_clk (u_regfile counter_channel into u_bridge), sign-off
     - 0
     - +0.048 (fast, shift)
     - 0
     - router 0

Timing of the top is at the slow corner with 5% derates. Up to ccp_top_cts1
every path that starts or ends at a channel pin rests on a channel view
without a clock tree; the route rows use the views of the routed channel
(ccp_channel_route2 for route1, ccp_channel_route3 up to route3 and the trial,
ccp_channel_route4 for route4 and route5, ccp_channel_route5 for route6,
ccp_channel_route6 for route7, ccp_channel_route7 for route8, ccp_channel_eco3
for route9, ccp_channel_eco4 for route10 and route11, ccp_channel_eco6 for
route12). Hold in the route
rows is the worst of all corners and modes.

Clean build of commit 15c9e0f
=============================

One make signoff from a clean checkout with an empty build folder
(runs/release_build1.rst): the channel built there (its tree step reads
the rewritten shift constraints, so it is not ccp_channel_route13) ended
SIGNOFF FAIL on clock-pin slew and one SRAM input slew (setup +0.011 ns,
hold +0.013 ns, 34,176 cells), and the top on its views failed shift hold
(-0.155 ns slow, 10,360 cells). check-clocks passed on that build (0.463 ns
within the channel, 0.661 ns across levels, slow corner).

Release 1.0: clean build of commit f56690a
==========================================

One make signoff SIGNOFF_FLAGS=--record from a clean checkout with an empty
build folder, then signoff run --release at both levels
(runs/release_1.0.rst). The channel's databases up to the tree equal those
of the clean build of 15c9e0f; its ECO stage now buffers far clock loads by
group and resized one SRAM input driver. The top was measured on its first
and second routes and routed three times.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Cells
     - Std-cell area (um2)
     - Setup (ns)
     - Hold (ns)
     - IR drop
     - Power
   * - ccp_channel (release-1.0)
     - SIGNOFF PASS, recorded (29 checks) and release (30)
     - 34,183
     - 529,545
     - +0.098
     - +0.015 (fast, shift, scan_out[0] output)
     - 0.064%
     - 35.0 mW
   * - ccp_top (release-1.0)
     - SIGNOFF PASS, recorded (30 checks) and release (31)
     - 10,471
     - 193,299
     - +0.202
     - +0.007 (fast, shift, rdo_data[8] output)
     - 0.080%
     - 146.3 mW

Project checks on the same build: check-clocks PASS (core_clk skew 0.460 ns
within the channel and 0.760 ns across levels at the slow corner, shift pin
window 0.091 ns), check-flat-timing PASS at all 12 points, check-hold-area
PASS (6.27%, 3.76%), hold-report, check-scan, check-xprop,
check-utilization (54.7%), check-constraints and compare-views PASS.

Revision 1.1: ECO 1 on release 1.0's routed top
===============================================

make top-eco1 on the databases of release 1.0's clean build, then signoff
run signoff/ccp_top_eco1.toml --record (runs/ccp_top_eco1.rst). Three
trials before it were checked by partial sign-off runs only: fifo_room
unbuffered over 4.9 mm (setup -6.86 ns), then fanout 10 on register-file
buffers with setup -0.12 ns, then every partial check passing.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Cells
     - Std-cell area (um2)
     - Setup (ns)
     - Hold (ns)
     - IR drop
     - Power
     - ECO figures
   * - ccp_top_eco1 (release-1.1)
     - SIGNOFF PASS, recorded (31 checks, frozen and goals among them) and release (32)
     - 10,480
     - 193,437
     - +0.141
     - +0.006 (fast, shift, rdo_data[8] output)
     - 0.081%
     - 146.3 mW
     - 43 added, 35 removed, 0 moved, 0 resized, 277 nets rerouted

Project checks on the same databases (eco1-checks pieces): clocks PASS
(0.460 ns within the channel, 0.758 ns across levels, window 0.090 ns),
flat timing PASS at all 12 points, hold area PASS (3.75%), hold report,
scan, xprop (patched RTL), constraints and compare-views PASS.

Clean build of e9e5dbb and the ECO with an antenna diode
========================================================

make signoff SIGNOFF_FLAGS=--record from a clean clone of e9e5dbb
(runs/release_build2.rst), stopped after flat timing and compare-views on
release 1.0's databases. Both levels' final DEF and the ECO's equal those of
release 1.0's build. ccp_top_eco1_diode is the ECO of the current flow,
with a diode on axi_araddr[3], built on a copy of release 1.0's build
(runs/ccp_top_eco1.rst, Antenna diode).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Strict antenna check
   * - ccp_channel (release_build2)
     - SIGNOFF PASS, recorded (29 checks) and release (30)
     - +0.098
     - +0.015
     - PASS, 0 markers
   * - ccp_top (release_build2)
     - SIGNOFF PASS, recorded (30 checks)
     - +0.202
     - +0.007
     - FAIL, 6 markers on axi_araddr[3] (201.9 against 200)
   * - ccp_top_eco1_diode
     - SIGNOFF PASS (32 checks, record among them), not recorded; release
       run SIGNOFF PASS (32 checks)
     - +0.140
     - +0.006
     - PASS, 0 markers

Release 1.1: clean build of 49f1887
===================================

make signoff SIGNOFF_FLAGS=--record from a clean clone of 49f1887
(runs/release_1.1.rst), through the ECO's sign-off run, its checks and the
hand-off set, with no mark; then signoff run --release of the channel and
of the ECO configuration on the same build. The final DEF of each database
equals that of its earlier build (channel and top: release 1.0's build;
ECO: ccp_top_eco1_diode).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Cells
     - Std-cell area (um2)
     - Setup (ns)
     - Hold (ns)
     - IR drop
     - Power
   * - ccp_channel (release-1.1)
     - SIGNOFF PASS, recorded (29 checks) and release (30, record 17 of 17)
     - 34,183
     - 529,545
     - +0.098
     - +0.015 (fast, shift, scan_out[0] output)
     - 0.064%
     - 35.0 mW
   * - ccp_top (release 1.0's top, this build)
     - SIGNOFF PASS, recorded (30 checks)
     - 10,471
     - 193,299
     - +0.202
     - +0.007 (fast, shift, rdo_data[8] output)
     - 0.080%
     - 146.3 mW
   * - ccp_top_eco1 (release-1.1)
     - SIGNOFF PASS, recorded (31 checks, frozen and goals among them) and
       release (32 checks, record 17 of 17)
     - 10,481
     - 193,442
     - +0.140
     - +0.006 (fast, shift, rdo_data[8] output)
     - 0.081%
     - 146.3 mW

ECO figures: 43 cells added, 35 removed, 0 resized, 0 moved, 279 nets
rerouted. Project checks on both top databases pass (release 1.0's: clocks
0.760 ns across levels, hold cells 3.76%, flat timing, compare-views; the
ECO's: clocks 0.758 ns across levels, window 0.090 ns, bridge 0.362 ns,
hold cells 3.75%, flat timing, compare-views).

Revision 2.0 trial build
------------------------

Stage by stage in the working tree, the top on release 1.1's channel views
(runs/revision_2.0_trial.rst). Sign-off ran without drc and lvs on the trial
top, in a configuration that named those views.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Skew across levels (ns)
     - Failed
   * - channel, final
     - 28 checks pass, slack and record fail
     - -2.199 (u_reader time count)
     - +0.056
     - 
     - slack, record (release 1.1's rows)
   * - placed channel, early
     - tied spare clocks: constrained fails; clocked spares: PASS
     - 
     - 
     - 
     - registers clocked in no mode (tied clocks)
   * - trial top, third route
     - 18 checks pass, slack fails
     - -0.075
     - -0.079 (fast, shift)
     - 0.667
     - slack
   * - trial top, fourth route
     - slack passes, clocks fails
     - +0.303
     - +0.066
     - 0.611
     - clock-pin slew 154.6 ps typical at a spare register
   * - trial top, fifth route
     - 9 of 10 checks pass
     - +0.237
     - +0.085
     - 0.659
     - clock-pin slew 150.1 ps typical at a spare register

Revision 2.0 first clean build
------------------------------

One ``make signoff SIGNOFF_FLAGS=--record`` of commit 399ef91 from a clean
clone (runs/revision_2.0_build1.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Skew across levels (ns)
     - Failed
   * - channel, final (recorded)
     - FAIL, 26 checks pass
     - -1.163 (u_finder.u_marker, s2_remainder[0] to s3_remainder[2])
     - +0.039 (fast, func and shift)
     - 
     - slack; clocks (207.99 ps typical at spare_2_sdfrbp_1_0/CLK)
   * - top, first measurement (in make signoff)
     - stopped (FLW-0075), no sign-off run
     - 
     - 
     - 
     - spare registers counted as a leaf group to lift; channel window
       from 0.144 ns

Revision 2.0 channel trials and second clean build
--------------------------------------------------

Channel trials from the floorplan of commit 15aa52e to global route, and one
``make signoff SIGNOFF_FLAGS=--record`` of commit 6d1ee1d from a clean clone
(runs/revision_2.0_build2.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup (ns)
     - Hold (ns)
     - Overflow
     - Failed
   * - trial, 15aa52e as committed
     - global route
     - -2.679, -36.02 in all
     - +0.075
     - 0
     - u_finder.u_marker in the box's packed north end
   * - trials, other cells placed again round the smoother's box (five)
     - global route or placement
     - 
     - 
     - 37 to 3,139, or GPL-0305
     - overflow over the macro stack
   * - trial, chains removed, repair at global route without buffers
     - global route
     - -1.344, -21.48 in all
     - +0.054
     - 0
     - 
   * - trial, same with the room profile
     - global route
     - -0.649, -14.87 in all
     - +0.147
     - 0
     - 
   * - channel, 6d1ee1d, final (recorded)
     - sign-off run: FAIL, 27 checks pass
     - -0.635 (u_reader.current_time[6] to [30])
     - +0.042 (fast, func and shift)
     - 0 (router violations 0)
     - slack
   * - channel, second ECO round on that build's database
     - ECO stage
     - -0.76, -2.21 in all
     - +0.02
     - 0 (router violations 0)
     - 
   * - trials, ab80468 and 0e693eb (decrement's prefix as a tree)
     - global route
     - -0.391 and -0.399; current_time[6] to [30] +1.329 and +2.266
     - +0.094 and +0.089
     - 0
     - 
   * - top, 6d1ee1d, final (recorded)
     - sign-off run: FAIL, 27 checks pass
     - met (slack 39 of 39)
     - +0.072 (fast, hold report)
     - 0.787 slow after a fourth route
     - gatesim (the bench's ctl_clk_out check from time zero), levels
   * - project checks, 6d1ee1d
     - check-clocks, check-flat-timing and check-antenna-margin-top fail
     - -0.635 flat
     - 
     - 
     - channel core_clk skew 0.677 slow; one top net at 0.978 of its
       antenna limit

Revision 2.0 third clean build and ECO-stage trials
---------------------------------------------------

One ``make signoff SIGNOFF_FLAGS=--record`` of commit 17937b6 from a clean
clone, and trials of the ECO stage and the top on copies of its databases
(runs/revision_2.0_build3.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup (ns)
     - Hold (ns)
     - Overflow or skew
     - Failed
   * - channel, 17937b6, global route
     - global route
     - -0.40
     - 
     - 0
     - 
   * - channel, 17937b6, final (recorded)
     - sign-off run: FAIL, 28 checks pass
     - -0.109 (u_finder.u_marker/s2_triple[0] to s3_remainder[4])
     - +0.066 (fast shift)
     - core_clk skew 0.599 slow
     - slack
   * - top, 17937b6, final (recorded)
     - sign-off run: FAIL, 29 checks pass
     - +0.142
     - +0.081 (fast)
     - 0.653 slow across levels, three routes
     - levels
   * - project checks, 17937b6
     - check-flat-timing fails
     - -0.108 flat
     - 
     - 
     - every other check passes
   * - ccp_channel_eco_gates1, second build's channel
     - ECO stage, final
     - -0.92
     - 
     - core_clk skew 0.383 slow
     - 
   * - ccp_channel_eco_gates2, same
     - ECO stage, final
     - -0.78
     - 
     - core_clk skew 0.515 slow
     - 
   * - ccp_channel_eco_margin1, third build's channel
     - sign-off run: FAIL, 29 checks pass
     - +0.076 (flow's report)
     - 
     - core_clk skew 0.483 slow
     - electrical (one output at 2.624 ns of slew)
   * - ccp_top_antenna1, second build's top
     - margin repair and route
     - 
     - 
     - no pin within the margin, 0 route violations
     - 
   * - ccp_top_trial3, on ccp_channel_eco_margin1
     - second global route
     - 
     - 
     - 6 overflows west of u_ch0
     - global route
   * - ccp_top_trial4, same, with the west column blocked
     - third detailed route (stopped)
     - 
     - 
     - 0 at each of three global routes
     - 
   * - ccp_top_trial5, d7e5a09 on ccp_channel_eco_slew1
     - sign-off run: FAIL, 30 checks pass (levels among them)
     - +0.101; flat +0.056
     - +0.038 (fast shift)
     - 0 at each of three global routes; 0.734 slow across levels
     - record (release 1.1's figures; run without --record)
   * - ccp_channel_eco_slew1, third build's channel
     - sign-off run: PASS, 30 checks
     - +0.055
     - +0.054 (fast shift)
     - core_clk skew 0.472 slow
     - 

Release 2.0: clean build of 40948df
===================================

make signoff SIGNOFF_FLAGS=--record from a clean clone of 40948df
(runs/release_2.0.rst), through both levels' sign-off runs, the project's
checks and the hand-off set, with no mark; then signoff run --release of
both levels on the same build. Its databases equal those of trials
ccp_channel_eco_slew1 and ccp_top_trial5.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Cells
     - Std-cell area (um2)
     - Setup (ns)
     - Hold (ns)
     - IR drop
     - Power
   * - ccp_channel (release-2.0)
     - SIGNOFF PASS, recorded (29 checks) and release (30, record 17 of 17)
     - 34,667
     - 538,859
     - +0.055
     - +0.054 (fast, shift, scan_out[0] output)
     - 0.0975%
     - 35.65 mW
   * - ccp_top (release-2.0)
     - SIGNOFF PASS, recorded (30 checks, levels among them) and
       release (31, record 17 of 17)
     - 10,777
     - 197,931
     - +0.101
     - +0.038 (fast, shift, in the bridge)
     - 0.096%
     - 151.04 mW

Project checks pass: clocks (0.472 ns within the channel, 0.734 ns across
levels, window 0.044 ns, bridge 0.420 ns), hold cells 6.30% and 2.79%,
flat timing at 12 points (func setup +0.056 ns), compare-views, scan,
xprop, utilization 55.3%, constraints, both antenna decks with 0 markers
and no net within the antenna margin. ``make top-drc-extra`` on the GDS of
ccp_top_trial5, equal to this build's but for its dates: sets 1, 2, 3 and 5
and the main rules ended, with four M2.d markers from the black-boxed
channels (signoff/pending, 'tool:'); sets 0 and 4 were still running after
4 h 51 min.
