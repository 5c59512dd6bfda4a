ccp_channel placement of the smoother in the east column
==========================================================

ccp_channel_route3 missed setup by 2.38 ns in u_smoother: its sample stage
sat in the pin channel under u_wave2 and its smooth stage north of
u_template, so the adders between them were routed round the macro stack
(nets of 1.3 to 1.6 mm, driven by size-1 cells). The floorplan plan puts the
smoothing in the east column beside the wave macros. These trials ran in
build/ccp_channel/flow4 from the synthesized netlist of ccp_channel_route3
(RTL unchanged), on 8 threads, up to global route; the last one was routed
as ccp_channel_route4.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - region A
     - dbRegion over the pin channel and the east column for every named
       smoother register
     - detailed placement failed (DPL-0033): 4 cells at the region's edge,
       which was off the site grid; with the edges on the grid the floorplan
       check failed, 49 SRAM output registers away from their pins, since
       detailed placement keeps every other cell out of a region
   * - region B
     - dbRegion in the east column (x 725 to 1,106 um, y 287 to 544 um) for
       the 490 smoother registers and clock gates and the 1,635 logic cells
       that feed only them
     - global placement stopped (GPL-0301): the placer charged the 97,840 um2
       box with 54,621 um2 of fixed area besides the 56,653 um2 of members
   * - box 0.6
     - no region; after global placement the members (490 registers and
       clock gates, 1,772 logic cells, 48,167 um2) are moved into a box in
       the east column sized for a density of 0.6 (y 287 to 499 um) and held
       while an incremental global placement makes room
       (flow/ccp_channel/smoother_place.tcl)
     - floorplan check 36 of 36; tree stage -0.34 ns; global route 1,459
       overflows, most over u_wave1, where shift-mode hold cells placed in
       the soft blockage south of u_wave1 fed DIN pins on its north edge
   * - box 0.45
     - box at 0.45 (y 287 to 571 um); the blockages between macro backs
       made hard from the tree stage on (flow/ccp_channel/back_blockages.tcl)
     - global route 0 overflows before repair; repair reached -0.03 ns
       against the 0.15 ns margin, then the incremental route after it
       stopped (GRT-0232) with 6 overflowing cells in the east column at
       y 360 to 374 um, shared with the reader and the ring writer
   * - box 0.38 (ccp_channel_route4)
     - box at 0.38 from the top of u_wave0 (y 261 to 597 um)
     - global route 0 overflows before and after repair; repair from
       -0.91 ns to +0.127 ns (3 endpoints under the 0.15 ns margin), 236
       buffers and 613 cells resized, 198 hold buffers

The smoother's registers now sit at x 725 to 1,106 um and y 261 to 597 um
(centre 861, 405 before the tree), the read registers at their SRAM pins.
The one long crossing left is the registered output word into the working
buffer north of u_template.
