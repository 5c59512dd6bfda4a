ccp_top on the final channel views, routed and signed off in part
=================================================================

Three further runs rebuilt the top on the views of ccp_channel_route3, each
on 4 threads:

- ccp_top_route2 (from the tree): the channel's insertion taken from its slow
  view (1.99 ns), the clock cells dont_touch before the setup repair, at most
  eight pins behind each new leaf buffer, test_mode buffered.
- ccp_top_route3 (from synthesis): a buffer at every scan port of the top and
  at the core_clk port, the adc_dclk mux added to the shift alignment, a
  slow-corner shift hold session, and the supply pins of late cells joined in
  the final report.

Divider alignment
-----------------

In ccp_top_route1 the divider step added twelve delay cells and still read no
change, because the timer keeps a generated clock's latency from before the
edit. ctl_clk then reached the bridge 2.8 ns after core_clk (check-clocks).
The step now reads the shift at the divider's own clock pin:

::

   [INFO FLW-0038] divider step 0: 0.380 ns still to add at its clock pin
   [INFO FLW-0038] divider step 2: 0.070 ns still to add at its clock pin

Supply pins of late cells
-------------------------

In ccp_top_route2 the grid check found 1,510 supply pins on no net: cells that
the clock scripts create after the grid were never joined, and global_connect
skips dont_touch cells. final_report.tcl (PRE_FINAL_REPORT_TCL) clears
dont_touch, applies the rules again and lets ORFS's clean-up keep the
obstructions that the L-shaped core owns (ODB-1111).

Sign-off
--------

``signoff run`` with every check but DRC (--only), and DRC in a run of its own:

.. list-table:: Slow corner unless named
   :header-rows: 1

   * - Figure
     - ccp_top_route2
     - ccp_top_route3
   * - setup, func
     - -0.80 ns, 19 endpoints
     - -0.82 ns, 11 endpoints
   * - hold, func, worst corner
     - -0.075 ns (fast)
     - +0.044 ns (fast)
   * - hold, shift
     - -1.10 ns
     - -0.68 ns
   * - grid, IR
     - 1,510 unjoined supply pins
     - pass, 0.40%
   * - routing, LVS
     - pass
     - one Metal5 short, VDD to u_t2d/net943
   * - bench, gatesim, equivalence, rtl, crossings, structure
     - pass
     - pass
   * - power, whole chip at the workload
     - 
     - 144.0 mW
   * - placed cells, standard-cell area
     - 9,518, 171,845 um2
     - 9,601, 173,638 um2

The remaining setup paths start at the channel's cfg_rdata outputs; the
shift-mode hold misses are on the link_clk to core_clk synchronizers and the
rdo_data outputs, where link_clk and core_clk differ by the shift alignment's
tolerance plus the routed wire. The detailed router of ccp_top_route3 ended
with three violations, one of which is the short.

Project checks on this database
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-hold-area
     - pass: channel 2.90%, top 5.67%
   * - check-clocks
     - miss: channel core_clk skew 0.88 ns slow (0.6); across levels 1.35 ns
       slow and 0.85 ns typical (0.8); ctl_clk to core_clk at the bridge and
       every insertion within limits
   * - check-flat-timing
     - miss: flat setup -2.38 ns slow (the smoother), flat hold -1.05 ns
       slow; 1,108 drivers of the flat netlist read no parasitics
   * - check-scan
     - pass: all 20 chains shift, 15,545 of 15,545 scan flops
   * - check-utilization
     - pass: channel 36 of 36 floorplan targets on its final database
   * - check-xprop
     - pass on the frozen RTL: 0 of 5 channel and 0 of 11 top control
       outputs unknown after reset

Not run: the top's whole run with --record, and the DRC run had not finished
when this record was written.
