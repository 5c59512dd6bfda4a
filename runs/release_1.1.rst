Release 1.1: clean build of commit 49f1887
==========================================

A clean clone of commit 49f1887, with build/ a link to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record`` once, from 06:43 UTC on 2026-12-25,
with no hand step between stages. It built release 1.0's two levels, the
ECO of revision 1.1 on release 1.0's routed top, ran the sign-off run of
each of the three configurations, the project's checks on both top
databases, and the hand-off set of release 1.1. Two release runs were
started by hand on the same build: ``make release-channel`` once the
channel's recorded run had ended, and ``make release-top-eco1`` once the
ECO configuration's recorded run had ended.

make signoff ended at 11:22 UTC with ``make signoff: every sign-off run
and check passed`` as its last line, no mark in build/signoff_marks or in the ECO
checks' marks. All three configurations end SIGNOFF PASS in their recorded
runs, and the two release runs are given below.

Times
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Start to end (UTC)
   * - channel synthesis to detailed placement
     - 06:43 to 06:49
   * - channel tree and shift hold
     - 06:49 to 06:53
   * - channel global route
     - 06:53 to 07:10
   * - channel detailed route and fill
     - 07:10 to 07:54
   * - channel ECO stage
     - 07:54 to 08:22
   * - channel GDS, report, views
     - 08:22 to 08:27
   * - channel ``signoff run --record`` (-j 4), beside the top's flow
     - 08:27 to 08:57
   * - channel ``signoff run --release`` (-j 4, by hand), beside the top's flow
     - 09:14 to 09:31
   * - top synthesis to the tree and its hold passes
     - 08:27 to 08:33
   * - top's three routes with two measurements, report
     - 08:33 to 09:37
   * - top GDS and corner extraction
     - 09:37 to 09:42
   * - top ``signoff run --record`` (-j 8)
     - 09:42 to 10:35
   * - release 1.0's project checks
     - 09:42 to 09:52
   * - ECO 1 (make top-eco1)
     - 09:52 to 10:11
   * - flat timing and compare-views on release 1.0's databases
     - 10:35 to 10:48
   * - eco1-checks-database (xprop, constraints, hold area, scan, clocks,
       hold report)
     - 10:11 to 10:52
   * - ECO configuration ``signoff run --record`` (-j 8)
     - 10:11 to 11:07
   * - eco1-checks-signoff (flat timing, compare-views on the ECO)
     - 11:07 to 11:21
   * - make views (hand-off set of release 1.1)
     - 11:21 to 11:22
   * - ECO configuration ``signoff run --release`` (-j 8, by hand)
     - 11:07 to 12:01

The channel took 1 h 44 min to its views (2 h 02 min in release 1.0's
build, 2 h 25 min in the clean build of e9e5dbb, when the machine also ran
other jobs), the top 75 minutes from synthesis to its extracted database.
The ECO began at 09:52, ten minutes after the top's database was ready:
``make -j 3`` of the three lanes gave its job slots first to the top's
sign-off run and to release 1.0's checks, which are prerequisites of the
same lane as the ECO, and started ``top-eco1`` when the checks ended.
From an empty folder to the end of make signoff: 4 h 39 min (11:22); to the end
of the last release run: 5 h 18 min (12:01).

Databases
---------

Each level's final DEF equals that of release 1.0's build, and the ECO's
final DEF equals that of run ccp_top_eco1_diode (the ECO of this flow on a
copy of release 1.0's build), by MD5 of 6_final.def: channel
b45f5a36550c, top 70db8507af3c, ECO 177492bd7844. The ECO stage's own
lines::

   [INFO FLW-0060] eco: 39 cells added, 35 removed
   [INFO FLW-0063] eco: u_regfile/eco1_755_/A2, 4879 um from its driver, repeater 1 at 4243 1658
   ...
   [INFO FLW-0064] eco: 4 repeaters
   [INFO FLW-0066] eco: diode eco1_diode_1 on axi_araddr[3] beside hold3728/A
   [INFO FLW-0067] eco: 1 antenna diodes
   [INFO FLW-0061] eco: 2222 fill cells removed around the new cells
   [INFO FLW-0065] eco: 0 cells from the setup repair
   [INFO FLW-0062] eco: 111 nets to route again

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ccp_channel, recorded
     - SIGNOFF PASS, 29 checks
     - setup +0.098 ns, hold +0.015 ns (fast shift, scan_out[0] output),
       IR 0.064%, 35.0 mW, DRC with the kit's extra rules 0 (1,766 s),
       LVS clean, mutants 27 of 30 and 18 of 20, coverage 99.7% / 99.4%;
       runs/signoff.csv unchanged by the record
   * - ccp_channel, release
     - SIGNOFF PASS, 30 checks
     - record 17 of 17
   * - ccp_top (release 1.0), recorded
     - SIGNOFF PASS, 30 checks
     - setup +0.202 ns, hold +0.007 ns (fast shift, rdo_data[8] output),
       IR 0.080%, 146.3 mW, 193,299 um2; DRC (main rules) 0 (3,183 s);
       runs/signoff.csv unchanged by the record
   * - ccp_top_eco1 (revision 1.1), recorded
     - SIGNOFF PASS, 31 checks, frozen and goals among them
     - setup +0.140 ns, hold +0.006 ns (fast shift, rdo_data[8] output;
       +0.074 ns fast between registers), IR 0.081%, 146.3 mW, 10,481
       cells, 193,442 um2; frozen: ports, pins, pin order, outline, clock
       tree and placement unchanged, 43 cells added, 35 removed, 0
       resized, 0 moved, 279 nets rerouted; DRC (main rules) 0 (3,302 s),
       LVS clean, levels pass; bench 17 of 17, gate-level 22 of 22,
       equivalence pass, mutants 29 of 30 and 17 of 20, coverage 99.7% /
       99.0%. The record rewrote four of the ECO's rows in
       runs/signoff.csv (setup, hold, cell area, wire length), which had
       come from the ECO without the diode
   * - ccp_top_eco1, release
     - SIGNOFF PASS, 32 checks
     - record 17 of 17 (against the figures this build recorded); DRC 3,178 s; the kit's extra rules not run (a release of over 10,000 cells), density not checked

The channel's release run::

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_loop_cycles=8 bench_window_cycles=192 synth_cells=23787 die_area_um2=1.6878e+06 core_area_um2=1.6649e+06 cell_area_um2=5.2955e+05 wire_length_um=2.1632e+06 power_mw=35.04 period_ns=7.519 setup_slack_ns=0.097529 hold_slack_ns=0.015156 timed_endpoints=16749 exceptions=12 excepted_endpoints=516 max_delays_ns=7.5
   SIGNOFF PASS ccp_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO configuration's run, recorded::

   PASS  lvs          12 of 12 items passed, 2190 s
   PASS  drc          3 of 3 items passed, 3302 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_link_words_per_cycle=1 bench_cycles=4706 synth_cells=5270 die_area_um2=1.0949e+07 core_area_um2=1.0776e+07 cell_area_um2=1.9344e+05 wire_length_um=1.8099e+06 power_mw=146.32 period_ns=7.519 setup_slack_ns=0.13991 hold_slack_ns=0.005789 timed_endpoints=7186 exceptions=14 excepted_endpoints=162 max_delays_ns=7.5
   SIGNOFF PASS ccp_top_eco1: 31 passed; not applicable: rebuilt, faults, record

The ECO configuration's release run::

   PASS  drc          3 of 3 items passed, 3178 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_link_words_per_cycle=1 bench_cycles=4706 synth_cells=5270 die_area_um2=1.0949e+07 core_area_um2=1.0776e+07 cell_area_um2=1.9344e+05 wire_length_um=1.8099e+06 power_mw=146.32 period_ns=7.519 setup_slack_ns=0.13991 hold_slack_ns=0.005789 timed_endpoints=7186 exceptions=14 excepted_endpoints=162 max_delays_ns=7.5
   SIGNOFF PASS ccp_top_eco1: 32 passed; not applicable: rebuilt, faults

Project checks
--------------

On release 1.0's databases, by make signoff: check-xprop (5 and 11
control outputs known after reset), check-hold-area (6.27%, 3.76%),
check-clocks (core_clk skew 0.460 ns within the channel, 0.760 / 0.424 /
0.286 ns across levels at slow / typical / fast; ctl_clk to core_clk at
the bridge 0.348 ns), check-scan (both levels), check-utilization (54.7%),
check-constraints, hold-report, check-flat-timing (12 points) and
compare-views, each PASS.

On the ECO database, by make signoff (eco1-checks-database and
eco1-checks-signoff), each PASS, no mark:

- clocks: core_clk skew 0.460 ns within the channel, 0.758 / 0.424 /
  0.286 ns across levels; ctl_clk to core_clk at the bridge 0.362 ns;
  insertion at most 4.162 ns (u_ch1, slow);
- hold area 3.75% (463 cells, 7,261 um2 of 193,442 um2); hold report:
  top hold +0.074 ns fast func, +0.006 ns fast shift;
- scan (ccp_top), xprop on the patched RTL (11 control outputs known
  after reset), constraints;
- flat timing at 12 points: met, func setup +0.096 ns slow (inside u_ch3), hold +0.233 ns slow, +0.074 ns fast func, +0.071 ns fast shift;
- compare-views: 12 rows; the largest difference in hold is at rdo_data[8] in shift at the fast corner, +0.006 ns with the views against +0.071 ns flat, as in release 1.0 (README, weaknesses); in setup, flat timing reads the channel's own worst path (+0.096 ns) against the views' +0.140 ns at the bridge.

Hand-off set
------------

make views, last in make signoff (11:20 to 11:22 UTC), wrote the hand-off
set of release 1.1: the channel's files from release 1.0's database and
the top's from the ECO database. Its manifest, as make views wrote it
(build/handoff/manifest.csv)::

   level,file,kind,corner,mode,bytes,sha256,run
   ccp_channel,ccp_channel/ccp_channel.gds,gds,,,44521842,f025d769ceaa881bc80e386e6a6c128929b200de71d360c6674666ba077dc800,release-1.0
   ccp_channel,ccp_channel/ccp_channel.lef,lef,,,37793,0725cf80d7249007da058cb27442d6135716a64a5d1fa19996e53f64cf104b2f,release-1.0
   ccp_channel,ccp_channel/ccp_channel.v,netlist,,,5896221,cd6fb327c2a26c7de0fe9ad8bebebbd33dc3b6c1a49e129205c713f13d5fe2e9,release-1.0
   ccp_channel,ccp_channel/ccp_channel_slow.lib,liberty,slow,func,170892,1233bc0579deb56e03bc96c9e3a040779a64105b2695ee7f16f4cbdb1b3e469d,release-1.0
   ccp_channel,ccp_channel/ccp_channel_typ.lib,liberty,typ,func,170893,7c4670a255c6aa649308564d3573b67ee4602d56a0b9a2691cf9f848edcdb58a,release-1.0
   ccp_channel,ccp_channel/ccp_channel_fast.lib,liberty,fast,func,170903,082f36fd39589b9b1a8691ce31fe368a50830a6c19e4418823ac5db3a715573d,release-1.0
   ccp_channel,ccp_channel/ccp_channel_slow.spef,spef,slow,,35672440,536f8227461a98b48edb6b69d3b9718187005bed499c49c0c19309894e975559,release-1.0
   ccp_channel,ccp_channel/ccp_channel_typ.spef,spef,typ,,35672439,23e8bc217a23eab236b5f92366da4e8b929ff0986cfbf4daeac9a7bc10e794a7,release-1.0
   ccp_channel,ccp_channel/ccp_channel_fast.spef,spef,fast,,35672440,f6d9b52a924ba16c9f7dbb0b773f67c8d2202bfb617b09aacac63bf51efd6eca,release-1.0
   ccp_channel,ccp_channel/ccp_channel.func.sdc,sdc,,func,3539,05b462f6eb4ec065da02c6993e1f3d3c4633cd3ff7883d00c7a622f3b62f47b8,release-1.0
   ccp_channel,ccp_channel/ccp_channel.shift.sdc,sdc,,shift,2646,09feea5621b14bd811ffff422e3b85264e5c8fe54bd6daf6adc5769af692f62e,release-1.0
   ccp_top,ccp_top/ccp_top.gds,gds,,,111773960,46fba6aa387c69830720c1aae3c0fd8cf5c1b900f6d70f5bd09bb1571f7130c0,release-1.1
   ccp_top,ccp_top/ccp_top.lef,lef,,,447158,77e94483b0de2c5305a55c07be7dbbdc9a686329d6d64eac5354d7dc86bbe0cb,release-1.1
   ccp_top,ccp_top/ccp_top.v,netlist,,,1411095,a896a46bff2b764c9447a621d8d548c1878e80fdb94337423c126fcd63136c8d,release-1.1
   ccp_top,ccp_top/ccp_top_slow.lib,liberty,slow,func,223934,8156c021fe2b0e7eac29567c306725d1b05c8de3e78ae8b6b879460aec2d86d9,release-1.1
   ccp_top,ccp_top/ccp_top_typ.lib,liberty,typ,func,223932,a355bfcd6c7f6319d1d5136de45cf6751e12526894ada77a8afd6ccdc4ddf818,release-1.1
   ccp_top,ccp_top/ccp_top_fast.lib,liberty,fast,func,223934,426c25b0ae74e9be688681f9ed6fe1ed6bacf19f9c3ea6303b3cca5e87e870fd,release-1.1
   ccp_top,ccp_top/ccp_top_slow.spef,spef,slow,,28355921,7e1135db05b363af2d2439605cc8591d5ff0fc79ba8cd82856524ff9a620f780,release-1.1
   ccp_top,ccp_top/ccp_top_typ.spef,spef,typ,,28355920,4268b7ac8b5d229b9e9fda84095f58909d353c0c32f3c837b5966dd08ee17945,release-1.1
   ccp_top,ccp_top/ccp_top_fast.spef,spef,fast,,28355921,c3b864916d3d2f5813508bd946331e21108ff5f583f8049eba9e4b6e44483b08,release-1.1
   ccp_top,ccp_top/ccp_top.func.sdc,sdc,,func,5513,0d0e3824d38529157488ed70a904349cf2e3e9d6f6430da7ad2f546d844264ad,release-1.1
   ccp_top,ccp_top/ccp_top.shift.sdc,sdc,,shift,1747,a08e070ca30bf7d0b74f1e0bb50bdfc95dc6edf1979553425c19db11e105279c,release-1.1

Not run on this build
---------------------

The kit's extra DRC rules at the top and the density rules at either level,
as for release 1.0 (README, What is closed and open). The strict antenna
check (make check-antenna, eco1-check-antenna) is not part of make signoff
and was not run on this build; its results on byte-identical GDS are in
runs/release_build2.rst and runs/ccp_top_eco1.rst (Antenna diode).
