Release 2.0: clean build of commit 40948df
==========================================

A clean clone of commit 40948df, inside the project's parent folder and with
build/ a link to an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record``
once, from 23:37 UTC on 2026-12-26 to 02:48 on 2026-12-27, with no hand step
between stages. It built both levels of revision 2.0 from RTL to GDS, ran
the sign-off command on each with --record, the project's checks and the
antenna checks, and wrote the hand-off set. Its last line is ``make signoff:
every sign-off run and check passed``, with no mark in build/signoff_marks.
``make release-channel`` was started by hand once the channel's recorded run
had ended, and ``make release-top`` once the top's had.

Times
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Start to end (UTC)
   * - channel synthesis to detailed placement
     - 23:37 to 23:43
   * - channel tree and shift hold
     - 23:43 to 23:47
   * - channel global route
     - 23:47 to 00:05
   * - channel detailed route and fill
     - 00:05 to 00:38
   * - channel ECO stage
     - 00:38 to 01:14
   * - channel GDS, report, views
     - 01:14 to 01:17
   * - channel ``signoff run --record`` (-j 4), beside the top's flow
     - 01:17 to 01:38
   * - channel ``signoff run --release`` (-j 4, by hand)
     - 01:50 to 02:01
   * - top synthesis to the tree and its hold passes
     - 01:17 to 01:24
   * - top's three routes with two measurements, skew gate
     - 01:24 to 02:00
   * - top ``signoff run --record`` (-j 8), beside the project's checks
     - 02:00 to 02:36
   * - project checks, flat timing, compare-views, antenna checks, views
     - 02:00 to 02:48
   * - top ``signoff run --release`` (-j 8, by hand)
     - 02:43 to 03:17

From an empty folder to the end of make signoff: 3 h 11 min; to the end
of the last release run: 3 h 40 min. The machine
also ran ``make top-drc-extra`` at a lower priority (below).

Databases
---------

Every stage repeated the third clean build (commit 17937b6,
runs/revision_2.0_build3.rst) and its trials exactly, at the flow's thread
counts. By MD5, the channel's databases from synthesis to the filled route
(5_3_fillcell.odb) equal the third build's, its ECO database (5_4_eco.odb)
equals that of trial ccp_channel_eco_slew1, and the top's final database
and DEF equal those of trial ccp_top_trial5. Both GDS files equal the
trials' but for their date records (scripts/gds_digest.py: channel
b03c3176fcd0, top be6c811ff305).

The channel's ECO stage, from its log::

   wns max -0.12
   [INFO FLW-0070] gates: 195 ungated registers and 51 gates, registers from 1.953 to 2.544 ns, groups lifted above 2.044 ns
   [INFO FLW-0071] gates: u_finder.u_marker/u_s2_gate.u_cell, 113 registers, earliest from 2.036 to 2.135 ns
   [INFO FLW-0071] gates: u_finder.u_marker/u_s1_gate.u_cell, 207 registers, earliest from 1.945 to 2.047 ns
   [INFO FLW-0072] gates: 2 delay cells
   [INFO FLW-0060] eco: _4660_/Y at 1.964 ns, sg13g2_xnor2_1, 1 loads behind eco_slew_1
   [INFO FLW-0060] eco: _4662_/Y at 2.291 ns, sg13g2_xnor2_1, 1 loads behind eco_slew_2
   [INFO FLW-0061] eco: 2 slow drivers mended
   [INFO FLW-0054] eco: 37 cells new, resized or moved
   [INFO FLW-0055] eco: 33853 nets to route again

The repair resized 32 cells and reached +0.451 ns against its 0.5 ns
margin; after every signal wire was routed again the sign-off run read
+0.055 ns. The top's skew gate read 0.734 ns across levels at the slow
corner, within its 0.75 ns, so the top was routed three times.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ccp_channel, recorded (release-2.0 channel)
     - SIGNOFF PASS, 29 checks
     - setup +0.055 / +1.695 / +2.337 ns at slow / typical / fast
       (u_finder.u_marker/s2_remainder[0] to s3_remainder[4]); hold
       +0.054 ns (fast shift, scan_out[0] output), +0.078 ns between
       registers in shift and +0.082 ns in func (fast); IR 0.0975%,
       35.65 mW; DRC with the kit's extra rules 0 (862 rules, 1,164 s),
       LVS clean; bench 16 of 16, gate-level 24 of 24; mutants 27 of 30
       and 18 of 20; coverage 99.74% / 99.37%
   * - ccp_channel, release
     - SIGNOFF PASS, 30 checks
     - record 17 of 17; DRC with the main rules 0 (622 s)
   * - ccp_top, recorded (release-2.0 top)
     - SIGNOFF PASS, 30 checks, levels among them
     - setup +0.101 / +2.236 / +2.954 ns (u_ch2 rec_valid to rec_ready);
       hold +0.038 ns (fast shift, u_bridge ctl_request[42] to
       core_request_strobe_ok), +0.085 ns fast func; IR 0.096%, 151.04 mW;
       10,777 cells, 197,931 um2; DRC with the main rules 0 (590 rules,
       1,973 s), LVS clean; bench 17 of 17, gate-level 22 of 22; mutants
       29 of 30 and 18 of 20; coverage 99.68% / 99.03%
   * - ccp_top, release
     - SIGNOFF PASS, 31 checks
     - record 17 of 17; DRC with the main rules 0 (2,033 s), LVS 1,399 s;
       the kit's extra rules not run (a release of over 10,000 cells)

The record rewrote 14 rows of runs/signoff.csv, which held release 1.1's
figures: cell area, hold, power, setup, synthesized cells, timed endpoints
and wire length of each level. The channel's recorded run::

   figures: bench_loop_cycles=8 bench_window_cycles=192 synth_cells=24130 die_area_um2=1.6878e+06 core_area_um2=1.6649e+06 cell_area_um2=5.3886e+05 wire_length_um=2.1899e+06 power_mw=35.655 period_ns=7.519 setup_slack_ns=0.055293 hold_slack_ns=0.05396 timed_endpoints=16786 exceptions=12 excepted_endpoints=516 max_delays_ns=7.5
   SIGNOFF PASS ccp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's recorded run::

   PASS  lvs          12 of 12 items passed, 1248 s
   PASS  drc          3 of 3 items passed, 1973 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_link_words_per_cycle=1 bench_cycles=4706 synth_cells=5259 die_area_um2=1.0949e+07 core_area_um2=1.0776e+07 cell_area_um2=1.9793e+05 wire_length_um=1.8412e+06 power_mw=151.04 period_ns=7.519 setup_slack_ns=0.10121 hold_slack_ns=0.03803 timed_endpoints=7192 exceptions=14 excepted_endpoints=162 max_delays_ns=7.5
   SIGNOFF PASS ccp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The channel's release run::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ccp_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's release run::

   PASS  lvs          12 of 12 items passed, 1399 s
   PASS  drc          3 of 3 items passed, 2033 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ccp_top: 31 passed; not applicable: frozen, rebuilt, faults

The surviving mutants are those of release 1.1: five in the channel
(ccp_reader.sv:109, ccp_sync.sv:13 in u_reader.u_head_sync,
ccp_release.sv:29, ccp_cluster_finder.sv:257, ccp_marker.sv:386) and three
in the top (ccp_counters.sv:17, ccp_pass.sv:288 inside u_ch3, ccp_sync.sv:13
in u_ch1.u_run_sync). The command set aside ccp_marker.sv:434 inside u_ch2,
which survived in release 1.1, and ccp_smoother.sv:238 in the channel's
control draw.

Project checks
--------------

Each passed in make signoff (release-2.0 checks):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-clocks
     - core_clk skew within the channel 0.472 / 0.292 / 0.222 ns, across
       levels 0.734 / 0.460 / 0.317 ns (slow / typical / fast); insertion at
       most 4.172 ns (the top's u_regfile), adc_dclk 2.989 ns (u_ch0, u_ch3);
       ADC port register skew 0.360 ns; ctl_clk to core_clk at the bridge
       0.420 ns; shift pin window 0.044 / 0.029 / 0.024 ns
   * - check-hold-area, hold-report
     - channel 6.30% (2,085 cells, 33,975 um2 of 538,859 um2), top 2.79%
       (350 cells, 5,521 um2 of 197,931 um2); spare cells counted in the
       area and never as hold cells
   * - check-flat-timing (12 points)
     - func setup +0.056 ns slow (inside u_ch3), +1.933 typical, +2.735
       fast; hold +0.235 / +0.161 / +0.079 ns in func and +0.235 / +0.136 /
       +0.032 ns in shift
   * - compare-views
     - 12 rows; the largest differences are in setup at the typical corner
       (-0.303 ns at u_ch1's adc_data[36]) and in slow shift setup (+0.366 ns)
   * - check-scan
     - every chain of both levels shifts: channel 3,604 scan flops, top
       15,579 with the channels' (20 chains); 40 and 32 spare registers
       left out
   * - check-xprop
     - 5 (channel) and 11 (top) control outputs known after reset
   * - check-utilization
     - 55.3% with spare cells, 54.8% without, 39 of 39 floorplan checks
   * - check-constraints
     - every SDC command of both levels has its row
   * - check-antenna-channel, check-antenna-top
     - the kit's deck as shipped: 0 markers at each level
   * - check-antenna-margin-channel, check-antenna-margin-top
     - 0 nets within the repair margin at each level

Hand-off set
------------

make views, last in make signoff (02:47 to 02:48), wrote the hand-off set
of release 2.0 into build/handoff with its manifest (22 files), every row
naming release-2.0.

Top DRC with the extra rules
----------------------------

``nice make top-drc-extra SIGNOFF_TOP_CORES=4`` ran from 23:38 on the top
of trial ccp_top_trial5, whose GDS equals this build's but for its date
records (above). The main rules' front, back and wells parts and extra
rule sets 1, 2, 3 and 5 ended by 00:56, their parts having started at 23:50. Sets 1, 2 and 3 have no marker; set
5 has four M2.d markers, each the Metal2 pad of a channel Via2 that the
drc check's black-boxed GDS keeps without the wire under it
(runs/checks_min_area_markers.rst). On the top's whole GDS each lies on a
channel wire of 0.901 to 2.061 um2 (make check-drc-extra-markers: PASS), so
signoff/pending lists the rule with a 'tool:' reason. Sets 0 (well,
diffusion, implant and gate rules, flat) and 4 (LU.c and LU.c1) were still
running at 04:41, 4 h 51 min after their start, and have no result in this
record. The top's DRC with the extra rules is therefore not complete.
