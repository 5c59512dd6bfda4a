ccp_top scan, clock trees and a failed global route
===================================================

This run took the top from synthesis through scan insertion, placement and
the clock trees, and stopped in global routing:

::

   make top-synth top-floorplan top-place top-cts top-grt

It read the channel abstract written from the channel's placed database at
the new outline (1,110.72 x 1,519.56 um, die 6,151 x 1,730 um) and the
channel's Liberty views of 05:58, which were written from a placed channel
without a clock tree. Every figure that crosses a channel pin is therefore an
estimate. All tools ran on 4 threads.

Scan
----

flow/ccp_top/scan_swap.tcl replaced all 1,161 flops of the top by
sg13g2_sdfrbpq_1 after the floorplan and before the grid.
flow/ccp_top/scan_stitch.tcl sorted them by the root clock mux behind their
clock pin and stitched them by location after global placement:

::

   scan: chain 16 on core_clk has 975 flops, ends at u_rdo_write/published_gray\[2\]$_DFF_PN0_
   scan: chain 17 on ctl_clk has 93 flops, ends at u_bridge/ctl_response_data\[16\]$_DFF_PN0_
   scan: chain 18 on adc_dclk has 6 flops, ends at u_ts_adc_reset_sync/stage2$_DFF_PN0_
   scan: chain 19 on link_clk has 87 flops, ends at u_rdo_read/read_pointer\[7\]$_DFF_PN0_

The divider register u_ctl_div/phase is clocked by core_clk and sits in
chain 16. No chain ends on a first synchronizer stage.

Clock trees
-----------

The tree builder cannot be told that a channel clock pin already carries the
channel's insertion, and left to itself it did three things that broke the
plan. It put the four channel pins and the divider under one cluster buffer
with 1.4 ns of wire to u_ch0. It cloned the core_clk root mux and built no
tree under the clone, which then drove 33 clock gates directly (0.81 ns
slew). It also built a five-buffer tree on the 110 um port net ahead of the
muxes (0.98 ns). flow/ccp_top/clock_split.tcl therefore builds the nets of
the channel pins by hand before the tree builder runs: a copy of the root mux
(core_clk_early_mux) and a buf_16 feed one chain of buf_16 a pin, at most
400 um apart, along the north strip to the four channel core_clk pins and the
divider, and along the south margin to the four channel adc_dclk pins. Each
root mux drives a single buf_16, which stops the cloning, and the tree
builder gets only the nets behind the root buffers and the clock gates
(-clk_nets). flow/ccp_top/clock_align.tcl then adds delay cells, one net at
a time: ahead of the top's tree until it trails the latest channel pin by the
channel's insertion (1.5 ns, the planned figure, because the view has ideal
clocks) and ctl_clk trails core_clk at the bridge by at most 0.4 ns, and at
each channel pin until it leads the top's mean by that insertion.

::

   clock step 0: top core_clk 2.678, channel pins 1.642 1.125 1.068 1.577, bridge core 2.640 ctl 3.477 ns
   clock step 1: top core_clk 3.519, channel pins 1.642 1.125 1.068 1.577, bridge core 3.479 ctl 3.477 ns
   clock aligned: top core_clk 3.519, channel pins 2.063 1.946 2.144 1.998, bridge core 3.479 ctl 3.477 ns
   11 delay cells in the clock trees

Arrivals of the rising edge after the tree (scripts/check_clocks.tcl on
4_cts.odb, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (ns)
     - Fast (ns)
   * - top core_clk registers, earliest to latest
     - 1.56 to 3.83
     - 0.83 to 1.99
   * - channel core_clk pins
     - 1.95 to 2.15
     - 0.93 to 1.04
   * - core_clk through the hierarchy with 1.5 ns inside
     - 3.45 to 3.65
     -
   * - ctl_clk to core_clk at the bridge, worst pair
     - 0.91
     - 0.42
   * - channel adc_dclk pins
     - 1.43 to 1.95
     - 0.67 to 0.96
   * - top adc_dclk registers
     - 0.90
     - 0.38

The means line up, but the top's own tree spreads its registers over 2.27 ns
at the slow corner, against 0.8 ns across levels. The bridge misses its
0.8 ns by 0.11 ns at the slow corner for the same reason. The adc_dclk
spines were not aligned: u_ch0 and u_ch3 get the clock 0.5 ns after u_ch1
and u_ch2.

Timing and hold repair
----------------------

With the constraints read again after the tree, repair_timing at the slow and
fast corners (hold margin 0.05 ns) inserted 1,260 hold buffers and ended at
-4.35 ns setup (TNS -49.85 ns) and -0.10 ns hold over both corners. A single
slow-corner session on 4_cts.odb read -3.03 ns setup and -0.02 ns hold:

::

   u_ch3/scan_in[3] (ccp_channel)          8.20   10.09   -1.89 (VIOLATED)
   u_ch3/rec_ready (ccp_channel)           6.96    7.89   -0.93 (VIOLATED)
   scan_out[12] (output)                   4.66    5.95   -1.29 (VIOLATED)
   u_bridge/core_response_toggle$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)    9.55    9.98   -0.43 (VIOLATED)

Every violating path but the reset recovery ends at a channel pin or a
channel's scan port, and rests on the placeholder view. The hold buffers
lie 667 in the north strip, where the spread of the top's tree makes them,
and 420 in the south margin on the adc_data nets. They take 20,652 um2,
12.1% of the standard-cell area, against the limit of 10%.

Global route
------------

FastRoute stopped with congestion:

::

   Metal2          258881         27790           10.73%             1 / 16 / 2159
   Metal3          461012        105356           22.85%            23 /  1 / 4495
   Metal4          641574         28916            4.51%             1 / 21 / 2644
   Metal5          777884        119132           15.31%            28 /  1 / 3640
   Total          2139351        281194           13.14%            53 / 39 / 12938
   [ERROR GRT-0116] Global routing finished with congestion.

The worst regions are horizontal, in the west end of the strip among the AXI
pins, the control group and its hold buffers. Before the tree and the hold
buffers the same floorplan routed with no overflow (ccp_top_groute1).

.. list-table::
   :header-rows: 1

   * - Figure
     - ccp_top_groute1
     - This run
   * - standard cells (with diodes)
     - 7,611
     - 9,657
   * - hold buffers
     - 0
     - 1,265
   * - global-route wirelength (um)
     - 1,717,315
     - 2,313,583
   * - overflow
     - 0
     - 12,938

Project checks
--------------

``make check-scan check-hold-area check-clocks`` ran on 4_cts.odb of the top
and 4_cts.odb of the channel (the channel's newest database at the time).
check-scan passed: all 20 chains shift, chains 16 to 19 with 975, 93, 6 and
87 flops, and 15,673 flops in chains of 15,673 scan flops. check-hold-area
failed on the top (12.07%, limit under 10%) and passed on the channel
(2.18%). check-clocks failed on four items:

.. list-table::
   :header-rows: 1

   * - Item
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
     - Limit (ns)
   * - core_clk skew across levels
     - 2.849
     - 1.806
     - 1.254
     - 0.8
   * - ctl_clk to core_clk at the bridge
     - 0.908
     - 0.594
     - 0.419
     - 0.8
   * - top core_clk insertion
     - 3.831
     -
     - 1.989
     - 5.1
   * - u_ch0 to u_ch3 core_clk insertion, with the channel's own tree
     - 4.21 to 4.41
     - 2.79 to 2.91
     - 1.97 to 2.08
     - 5.1

The channel's tree reaches its registers in up to 2.26 ns at the slow
corner, not the planned 1.5 ns, so the alignment will take CHANNEL_CORE_INSERTION
= lib once the channel's views are written from that tree.

Not run or not checked
----------------------

Detailed routing, fill, the final report, the GDS and sign-off were not run,
because global routing failed. The channel has no Liberty view with a clock
tree, so its insertion is the planned 1.5 ns and every cross-boundary slack
is an estimate. The next steps are a tree of the top's own registers with
less spread (the core_clk sinks span 5 mm, and the gated branches are not
balanced against the direct ones), then hold repair against it, and the
adc_dclk spines aligned like the core_clk ones.
