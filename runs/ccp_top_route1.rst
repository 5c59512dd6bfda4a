ccp_top clock trees, first route and a partial sign-off
=======================================================

Four runs took the top from the clock tree to GDS on the views of the first
routed channel (ccp_channel_route2):

::

   make top-synth top-floorplan top-place top-cts top-grt top-route top-fill top-final

All tools ran on 4 threads. Run ccp_top_cts2 was the clock-tree stage alone,
ccp_top_cts3 added the wider strip, and ccp_top_route1 is the routed run with
the channel scan ports moved north.

Clock tree of the top's registers
---------------------------------

The tree builder balances each net it is given but not the nets against each
other, so after ccp_top_cts1 the top's core_clk registers spread from 2.73
to 3.84 ns (1.58 ns with the divider). clock_align.tcl now gives the
registers of every early leaf net a delay cell and a buffer of their own,
pass by pass, until every leaf lands within 0.1 ns of the latest:

::

   [INFO FLW-0036] core_clk leaves pass 0: 203 nets from 1.886 to 2.985 ns against 2.985, 165 early
   [INFO FLW-0036] core_clk leaves pass 3: 203 nets from 2.886 to 3.121 ns against 2.985, 0 early

.. list-table:: Slow corner, placement parasitics, top registers (divider apart)
   :header-rows: 1

   * - Group
     - ccp_top_cts1
     - ccp_top_cts2
   * - core_clk registers
     - 2.73 to 3.84 ns
     - 3.08 to 3.35 ns
   * - ctl_clk registers
     - 3.13 to 3.88 ns
     - 3.56 to 3.71 ns
   * - link_clk registers
     - 0.88 to 1.44 ns
     - 1.36 to 1.48 ns

A first version delayed the leaf driver's input, which also delayed every
net below it, and diverged (latest leaf 2.99, 4.55, 4.92, 5.52 ns).

Hold, corner by corner
----------------------

With the slow and fast corners loaded together, ctl_clk took the slow
latency up to its divider at the fast corner as well, and hold repair padded
the bridge crossings that are not short: 1,303 hold buffers, after which setup
fell from -1.98 to -3.80 ns. The flow now repairs at the slow corner alone
(CORNERS = slow), and hold.tcl repairs hold in sessions of one corner and one
mode. In shift mode the ctl_clk and link_clk registers clocked up to 3.3 ns
before the core_clk ones, since scan_clk reaches them through short paths;
shift_align.tcl puts delay cells on the scan inputs of those two muxes:

::

   [INFO FLW-0040] shift u_ctl_clk_mux/u_cell step 0: 93 registers at 1.803 ns, core_clk 974 at 5.079 ns
   [INFO FLW-0040] shift u_ctl_clk_mux/u_cell step 6: 93 registers at 4.979 ns, core_clk 974 at 5.077 ns

.. list-table:: Hold buffers of the top
   :header-rows: 1

   * - Session
     - both corners together
     - fast, func
     - fast, shift
     - slow, func
   * - ccp_top_cts1
     - 1,260
     -
     -
     -
   * - before the shift alignment
     -
     - 308
     - 705
     - 369
   * - ccp_top_route1
     -
     - 173
     - 244
     - 25

Global route
------------

The 12,938 overflows of ccp_top_cts1 lay in the west 250 um of the strip,
where 230 pins in a stack 193 um tall fed a strip 150 um tall. The strip is
now 200 um tall, the control group is spread at a density of 0.35, Metal2 and
Metal3 keep more tracks at global route (adjustments 0.45 and 0.35), and the
16 scan ports of the channels stand on the north edge above their channel.
Global route then had no overflow, and detailed route took 7 minutes with no
violation.

Sign-off
--------

``signoff run signoff/ccp_top.toml`` ran on the routed top; it was stopped
after 60 minutes in DRC, which the whole chip's GDS makes the longest check.
Apart from rows of signoff/pending that now pass, it reported:

::

   fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_rresp[0]
   fail synth/test=axi: fails from seed1, seed2, seed3: BENCH FAIL, after: ERROR 1365.8 ns: after reset: read 100 got 000002d7, expected 00000000
   fail slew/func/slow_1p08V_125C: 87 pins over; worst u_link_clk_mux/u_cell/S 6.336 ns (at most 2.507)
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clock_delay_21860/X 46 (at most 8), clone_1_clock_core_clock_root/X 12 (at most 8)
   fail setup/func/slow_1p08V_125C: -2.7538 ns (at least 0), u_ch1/cfg_rdata[28] to u_bridge/core_response_held[28]$_DFF_PN0_/D
   fail hold/shift/slow_1p08V_125C: -1.4373 ns (at least 0), scan_in[17] to u_axi_slave/axi_arready$_DFFE_PN0P_/SCD
   fail slew/func/typ_1p20V_25C: 495.9 ps (at most 150), u_rdo_write/published_gray[0]$_DFF_PN0_/CLK
   fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.9206 ns (at most 1.2), u_axi_slave/state[1]$_DFF_PN0_/CLK at 5.734, mean 3.813

The project's checks on this database (check-hold-area, check-clocks, with
the first routed channel): hold buffers 5.61% of the top's standard-cell area
(3.58% in the channel); core_clk skew across levels 3.03 ns at the slow
corner, because the alignment still took the planned 1.5 ns for the channel's
own insertion where its view gives 1.57 to 2.41 ns, and counted the divider.

Fixes that followed
-------------------

- [[allow]] entries for the two constant response bits and the four
  byte-offset address bits.
- The setup repair after the tree cloned the root buffer of the top's tree
  (clone_1_clock_core_clock_root) and so left 46 registers on one buffer;
  the clock cells are now dont_touch before it, and the leaf balancing puts at
  most eight pins behind each new buffer.
- test_mode is repaired without its case analysis, so its net is buffered.
- SLEW_MARGIN and CAP_MARGIN of 20% at the top.
- The alignment takes the channel's insertion from its slow view
  (CHANNEL_CORE_INSERTION = lib), and check_clocks reports the divider apart.
- The gate-level failures were traced separately (see the README).
