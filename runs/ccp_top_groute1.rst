ccp_top global route on the L-shaped die
========================================

This run took the top from synthesis through floorplan and placement to global
routing, before the clock tree:

::

   make -f flow/ccp_top.mk top-synth top-floorplan top-place top-groute top-pictures \
     TOP_CHANNEL_LIBS=<placeholder views>

It read rtl/ccp_top.sv and its modules as they stood in the work tree,
constraints/ccp_top.func.sdc, and the channel abstract that the channel flow
wrote from its floorplan (build/ccp_channel/views/ccp_channel.lef, 1,060 x
1,440 um). The channel flow has no timing views yet, so TOP_CHANNEL_LIBS pointed
at a placeholder Liberty of the channel ports with uniform arcs (2.31 ns from
core_clk to every output, 0.4 ns of setup on every input). Synthesis read the
top's files only, with ccp_channel as a port-only module written from the
abstract. All tools ran on 4 threads.

Floorplan
---------

OpenROAD carried the rectilinear outline through every stage: initialize_floorplan
made 430 rows inside the L, pdngen kept every strap and via out of the notch,
and neither the placer nor the global router put a cell or a guide into it.
No rectangular die with a blockage was needed.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 5,880 x 1,650 um, L-shaped
   * - notch (southeast)
     - 1,470 x 550 um, x from 4,410 um, y below 550 um
   * - core
     - the outline inset by 10 um, 8,713,188 um2
   * - u_ch0 to u_ch3
     - x 40.32, 1,129.92, 2,219.52 and 3,309.12 um, y 40 um, R0 (gaps 29.6 um)
   * - gap from u_ch3 to the notch
     - 40.9 um
   * - north strip
     - y 1,480 to 1,636.7 um (core edge)
   * - u_t2d, u_rdo_fifo
     - (4,470.2, 1,311.2) and (4,767.0, 1,293.0) um, MX, pins facing north
   * - pins
     - adc_data_chN under each channel's own pins, adc_dclk at x 2,205 um (the
       middle of the channel span) with adc_rst_n 20 um east; core_clk over
       the same middle on the north edge; the readout port from x 4,560 um on
       the north edge; 158 control, reset and scan pins on the west edge
       beside the strip, from y 1,635 um down at 0.84 um

The die follows from the abstract's SIZE (flow/ccp_top/outline.tcl): 40 um on
the west, four channels 30 um apart, 40 um to the notch, and the notch a
quarter of the width; 40 um below the channels, the 150 um strip and 20 um
above it, and the notch a third of the height.

The grid has Metal1 rails, TopMetal1 straps (2.2 um, 75.6 um pitch) and
TopMetal2 straps in pairs 6 um apart (2.2 um, 75.6 um pitch), so that the
30 um south margin gets both supplies. Each channel is reached from TopMetal2
on its own TopMetal1 pins, 399 vias a net and channel; a TopMetal1 blockage
over each channel keeps the top's TopMetal1 straps off them. Metal5 straps
(2.0 um, 12 um pitch) cross the SRAMs' Metal4 pins. check_power_grid found all
shapes of VDD and of VSS connected.

Placement
---------

After global placement the AXI slave, bridge, register file and counters were
spread over the west 746 um of the strip, the relays over its last 169 um
before the east end of u_ch3 (both at half density), the arbiter, drift
conversion, packer and readout over a 717 x 125 um band above the readout
SRAMs' pins (30%), and the adc_dclk side of the timestamp reset over 100 um of
the south margin west of the adc_dclk pin. ccp_top_place1 to ccp_top_place3
say why. Before global routing, 906 sg13g2_antennanp diodes were placed
beside the channel inputs and beside the gates that channel outputs drive,
because the abstract has no antenna figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells after placement
     - 6,705 (1,694 buffers), 111,903 um2
   * - with the antenna diodes
     - 7,611, 116,835 um2
   * - macros
     - 4 channels and 2 SRAMs, 6,191,248 um2
   * - cells over the free rows
     - 4.8%
   * - cells and macros over the core
     - 72.4%
   * - check_placement
     - clean

The flow's own "66% utilization" divides by the core's bounding box and is not
the top's figure.

Global route
------------

FastRoute finished with no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          240559         16607            6.90%             0 /  0 /  0
   Metal3          426953         74053           17.34%             0 /  0 /  0
   Metal4          595652         13163            2.21%             0 /  0 /  0
   Metal5          721495        113897           15.79%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1717315 um

At the east end of u_ch3 (x 4,369.1 um) the strip carries 274 nets, against
373 tracks each on Metal3 and Metal5 (746 together, 503 after the layer
adjustments of 0.5 and 0.15):

::

   strip nets crossing: 274
   strip Metal2: 37 nets, 326 tracks (VERTICAL)
   strip Metal3: 131 nets, 373 tracks (HORIZONTAL)
   strip Metal4: 12 nets, 326 tracks (VERTICAL)
   strip Metal5: 145 nets, 373 tracks (HORIZONTAL)

.. list-table:: The strip at the east end of u_ch3
   :header-rows: 1

   * - Figure
     - Planned
     - This run
   * - nets past the east end of u_ch3
     - about 250
     - 274
   * - horizontal tracks, Metal3 and Metal5
     - about 600
     - 746 (503 after adjustment)
   * - horizontal demand in a gcell at the cut
     -
     - 30% to 82%, mean 56%
   * - overflow
     -
     - 0

runs/ccp_top_place.png shows the placement, runs/ccp_top_congestion.png the
horizontal demand of every gcell and runs/ccp_top_strip_congestion.png the
east end of the strip, all from this run (make top-pictures, with
flow/ccp_top/picture.py in klayout). A gcell is pale green below 50% of its
Metal3 and Metal5 tracks after adjustment, green to 70%, yellow to 85%,
orange to 100% and red above. The demand counts one track for each horizontal
route guide across the gcell, so it reads higher than FastRoute, which
reported no overflow anywhere. Of the 238 gcells above 100% by that count,
179 lie in the west 1,000 um of the strip, where the west pins and the
control group meet u_ch0's north pins, and 59 above the readout SRAMs.

Timing
------

Slow corner, ideal clocks, global-route parasitics for the overall figure and
placement parasitics for the groups, before any repair at this stage:

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ns)
     - Worst endpoint
   * - core_clk, the top's registers
     - 0.29
     - u_relay0/out_valid, from the arbiter's grant
   * - core_clk, channel inputs
     - -6.59
     - u_ch3/scan_in[0], an adc_dclk chain that the placeholder Liberty times on core_clk
   * - ctl_clk
     - 4.89
     - u_axi_slave/axi_rvalid
   * - ctl_clk_out (AXI outputs)
     - 7.57
     - axi_bresp[1]
   * - adc_dclk
     - 3.17
     - u_ts_reset/ts_sync
   * - link_clk
     - 4.40
     - u_rdo_read/sent_pointer[6]
   * - resets (recovery)
     - 1.57
     - u_bridge/core_response_held[27]
   * - scan outputs (func)
     - -0.96
     - scan_out[12], u_ch3's chain to the west edge
   * - hold, core_clk and link_clk
     - -0.16, -0.20
     - u_rdo_fifo A_DIN[4] and B_ADDR[1], before the tree and hold repair
   * - overall, global-route parasitics
     - -5.86
     - u_ch3/scan_in[0] as above

Every path that starts or ends at a channel pin rests on the placeholder
Liberty and is an estimate. The scan outputs of u_ch2 and u_ch3 cross 3 to
4 mm of strip to the west edge, against half a core_clk period in func.

Not run or not checked
----------------------

The clock tree, timing repair after global routing, detailed routing and
sign-off were not run. The channel's timing views do not exist yet, so no
slack across the channel boundary is a real figure. Whether FastRoute treats
the notch as blocked was not tested: no net had a reason to enter it. The
antenna diodes were placed but not judged, since check_antennas cannot see
into the abstract. ``signoff run signoff/ccp_top.toml --early`` on 3_place.odb
passed lock, exceptions and constrained and failed sdc, because the limits
give the scan ports no budget in func mode while the SDC sets one.
openroad's save_image wrote no file here (GUI-0078 with -gui and an offscreen
display, a crash without it), and its routing heat map stays empty without
the GUI (GUI-0072), so the pictures are drawn in klayout.
