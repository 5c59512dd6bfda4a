ccp_top on ccp_channel_route5, routed twice for the shift alignment
===================================================================

Built by the committed flow on 4 threads, on the views of ccp_channel_route5:

::

   make top-synth top-floorplan top-place top-cts top-grt top-route top-fill
   make top-shift-measure top-grt top-route top-fill top-final
   signoff run signoff/ccp_top.toml --record --out build/signoff/ccp_top

Changes against ccp_top_route5: rows cut 2.5 um short of every macro and
channel; slew margin 60 in place of 40; the shift-mode alignment measured on
the first route.

Shift alignment
---------------

On the first route, with extracted parasitics at the slow corner, the ctl_clk
registers came at 5.43 ns in shift and the core_clk registers at 3.84 ns,
shift hold read -0.69 ns. shift_measure.tcl swapped four delay cells ahead
of the ctl_clk mux (three sg13g2_dlygate4sd3_1 and one sg13g2_dlygate4sd1_1
to sg13g2_buf_1, the ctl_clk registers then 0.02 ns early) and two ahead of
the divider's mux, and read shift hold at +0.10 ns on the same wires. After
the second route, sign-off read shift hold at the slow corner as met.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ccp_top_route4 (its run stopped in DRC)
     - ccp_top_route6
   * - setup, slow func
     - -0.88 ns, 6 endpoints
     - -0.57 ns, 5 endpoints (u_ch2/cfg_rdata[12] to u_bridge/core_response_held[12])
   * - scan_out[0], func
     - -0.44 ns
     - -0.12 ns
   * - hold, func
     - -0.094 ns fast
     - -0.063 ns fast (scan_in[9] to u_ch2/scan_in[1])
   * - hold, shift
     - -0.72 ns slow
     - met slow; -0.094 ns fast, -0.049 ns typical (scan_in[9] to u_ch2/scan_in[1])
   * - clocks
     - shift-mode port registers up to 1.39 ns from the mean
     - pass
   * - electrical, routing, antenna, LVS, IR, power, gatesim, equiv, rtl, mutants
     - pass
     - pass (gatesim 18 of 18, mutants 29 of 30 and 18 of 20)
   * - DRC
     - not finished
     - main deck and extra rules extra1, 2, 3 and 5: one Metal2 minimum-area shape (M2.d, 0.21 x 0.29 um at x 1,566.6 um, y 1,559.0 um, on u_ch1's north edge), no NWell spacing fault; extra0 and extra4 stopped at the 180-minute time-out
   * - cells, standard-cell area
     - 9,841, 181,444 um2
     - 10,089, 185,450 um2

Verdict: SIGNOFF OPEN, 26 checks pass; slack, drc and levels open. The DRC
deck's extra rules extra0 and extra4 had not finished after 180 minutes,
the command's time-out for them, so drc could not judge them; the top's
configuration now sets patience = 8. The record was written: the ccp_top
rows of runs/signoff.csv come from this run (power 142.4 mW, cell area
185,450 um2, setup -0.574 ns, hold -0.094 ns).

Project checks on ccp_channel_route5 in ccp_top_route6 (make -k check-all):
xprop, hold area (channel 2.98%, top 4.89%), scan (20 chains, 15,545 flops)
and utilization (52.9%) pass; check-clocks misses skew across levels (1.38 ns
slow, 0.84 ns typical, 0.54 ns fast against 0.8 ns) and passes insertion,
skew within a channel (0.52 ns slow), ADC port skew (0.18 ns) and ctl_clk to
core_clk at the bridge (0.24 ns); check-flat-timing misses setup (func -1.71
ns slow) and hold (func -0.40 ns, shift -0.96 ns slow), with 1,107 drivers
unannotated.
