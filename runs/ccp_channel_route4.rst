ccp_channel with the smoother in the east column
=================================================

The channel was placed again from the synthesized netlist of
ccp_channel_route3 (RTL unchanged) with the last trial of
ccp_channel_smoother.rst: the smoother moved into the east column after
global placement (smoother_place.tcl, density 0.38, y 261 to 597 um), the
blockages between macro backs hard from the tree stage on. All flow steps
ran on 8 threads in build/ccp_channel/flow4.

::

   make channel-place channel-check-floorplan channel-cts channel-grt CHANNEL_WORK=.../flow4
   make channel-route channel-final CHANNEL_WORK=.../flow4
   make channel-views
   signoff run signoff/ccp_channel.toml --record --out build/signoff/ccp_channel

Global route had no overflow before or after its repair, which ended at
+0.127 ns against a margin of 0.15 ns. Detailed route ended with 0
violations, and 0 again after the antenna round.

.. list-table:: Sign-off figures, slow corner unless named
   :header-rows: 1

   * - Figure
     - ccp_channel_route3
     - This run
   * - setup slack, func
     - -2.38 ns, 40 endpoints in u_smoother
     - -1.92 ns, 45 endpoints, on u_reader.current_time
   * - setup TNS, func
     - -21.93 ns
     - -28.25 ns
   * - recovery, output setup
     - met
     - -0.22 ns (u_release), -0.50 ns (idle)
   * - hold, worst of all corners and modes
     - -0.020 ns
     - -0.049 ns (fast shift, template SRAM address pins from cfg_addr)
   * - clock-pin slew at typical
     - 232 ps, 25 pins
     - 166 ps, 7 pins (u_trigger)
   * - core_clk port-register skew
     - 0.59 ns
     - met
   * - pins over the slew limit, slow
     - 110 (smoother)
     - 46 (worst 3.18 ns, u_trigger.level)
   * - placed cells, cell area
     - 32,173, 500,236 um2
     - 32,113, 497,394 um2
   * - power, IR drop
     - 34.7 mW, 0.080%
     - 34.2 mW, 0.099%
   * - DRC, LVS, antenna, gatesim, equivalence, rtl, crossings
     - pass
     - pass

SIGNOFF OPEN: 26 checks pass, slack, clocks and electrical stay open.

The smoother's own paths now meet. The misses moved to the logic that the
smoother's box displaced: the reader's time counter ends on a NOR2 of size 1
that drives 150 fF, the trigger's level registers sit far from their logic,
and the pedestal registers in the north band drive the eight subtractors in
the east column (420 fF). The layout picture (runs/ccp_channel_final.png)
shows the east column beside u_wave0 and u_wave1 packed, while the pin
channel between u_wave1 and u_wave2 is almost empty: a box that also takes
the pin channel, or a lower density in the column, is the next step.

The routed-database ECO (make channel-eco) was tried on this database. Its
repair with the extracted parasitics read -1.29 ns before and +0.05 ns after
(10 buffers, 21 cells resized, 32 hold buffers, timed partly on wire-load
estimates, EST-0027), and 2,423 nets were to be routed again. The incremental
global route stopped on congestion (GRT-0232); with -allow_congestion the
detailed router read 394,588 violations after its first pass and the run was
stopped. The stage stays out of make signoff.
