core_clk skew across levels (ccp_top_route12, on ccp_channel_eco6)
=================================================================

check-clocks read 0.955 ns of core_clk skew across levels at the slow
corner on ccp_channel_eco4 in ccp_top_route11 (0.517 typical, 0.290 fast)
against 0.8 ns, and 0.628 ns within the channel against 0.6.

Within the channel
------------------

The channel's spread lies between its 52 clock-gate groups
(runs/ccp_channel_skew.rst). make channel-eco now balances the gates by
default (CHANNEL_ECO_GATE_BALANCE=1): ccp_channel_eco6, the same routed
database as eco4 with 16 delay cells ahead of 15 early gates, lands its
registers from 1.904 to 2.378 ns after its core_clk pin at the slow corner
(timing_view.tcl, ccp_channel_clock_slow.txt), 0.474 ns, where eco4 spread
from 1.753 to 2.381 ns. Its whole sign-off run (signoff run --record,
-j 4): SIGNOFF PASS, 29 checks, setup +0.032 ns, hold +0.004 ns (fast,
shift), power 35.0 mW, cell area 529,110 um2 (runs/signoff.csv).

Across levels: the cause
------------------------

With the channel's registers behind each pin known, the rest of the figure
is the top's own registers. On ccp_top_route11 at the slow corner, with the
extraction, the top's 974 core_clk registers fall into 208 leaf groups
(the registers behind one buffer), each within a few picoseconds, and the
groups spread from 3.227 ns (u_rdo_write) to 3.942 ns (u_bridge), 0.715 ns,
while the channels' registers landed from 3.42 to 4.18 ns. The same
database read with placement estimates, as clock_align.tcl balances the
leaves after the tree, puts every group between 4.06 and 4.44 ns: the
estimate reads the top's tree 1.04 to 1.06 ns late towards u_rdo_write and
u_drift, 0.95 to 0.97 ns towards u_arbiter, and 0.39 to 0.47 ns towards
u_bridge and u_regfile (scratch session on 4_cts.odb and 6_final.odb, not kept).
The error follows the branch of the upper tree, so no single correction of
the estimate's wire model can level it, and the groups that the estimate
balanced are 0.7 ns apart once routed.

Fix: measure on the first route
-------------------------------

make signoff already routes the top twice: top-shift-measure reads the
shift-mode alignment on the first route with extracted parasitics, swaps
delay cells in the tree's database, and global and detailed route run
again. A func-mode session of its own now follows in the same target
(flow/ccp_top/clock_measure.tcl). It reads the same extraction at the slow
corner, the arrival at each channel's core_clk pin, the channel registers'
window behind the pin (ccp_channel_clock_slow.txt), and the mean arrival of
each of the top's leaf groups. Every group that lands more than 0.65 ns
before the latest channel register (0.15 ns inside the 0.8 ns target, for
the second route) is written to 5_4_clock_lifts.tcl with its gap.
shift_swaps.tcl then puts one cell ahead of the input of the group's buffer
in 4_cts.odb (sg13g2_buf_2 for gaps up to 0.2 ns, sg13g2_dlygate4sd1_1 up
to 0.45 ns, then sg13g2_dlygate4sd2_1), checks what it adds with placement
estimates (its wire is a few microns), swaps it for the next cell while
that lands nearer, and legalizes.

Trial on ccp_top_route11 (scratch copy, not kept): 68 groups lifted; after
global and detailed route again, the same measurement read the top's groups
from 3.529 to 3.949 ns and the channels' registers from 3.617 to 4.173 ns,
0.644 ns across levels at the slow corner.

Shift pin window
----------------

On route12's first route the shift swaps alone left u_ch0's core_clk pin
0.349 ns after its adc_dclk pin, against the channel's 0.3 ns window: its
shift leg held four sg13g2_buf_1 and nothing shorter to swap in. The shift
alignment (shift_procs.tcl) now also takes cells off a channel pin's shift
leg while it lands more than 0.1 ns late, each cell's own delay read from
its input to its output, and shift_swaps.tcl removes them from the tree's
database. On route12: three sg13g2_buf_1 off u_ch0's leg (0.104 to 0.108 ns
each, estimated 0.032 ns late after), one off each of the other three.

ccp_top_route12
---------------

Built by the make targets of make signoff from synthesis on eco6's views.
First route, slow corner, extraction (5_4_clock_measure.log): channel pins
1.673, 1.654, 1.769 and 1.632 ns, channel registers 3.536 to 4.147 ns, the
top's 208 groups 3.234 to 4.056 ns, floor 3.497 ns: 66 groups lifted, 57
by sg13g2_buf_2 and 9 by sg13g2_dlygate4sd1_1. 16 shift delay cells swapped
and 6 removed.
The second route (make top-grt top-route top-fill top-final) routed with 0
violations.

Whole sign-off run (signoff run signoff/ccp_top.toml -j 6 --record, 54
minutes): SIGNOFF PASS, 30 checks, on the views of ccp_channel_eco6::

   PASS  slack        39 of 39 items passed, 350 s
   PASS  clocks       16 of 16 items passed, 508 s
   PASS  drc          3 of 3 items passed, 3092 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ccp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

- setup +0.027 ns at the slow corner (u_regfile/counter_channel[1] into
  u_bridge/core_response_held[22]; route11: +0.048 ns on u_ch1's
  cfg_rdata into the bridge), hold +0.048 ns at the fast corner in shift
  (u_bridge ctl_request_toggle into core_request_seen), +0.079 ns fast func
- IR 0.088%, power 146.2 mW with each channel at 35.0 mW, cell area
  191,111 um2, DRC with the kit's main rules 0
- mutants 29 of 30 and 17 of 20, coverage 99.7% lines and 99.0% branches

check-clocks on ccp_channel_eco6 in ccp_top_route12 (make check-clocks)::

   clocks: slow channel core_clk skew (3129 flops)        0.474 ns (limit 0.6 ns)  ok
   clocks: slow top core_clk insertion                    4.169 ns (limit 5.1 ns)  ok
   clocks: slow top ctl_clk to core_clk at the bridge     0.466 ns (limit 0.8 ns)  ok
   clocks: slow core_clk skew across levels               0.683 ns (limit 0.8 ns)  ok
   clocks: slow shift u_ch0 adc_dclk from core_clk pin    0.036 ns (limit 0.3 ns)  ok
   clocks: slow shift u_ch3 adc_dclk from core_clk pin    0.122 ns (limit 0.3 ns)  ok
   clocks: typ core_clk skew across levels                0.409 ns (limit 0.8 ns)  ok
   clocks: fast core_clk skew across levels               0.268 ns (limit 0.8 ns)  ok
   clocks: PASS

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - ccp_channel_eco4 in ccp_top_route11
     - ccp_channel_eco6 in ccp_top_route12
     - Limit
   * - core_clk skew within a channel
     - 0.628 (miss)
     - 0.474
     - 0.6
   * - core_clk skew across levels, slow / typical / fast
     - 0.955 (miss) / 0.517 / 0.290
     - 0.683 / 0.409 / 0.268
     - 0.8
   * - shift pin window, worst channel
     - 0.273 (u_ch0)
     - 0.122 (u_ch3)
     - 0.3
   * - core_clk insertion through the hierarchy
     - 4.18
     - 4.14 (u_ch2)
     - 5.1
   * - ctl_clk to core_clk at the bridge
     - 0.23
     - 0.466
     - 0.8
   * - ADC port register skew
     - 0.31
     - 0.335
     - 0.5
   * - hold cells, channel / top (make hold-report)
     - 6.24% / 3.33%
     - 6.27% / 3.52%
     - 10%

The bridge figure grew from 0.23 to 0.466 ns and stays within its target;
its cause was not traced.

Flat timing (make check-flat-timing): met at all 12 points; func setup
+0.027 ns slow, hold +0.233 ns slow, +0.079 ns fast func and +0.048 ns
fast shift. compare-views: hold with the channel's views equals flat hold
at every point within 0.004 ns; setup equal at slow func. Scan (20 chains),
four-state reset, utilization (54.7%), hold area and the hold-buffer report
pass on the same databases.

A new surviving mutant at the top, ccp_marker.sv:434 (u_ch2's
decision_load stuck at 1 as the load condition of flagged and flag_word),
is argued equivalent and not proved: while stage 3 holds a word, the next
state of both registers is idempotent (flagged_now = s3_flag | (flagged &
s3_word != 0), flag_at = s3_flag ? s3_word : flag_word), so loading them
again in a cycle without decision_load writes the value they would get when
the word is taken.
