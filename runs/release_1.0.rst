Release 1.0: clean build of commit f56690a
==========================================

A clean clone of commit f56690a, with build/ a link to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record CHANNEL_RUN=release-1.0
TOP_RUN=release-1.0`` once, from 11:04 UTC on 2026-12-24, with no hand step
between stages. Each level's ``signoff run --release`` (the Makefile's
release-channel and release-top targets) was started on the same build as
soon as that level's recorded run had ended, while make signoff went on
with the rest. The synthesis, placement and tree databases of the channel
are byte for byte those of the clean build of 15c9e0f
(runs/release_build1.rst); what differs is the flow after them, which now
carries the three fixes that build called for.

Make signoff ended with ``make signoff: every sign-off run and check
passed`` (exit 0). Both levels end SIGNOFF PASS in their recorded runs and
in their release runs.

Times
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Start to end (UTC)
   * - channel synthesis to detailed placement
     - 11:04 to 11:13
   * - channel tree and shift hold
     - 11:13 to 11:17
   * - channel global route
     - 11:17 to 11:39
   * - channel detailed route and fill
     - 11:39 to 12:33
   * - channel ECO stage
     - 12:33 to 13:02
   * - channel GDS, report, views
     - 13:02 to 13:06
   * - channel ``signoff run --record`` (-j 4), beside the top's flow
     - 13:06 to 13:30
   * - channel ``signoff run --release`` (-j 4), beside the top's flow
     - 13:31 to 13:44
   * - top synthesis to the tree and its hold passes
     - 13:06 to 13:12
   * - top first route, measurement, lifts and swaps
     - 13:12 to 13:33
   * - top second route, measurement (no swap, 8 lifts)
     - 13:33 to 13:46
   * - top third route, GDS, report
     - 13:46 to 14:07
   * - hand-off set and hold-buffer report
     - 14:07 to 14:17
   * - top ``signoff run --record`` (-j 8), beside the project checks
     - 14:17 to 14:59
   * - flat timing and compare-views
     - 14:59 to 15:12
   * - top ``signoff run --release`` (-j 8)
     - 15:00 to 15:55

From an empty folder to both levels routed: 3 h 03 min; to the end of make
signoff: 4 h 08 min; to the end of the last release run: 4 h 51 min.

Channel
-------

The ECO stage with the two fixes did on this build what the trial on the
copy of 15c9e0f's build did: seven clock buffers, two of them for the net
that fed u_reader.adjust, and u_wave1's A_DIN[20] driver resized::

   [INFO FLW-0053] eco: 7 clock buffers
   [INFO FLW-0057] eco: u_wave1/u_macro/A_DIN[20] driven by u_wave1/wire16552, sg13g2_buf_4 to sg13g2_buf_8, slew now 0.399 ns
   [INFO FLW-0054] eco: 33 cells new, resized or moved

``signoff run --record``::

   SIGNOFF PASS ccp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run --release``::

   figures: bench_loop_cycles=8 bench_window_cycles=192 synth_cells=23787 die_area_um2=1.6878e+06 core_area_um2=1.6649e+06 cell_area_um2=5.2955e+05 wire_length_um=2.1632e+06 power_mw=35.04 period_ns=7.519 setup_slack_ns=0.097529 hold_slack_ns=0.015156 timed_endpoints=16749 exceptions=12 excepted_endpoints=516 max_delays_ns=7.5
   SIGNOFF PASS ccp_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures (report.json of the recorded run): setup +0.098 ns slow func
(u_finder.u_marker test_pointer[0] to s1_edge[2]); hold +0.015 ns fast shift
at the scan_out[0] output budget, +0.075 ns fast shift and +0.091 ns
fast func between registers;
worst clock-pin slew 141 ps; ADC port-register skew 0.243 ns; IR 0.064%;
power 35.0 mW; 34,183 cells, 529,545 um2 of standard cells; DRC with the
kit's extra rules 0; LVS clean; mutants 27 of 30 and 18 of 20; coverage
99.7% lines, 99.4% branches; loop 8 cycles, window 192 cycles.

Top
---

The first measurement on the routed top (extracted, slow corner) swapped
18 delay cells of the shift alignment, removed 4, lifted 55 leaf groups,
and put a sg13g2_buf_2 ahead of two data pins of u_rdo_read's published
pointer synchronizer (the path that missed in the 15c9e0f build)::

   [INFO FLW-0066] shift hold: u_rdo_read/u_published_sync/stage1[2]$_DFF_PN0_/D at 0.067 ns
   [INFO FLW-0066] shift hold: u_rdo_read/u_published_sync/stage1[6]$_DFF_PN0_/D at 0.076 ns
   [INFO FLW-0091] shift hold: u_rdo_read/u_published_sync/stage1[2]$_DFF_PN0_/D, sg13g2_buf_2 for 0.033 ns
   [INFO FLW-0091] shift hold: u_rdo_read/u_published_sync/stage1[6]$_DFF_PN0_/D, sg13g2_buf_2 for 0.024 ns

The second measurement, on the second route, found the shift alignment
within its targets (0 swaps, worst shift hold in its session 0.21 ns) and
lifted 8 leaf groups by 0.10 to 0.12 ns; the top was routed a third time::

   [INFO FLW-0062] eco shift: 0 delay cells swapped
   [INFO FLW-0067] shift hold: 0 data pins to delay
   [INFO FLW-0083] clock measure: channel pins 1.720 1.783 1.769 1.658 ns, channel registers 3.564 to 4.148 ns, 208 top groups 3.462 to 4.046 ns, floor 3.498 ns
   [INFO FLW-0078] clock lift: 8 leaf groups lifted and 0 data pins delayed in 4_cts.odb

``signoff run --record`` on the channel's views::

   PASS  lvs          12 of 12 items passed, 2028 s
   PASS  drc          3 of 3 items passed, 3052 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ccp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run --release``::

   PASS  drc          3 of 3 items passed, 3277 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_link_words_per_cycle=1 bench_cycles=4706 synth_cells=5260 die_area_um2=1.0949e+07 core_area_um2=1.0776e+07 cell_area_um2=1.933e+05 wire_length_um=1.8015e+06 power_mw=146.31 period_ns=7.519 setup_slack_ns=0.20191 hold_slack_ns=0.00702 timed_endpoints=7186 exceptions=14 excepted_endpoints=162 max_delays_ns=7.5
   SIGNOFF PASS ccp_top: 31 passed; not applicable: frozen, rebuilt, faults

Figures (report.json of the recorded run): setup +0.202 ns slow func
(u_ch1's cfg_rdata[13] into u_bridge/core_response_held[13]); hold at every
corner and mode, worst +0.007 ns fast shift at the rdo_data[8] output
budget, +0.074 ns fast between registers; the path that missed in the
15c9e0f build no longer leads; worst clock-pin slew 117 ps; IR 0.080%;
power 146.3 mW for the whole block; 10,471 cells, 193,299 um2 of standard
cells; DRC with the kit's main rules 0 (the kit's extra rules are not run
at the top); LVS clean; mutants 29 of 30 and 17 of 20; coverage 99.7%
lines, 99.0% branches.

Project checks
--------------

All in make signoff on the same databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-clocks
     - PASS. core_clk skew within the channel 0.460 / 0.273 / 0.216 ns
       (slow / typical / fast), across levels 0.760 / 0.424 / 0.286 ns,
       insertion at most 4.162 ns (u_ch1 core_clk) and 3.178 ns (u_ch0
       adc_dclk), ADC port-register skew 0.255 ns, ctl_clk to core_clk at
       the bridge 0.348 ns, shift pin window at most 0.091 ns slow (u_ch1)
   * - check-flat-timing
     - PASS at all 12 points: func setup +0.096 ns slow (inside u_ch3),
       hold +0.231 ns slow, +0.074 ns fast func, +0.072 ns fast shift
   * - check-hold-area
     - PASS: channel 2,038 hold cells, 6.27%; top 463, 3.76%
   * - hold-report
     - PASS: hold met in both modes at every corner at both levels
   * - check-scan
     - PASS at both levels
   * - check-xprop
     - PASS: 5 of 5 channel and 11 of 11 top control outputs known after
       reset
   * - check-utilization
     - PASS: 54.7%
   * - check-constraints
     - PASS
   * - compare-views
     - PASS: the table in the integration notes

The skew across levels at the slow corner, 0.760 ns against 0.8, is closer
to its target than in ccp_top_route12 (0.683 ns): the second measurement
chose its 8 lifts on the second route's figures and put them in the tree's
database, and the third route, which no session measures before sign-off,
moved the groups again. The top's worst hold, +0.007 ns at the rdo_data[8] output in
shift at the fast corner, is the output budget of a port that shift mode
does not use for data; between registers the top's worst hold is
+0.074 ns.
