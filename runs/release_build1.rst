Release build from a clean checkout (commit 15c9e0f), not released
==================================================================

A clean clone of commit 15c9e0f with an empty build folder ran ``make
signoff SIGNOFF_FLAGS="--release --record" CHANNEL_RUN=release-1.0
TOP_RUN=release-1.0`` once, from 05:50 UTC, on this machine while other
runs shared it. The build stages ran through with no hand step. The build
is not released: the channel's sign-off fails two checks and the top's
sign-off fails shift hold, and none of the three misses is in the
databases that were signed off before (ccp_channel_eco6, ccp_top_route12).

Times
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Start to end (UTC)
   * - channel synthesis to placement
     - 05:50 to 06:00
   * - channel tree and shift hold
     - 06:00 to 06:04
   * - channel global route
     - 06:04 to 06:24
   * - channel detailed route and fill
     - 06:24 to 07:20
   * - channel ECO stage (three antenna rounds)
     - 07:20 to 08:02
   * - channel GDS, report, views
     - 08:02 to 08:06
   * - top synthesis to the tree and its hold passes
     - 08:06 to 08:12
   * - top first route, measurement, lifts and swaps
     - 08:12 to 08:30
   * - top second route, GDS, report
     - 08:30 to 09:00
   * - hand-off set
     - 09:00 to 09:01

The sign-off runs refused the flags
-----------------------------------

Both sign-off runs of make signoff stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with runs/signoff.csv, so the record is
written by a run of its own first. make signoff now takes
SIGNOFF_FLAGS=--record, and make release-runs runs ``signoff run
--release`` at both levels afterwards (Makefile, after 15c9e0f). In this
build the two sign-off runs were started again with ``make signoff-channel
SIGNOFF_FLAGS=--record`` (08:52 to 09:20, -j 4) and ``make signoff-top
SIGNOFF_FLAGS=--record`` (from 09:03, -j 8) on the same databases, by
hand; make signoff's own flat timing and compare-views, which read the
sign-off runs' output, ran before those ended and are not counted.

The channel is not ccp_channel_eco6
-----------------------------------

The clean build's synthesis and placement databases are byte for byte
those of ccp_channel_route13, but its tree database differs: route13 was
built with the shift constraints of 30dd901, and the shift-hold step after
the tree now reads the rewritten shift constraints of 37a3fda (the window
as the latency of scan_adc_clk). The channel that make builds at 15c9e0f is
therefore a new one, and ccp_channel_eco6, which was signed off, is the ECO
stage of the older route.

Results
-------

Channel, ``signoff run --record``: SIGNOFF FAIL, 27 checks pass; setup
+0.011 ns, hold +0.013 ns, power 35.0 mW::

   FAIL  electrical   17 of 19 items passed, 373 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_wave1/u_macro/A_DIN[20] 0.6053 ns (at most 0.5952)
   FAIL  clocks       14 of 16 items passed, 744 s
           fail slew/func/typ_1p20V_25C: 188.33 ps (at most 150), u_reader.adjust$_DFF_PN0_/CLK; 1 of 3596 pins over
   SIGNOFF FAIL ccp_channel (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

- The clock-pin slew comes from the ECO stage's own clock buffer
  (eco_clock_5): it was put at the centre of all far loads of
  clknet_5_13_0_core_clk_regs, and u_reader.adjust lies far from the
  u_finder registers that shared it. Fix (flow/ccp_channel/eco.tcl): far
  loads within 150 um of a group's first load share a buffer at the
  group's centre.
- The SRAM pin slew comes from a sg13g2_buf_4 repeater ahead of u_wave1's
  A_DIN[20]. Fix: the ECO stage resizes the buffer that drives an SRAM
  input with more than 0.5 ns of slew at the slow corner.

Top, ``signoff run --record`` on the clean channel's views: slack fails
in shift::

   FAIL  slack        37 of 39 items passed, 307 s
           fail hold/shift/slow_1p08V_125C: -0.15464 ns (at least 0), u_rdo_write/published_gray[5]$_DFF_PN0_/Q to u_rdo_read/u_published_sync/stage1[5]$_DFF_PN0_/D; 4 of 2933 endpoints miss, by 0.3343 ns in all
           fail hold/shift/typ_1p20V_25C: -0.004641 ns (at least 0), u_rdo_write/published_gray[5]$_DFF_PN0_/Q to u_rdo_read/u_published_sync/stage1[5]$_DFF_PN0_/D; 1 of 2933 endpoints miss, by 0.004641 ns in all

In shift every tree hangs on scan_clk, so the readout pointer's crossing
from core_clk (u_rdo_write) to link_clk (u_rdo_read) is a path of one
clock. The capture side reaches u_link_clk_mux's scan input through
u_link_clk_mux/wire3438, a sg13g2_buf_1 that repair_clock_nets put on the
scan_clk trunk in shift_align.tcl and that drives 187 fF there: 1.18 ns of
slew and 0.97 ns of delay at the slow corner, and 1.03 ns in the delay cell
after it. The link_clk registers land 0.79 ns after u_rdo_write's group
(4.80 against 4.01 ns), which the top's hold repair, made on placement
estimates after the tree, did not see; at the fast corner the path holds
(+0.064 ns). The first route's measurement had read the link_clk
registers 0.108 ns after the mean of the top's core_clk registers in shift
once its swaps were in, and shift hold at -0.10 ns; after the second route
the same measurement reads them 0.278 ns after it: the weak repeater ahead
of the link_clk leg moved with the route. The rest of the top's whole run:
DRC, IR, power, gate-level simulation and the other checks as listed in its
log; LVS stops with an error at the channel, since the channel's own run
failed::

   ERROR lvs          12 of 13 items passed, 1745 s
           error inside/ccp_channel: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Fixes and trials
----------------

Top (flow/ccp_top/shift_measure.tcl, shift_swaps.tcl, Makefile): the
measurement session now also lists every register data pin within 0.1 ns
of a shift hold miss at the slow corner, after its own swaps, and
shift_swaps.tcl puts a delay cell ahead of each in the tree's database;
make signoff measures the top on its first route and again on its second,
and routes it a third time. Trial (a copy of this build's top, not kept):
the measurement on the routed top swapped u_link_clk_mux's first delay
cell from sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd2_1, which brought the
link_clk registers to 0.102 ns before the mean and the session's worst
shift hold at the slow corner from -0.15 to +0.23 ns, so no data pin was
delayed; the top was routed again from there.

Channel (flow/ccp_channel/eco.tcl): the two fixes above. Trial (the ECO
stage again on this build's routed channel, a copy, not kept): seven clock
buffers where there had been five, two of them for the net that fed
u_reader.adjust (2 and 5 loads), and u_wave1's A_DIN[20] driver resized from
sg13g2_buf_4 to sg13g2_buf_8 (0.399 ns before the reroute).

Sign-off on the two trials, ``signoff run --only
clocks,electrical,slack,sdc,routing`` (partial runs, so no sign-off):

.. list-table::
   :header-rows: 1

   * - Trial
     - Checks
     - Figures
   * - channel, ECO stage again with both fixes
     - clocks 16 of 16, electrical 19 of 19, slack 39 of 39, sdc, routing
       pass
     - setup +0.098 ns, hold +0.015 ns (fast, shift), worst clock-pin
       slew 141 ps at typical, worst SRAM input slew 0.435 ns at slow
   * - top, measured and routed again (release channel's views)
     - slack 39 of 39, clocks 16 of 16, electrical 19 of 19, sdc, routing
       pass
     - setup +0.243 ns, hold in shift +0.217 ns slow on the path that
       missed, +0.095 ns fast

The trials show that each fix removes its miss on this build's databases.
They are not a release: the channel trial and the top trial were made on
copies, the top trial on the channel that failed, and neither ran the
whole sign-off. A clean build of the commit with the fixes has not been
run.


Project checks on the same databases (make signoff's own steps):
check-clocks PASS (core_clk skew within the channel 0.463 ns and across
levels 0.661 ns at the slow corner, 0.341 and 0.234 ns at typical and fast,
shift pin window 0.050 ns worst), check-scan PASS, check-xprop PASS,
check-hold-area PASS (channel 6.28%, top 3.54%), check-utilization PASS
(54.7%), check-constraints PASS; hold-report FAIL on the top's shift hold
above (-0.155 ns slow, -0.005 ns typical).
