ccp_channel routed with the macro stack blocked at global route
==============================================================

The channel was built again from synthesis to GDS with three changes after
ccp_channel_route2: Metal2 to Metal4 blocked over the SRAMs at global route
(global_route.tcl), a buffer at every scan port, the packed marker arrays, and
a setup margin of 0.15 ns. All flow steps ran on 8 threads.

::

   make channel-synth channel-floorplan channel-place channel-check-floorplan channel-cts channel-grt
   make channel-route channel-final channel-views
   signoff run signoff/ccp_channel.toml --out build/signoff/ccp_channel

Global route had no overflow. With the blockages its repair saw the detours
round the stack and ended at +0.03 ns (margin 0.15 ns) where ccp_channel_route2
had read -0.48 ns. Detailed route ended with no violation.

.. list-table:: Sign-off figures, slow corner unless named
   :header-rows: 1

   * - Figure
     - ccp_channel_route2
     - This run
   * - setup slack, func
     - -4.34 ns, 143 endpoints
     - -2.38 ns, 40 endpoints
   * - setup TNS, func
     - -68.41 ns
     - -21.93 ns
   * - hold slack, fast, func / shift
     - -0.028 / -0.028 ns
     - -0.007 / -0.020 ns
   * - recovery
     - -0.55 ns
     - met
   * - clock-pin slew at typical
     - 284 ps, 49 pins
     - 232 ps, 25 pins
   * - rtl, port buffers
     - 20 registers differ, 4 ports unbuffered
     - pass
   * - DRC, LVS, antenna, IR, power, gatesim, equivalence
     - pass
     - pass

The remaining setup, slew and capacitance misses are all in u_smoother,
whose logic still straddles the macro stack. The routed-database ECO stage
(make channel-eco) was tried on this database: with the extracted parasitics
it read -1.56 ns and resized ten cells, but the incremental detailed route
stopped on the jogs that the first route left at block and SRAM pins:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(543.84, 1518.3) end=(544.32, 1518.72), layer Metal4 on net cfg_rdata[13]

So the stage is kept but not part of make signoff. The next step is a
placement that keeps the smoother's stages on one side of the stack, with its
inputs from the three SRAMs registered where they arrive, which is an RTL
question for the smoother's first stage rather than a flow setting.
