ccp_channel runs
================

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Outline (um)
     - Cells
     - Std-cell area (um2)
     - Utilization
     - WNS core_clk / adc_dclk (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
   * - ccp_channel_synth1
     - synthesis
     - 
     - 27,403
     - 405,776
     - 
     - 
     - 
     - 
     - 
     - 
   * - ccp_channel_place1
     - detailed placement
     - 1,060 x 1,440
     - 34,608
     - 505,909
     - 59.2%
     - -1.56 / 1.71
     - -222.92
     - -0.56
     - not routed
     - not run
   * - ccp_channel_place2
     - detailed placement, setup repair
     - 1,060 x 1,440
     - 34,636
     - 506,584
     - 59.2%
     - -0.08 / 1.71
     - -0.12
     - -0.54
     - not routed
     - not run
   * - ccp_channel_place3
     - detailed placement, setup repair
     - 1,148 x 1,561
     - 33,962
     - 498,808
     - 49.9%
     - 0.00 / 2.18
     - 0.00
     - -0.63
     - not routed
     - not run
   * - ccp_channel_place4
     - detailed placement, setup repair
     - 1,060 x 1,440
     - 34,623
     - 506,341
     - 59.2%
     - -0.06 / 1.71
     - -0.06
     - -0.56
     - not routed
     - not run
   * - ccp_channel_route1 A
     - global route (failed, GRT-0116)
     - 1,148 x 1,561
     - 36,078
     - 570,856
     - 54.0%
     - -0.02 / 2.13
     - -0.04
     - 0.04
     - 405
     - not run
   * - ccp_channel_route1 B
     - global route (failed, GRT-0116)
     - 1,148 x 1,561
     - 36,078
     - 570,856
     - 54.0%
     - -0.02 / 2.13
     - -0.04
     - 0.04
     - 21
     - not run
   * - ccp_channel_route1 C
     - global route (failed, GRT-0116)
     - 1,148 x 1,561
     - 36,093
     - 572,142
     - 54.1%
     - 0.00 / 2.00
     - 0.00
     - 0.04
     - 9,307
     - not run
   * - ccp_channel_route1 D
     - global route (failed, GRT-0116)
     - 1,148 x 1,561
     - not kept
     - not kept
     - not kept
     - -0.01, both corners, flow's report
     - -0.05
     - 0.02
     - 94
     - not run

Timing is at the slow corner (1.08 V, 125 C) with 5% derates and the setup
uncertainty in. Placement rows have ideal clocks, and the route1 rows give the
timing after the clock tree with placement parasitics, since global route
stopped before its own timing. Hold is the worst hold slack at the slow
corner. No run reached detailed route, so no DRC count exists yet.
