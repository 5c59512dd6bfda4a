Scan data ports and the shift-mode pin window (ccp_top_route10, route11)
=======================================================================

Both runs are built on the views of ccp_channel_eco4, the ECO stage of
ccp_channel_route13, which was rebuilt with the 0.3 ns shift pin window in
its shift constraints (shift hold repair inserted 226 buffers in
4_2_shift_hold; sign-off slack on eco4: setup +0.067 ns, hold +0.047 ns).

Scan data ports in func
-----------------------

ccp_top_route9 missed the output budget of scan_out[0] in func by 0.113 ns,
and the flat run missed func setup by 0.80 ns from scan_in[0] into u_ch0's
reset synchronizer (through the top's shift hold buffers) and func hold by
0.045 ns at scan_out[18]. The three misses share one cause: the levels and
the flat run split the func budgets of the scan data ports differently. The
ports carry nothing in func, so each one now passes an AND gate with
test_mode (the channels' chains in the RTL of ccp_top, the top's own chains
in scan_stitch.tcl), and case analysis in func leaves them without a path.
The top bench passed 16 of 16 on the changed RTL.

route10's sign-off run found two faults of the stitch change, both fixed in
route11: the top's own chain ports met the AND gate with no buffer between
(electrical, port_buffers: scan_in[18], scan_in[19], scan_out[16] to
scan_out[19]), and see the adc_dclk registers below.

Shift-mode alignment
--------------------

In shift the channel signs off with adc_dclk within 0.3 ns of core_clk at
its pins, and the top must build that. The first two attempts used only the
scan inputs of the root muxes and could not:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Shift arrival at the pins, slow, placement estimates
     - Outcome
   * - delay cells on the scan input of u_core_clk_mux
     - the channels' core_clk pins did not move (3.10 ns in every step):
       they hang on core_clk_early_mux, a copy of the root mux
       (clock_split.tcl); the top's registers went to 9.8 ns
     - stopped after the tree step
   * - the same on core_clk_early_mux
     - means met, but per channel adc_dclk minus core_clk was +0.40,
       -0.28, -0.37 and +0.47 ns: the adc_dclk spines differ by 0.55 ns
       from channel to channel, and a root mux serves all four
     - stopped after the tree step
   * - each channel's core_clk pin behind a mux and buffer of its own whose
       shift input comes from the adc_dclk spine, one buffer ahead of the
       pin
     - core_clk 1.03 to 1.27 ns after adc_dclk: the wire to the mux ran
       1,179 um and took a repair buffer
     - stopped after the tree step
   * - each core_clk pin behind a mux and a buf_16 of its own, both mux
       inputs on the pin's spine; clock_align.tcl sets the func input's
       delay, shift_align.tcl the shift input's, per channel
     - within 0.05 ns per channel; after routing, with extraction, 0.003 to
       0.074 ns at every corner (check-clocks)
     - kept (route10)

The func alignment gained from the same change, since each pin's delay now
drives a mux input rather than the heavy channel pin: the four core_clk
pins landed within 0.04 ns of each other after the tree (2.096 to 2.135 ns,
slow), against 1.595 to 1.876 ns in ccp_top_route9's flow.

In shift the channels' pins now follow the adc_dclk tree, and the top's own
adc_dclk registers came with them, 2.1 ns ahead of the top's core_clk
registers: route10's sign-off failed the shift port skew (2.109 ns against
1.2 at u_ts_reset/ts_sync) and the shift output hold of scan_out[18]
(-0.483 ns slow). route11 gives the local adc_dclk buffer a shift mux of
its own, whose shift input takes delay cells until those registers land on
the top's core_clk registers.

check-clocks on ccp_channel_eco4 in ccp_top_route10
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - slow
     - typical
     - fast
   * - shift: adc_dclk pin from core_clk pin, worst channel (limit 0.3)
     - 0.074 (u_ch3)
     - 0.044 (u_ch1)
     - 0.034 (u_ch3)
   * - core_clk skew within the channel (limit 0.6)
     - 0.628
     - 0.371
     - 0.223
   * - core_clk skew across levels (limit 0.8)
     - 0.823
     - 0.477
     - 0.293
   * - insertion through the hierarchy, core_clk / adc_dclk (limit 5.1)
     - 4.214 / 3.195
     - 2.628 / 2.038
     - 1.740 / 1.397
   * - ctl_clk to core_clk at the bridge (limit 0.8)
     - 0.288
     - 0.192
     - 0.124
   * - adc_dclk port register skew (limit 0.5)
     - 0.308
     - 0.192
     - 0.123

Across levels, the earliest register at the slow corner is the top's
u_rdo_write/write_pointer (3.390 ns) and the latest u_ch1's
u_release.release_hold (4.214 ns); the channel's own spread (0.628 ns,
runs/ccp_channel_skew.rst) and the routed spread of the four core_clk pins
(1.659 to 1.833 ns) make up the figure. In ccp_top_route9 it was 1.077 ns.

ccp_top_route11
---------------

The same flow with the two fixes, rebuilt from the top's placement (scan
stitch) on the views of ccp_channel_eco4::

   make top-place top-cts top-grt top-route top-fill
   make top-shift-measure top-grt top-route top-fill top-final
   make views
   signoff run signoff/ccp_top.toml --record -j 8 --out build/signoff/ccp_top

The routed measurement (5_4_shift_measure) swapped 16 delay cells and left
the channel pins in shift at::

   [INFO FLW-0063] eco shift u_ch0: core_clk pin at 3.071 ns, adc_dclk pin at 2.789 ns
   [INFO FLW-0063] eco shift u_ch3: core_clk pin at 2.925 ns, adc_dclk pin at 2.728 ns

and the top's own adc_dclk registers 0.017 ns from its core_clk registers.
The first whole run was stopped after slack had passed with a note that
the pending row of the old scan_out[0] miss matched nothing; the row was
removed and the whole run made again.

.. list-table:: Sign-off and project checks, slow corner unless named
   :header-rows: 1

   * - Figure
     - ccp_top_route9
     - ccp_top_route10
     - ccp_top_route11
   * - core_clk setup, func
     - +0.013 ns
     - +0.222 ns
     - +0.048 ns (u_ch1 cfg_rdata into u_bridge/core_response_held)
   * - scan_out[0] output setup, func
     - -0.113 ns
     - no path
     - no path
   * - hold, worst of every corner and mode
     - +0.022 ns slow shift
     - -0.483 ns slow shift (scan_out[18])
     - +0.064 ns slow shift
   * - electrical, clocks
     - pass
     - port_buffers and shift port skew fail
     - pass
   * - shift pin window, worst channel, slow / typical / fast
     - about 2.4 ns
     - 0.074 / 0.044 / 0.034 ns
     - 0.273 / 0.170 / 0.133 ns
   * - core_clk skew across levels, slow / typical / fast
     - 1.077 / 0.618 / 0.391 ns
     - 0.823 / 0.477 / 0.293 ns
     - 0.955 / 0.517 / 0.290 ns
   * - flat timing
     - func setup -0.80, func hold -0.045, shift hold -1.30 ns
     - func met; shift hold -0.486 ns slow (scan_out[18]), session stopped
     - met at every corner and mode (func setup +0.067, hold +0.064 ns)
   * - hold cells (hold-report)
     - 3.48%
     - 3.55%
     - 3.33%

The window's worst channel grew from route10 to route11 (u_ch0, 0.074 to
0.273 ns): the routed measurement swaps a delay cell only while the pin is
more than 0.1 ns late, and each swap moves it by 0.15 to 0.2 ns. Across
levels the top's earliest registers (u_rdo_write/write_pointer) landed 0.16
ns earlier than in route10 (3.227 against 3.390 ns), so the figure grew
from 0.823 to 0.955 ns; the channel's spread is unchanged.

The whole run of ccp_top_route11 ended::

   PASS  drc          3 of 3 items passed, 3116 s
   figures: ... die_area_um2=1.0949e+07 ... power_mw=146.1 period_ns=7.519 setup_slack_ns=0.048138 hold_slack_ns=0.06384 ...
   SIGNOFF PASS ccp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with mutants 29 of 30 and 17 of 20, coverage 99.7% of lines and 99.0% of
branches, IR drop 0.091%, and the kit's main DRC rules clean (52 minutes at
-j 8, most of it in the wells deck).
