ccp_top on ccp_channel_route6, hold margin 0.2 ns
=================================================

The committed flow on 4 threads, on the views of ccp_channel_route6, with the
top's hold margin raised from 0.1 to 0.2 ns against the hold misses at the
channels' scan inputs in ccp_top_route6 (-0.094 ns at the fast corner):

::

   make top-synth top-floorplan top-place top-cts top-grt top-route top-fill
   make top-shift-measure
   make top-grt top-route top-fill top-final
   signoff run signoff/ccp_top.toml -D stage=8_final --record --out build/signoff/ccp_top8

The run was built in a folder of its own (build/ccp_top/top8) while the
sign-off of ccp_top_route6 still ran on build/ccp_top/flow; its 6_final.odb
and 6_final.gds were copied there as 8_final for the sign-off run. The
synthesized netlist of both builds is the same file (cmp).

In a first attempt the second route was left out: one make call named
top-grt, top-route and top-fill twice, and make ran each once, so the
delay-cell swaps reached 4_cts.odb but no route; shift hold at the slow
corner then read -1.25 ns with the flow's extraction. make signoff calls the
second route in a make call of its own.

Shift alignment on the first route: the ctl_clk registers came 2.3 ns after
the core_clk registers; five delay cells ahead of the ctl_clk mux, two ahead
of the adc_dclk mux and two ahead of the divider's mux were swapped.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ccp_top_route6
     - ccp_top_route7
   * - setup, slow func
     - -0.57 ns, 5 endpoints
     - -0.61 ns, 8 endpoints, 1.45 ns in all (u_ch2/cfg_rdata[12] to u_bridge/core_response_held[12])
   * - scan_out[0], func
     - -0.12 ns
     - -0.13 ns
   * - hold, func
     - -0.063 ns fast, 3 endpoints
     - -0.004 ns fast, 1 endpoint (u_regfile/config_write_data[3] to u_ch0/cfg_wdata[3])
   * - hold, shift
     - -0.094 ns fast, -0.049 ns typical, slow met
     - -0.033 ns fast, 3 endpoints (scan_in[7] to u_ch1/scan_in[3]); typical and slow met
   * - hold cells (check-hold-area)
     - 572 cells, 9,072 um2, 4.89% of 185,450 um2
     - 1,381 cells, 22,284 um2, 11.04% of 201,859 um2 (over the 10% limit)
   * - DRC
     - main deck and extra1, 2, 3, 5: 1 M2.d; extra0 and extra4 unfinished
     - main deck and extra1, 2, 3, 5: 0; extra0 and extra4 unfinished after 2 hours

No verdict: at the end of the session the run was still in the extra rules
extra0 and extra4 of the DRC deck and was stopped, so drc, levels, goals and
record were not judged and runs/signoff.csv has no top figures. Its other
checks: 26 passed (clocks 19 of 19, electrical 19 of 19, LVS 12 of 12, IR
0.12% on VDD and 0.08% on VSS, power, gatesim 18 of 18, mutants 29 of 30
and 18 of 20, coverage 99.7% and 99.0%) and slack is open. A whole top run
needs more than 2.5 hours for DRC alone; the next one starts first in its
session.

The margin traded the hold misses, which shrank to 0.033 ns, for the
hold-cell budget: 809 more hold cells. A margin that only the channels' scan
inputs take, rather than every path, is the next step.

Project checks on ccp_channel_route6 in ccp_top_route7 (make -k check-all,
with CHECK_TOP_RESULTS and CHECK_TOP_SIGNOFF on this build): xprop, scan (20
chains, 15,545 flops) and utilization (53.9%) pass; check-hold-area misses on
the top (11.04%; the channel 5.44%); check-clocks misses skew across levels
(1.37 ns slow, 0.87 ns typical, 0.60 ns fast against 0.8 ns) and passes
insertion (at most 4.22 ns), skew within a channel (0.52 ns slow), ADC port
skew (0.20 ns) and ctl_clk to core_clk at the bridge (0.57 ns slow);
check-flat-timing misses setup (func -2.89 ns slow on a channel-internal
crossing without the channel's exceptions, next -0.97 ns) and hold (func
-0.24 ns, shift -0.78 ns slow), with 1,116 drivers unannotated.
