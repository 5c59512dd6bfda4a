ccp_top on the views of the signed-off channel (ccp_top_route9)
==============================================================

The flow and constraints are those of ccp_top_route8; only the channel views
changed, to those of ccp_channel_eco3 (SIGNOFF PASS, runs/ccp_channel_eco.rst).
The top was built on the views of ccp_channel_eco2, whose LEF and Liberty
views are byte-for-byte those of eco3; its final stage was then run again
(make top-final) so that its GDS carries eco3's channel GDS. The channel's
core_clk registers now arrive from 1.712 to 2.367 ns after its pin (mean
2.005; route7: 1.724 to 2.379, mean 2.019).

::

   make top-synth top-floorplan top-place top-cts top-grt top-route top-fill
   make top-shift-measure top-grt top-route top-fill top-final
   make top-final
   signoff run signoff/ccp_top.toml --record -j 8 --out build/signoff/ccp_top

.. list-table:: Sign-off figures, slow corner unless named
   :header-rows: 1

   * - Figure
     - ccp_top_route8
     - ccp_top_route9
   * - core_clk setup, func
     - +0.077 ns (cfg_rdata into u_bridge/core_response_held)
     - +0.013 ns (the same path, from u_ch2)
   * - scan_out[0] output setup, func
     - -0.072 ns (2 of 76 output endpoints)
     - -0.113 ns (2 of 76, 0.138 ns in all); the channel's arc from adc_dclk
       to scan_out[0] is 3.00 ns (2.97 before) and u_ch0's adc_dclk pin is
       reached at 1.39 ns (1.35)
   * - hold
     - -0.017 ns fast shift (scan_in[9] into u_ch2/scan_in[1])
     - met at every corner and mode (+0.022 ns slow shift, +0.058 ns fast
       shift, +0.143 ns fast func)
   * - levels
     - open (the channel's run was OPEN)
     - pass
   * - hold cells (check-hold-area)
     - 3.65%
     - 3.48% (425 cells, 6,657 um2 of 191,074 um2)
   * - core_clk skew across levels (check-clocks)
     - 1.01 ns slow, 0.56 ns typical, 0.34 ns fast
     - 1.08 ns slow, 0.62 ns typical, 0.39 ns fast
