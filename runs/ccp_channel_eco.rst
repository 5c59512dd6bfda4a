ccp_channel_route7 with the routed-database ECO stage (ccp_channel_eco1 to eco3)
================================================================================

ccp_channel_route7 left two misses at sign-off: setup -0.40 ns on 6
endpoints (u_settings.pedestal[1] into u_smoother.sample[86]; the setting's
register drives 222 fF with 1.40 ns of slew, and a buf_2 behind it 361 fF)
and a clock-pin slew of 330 ps at typical on 8 pins of
clknet_4_0_0_adc_dclk_regs, whose driver stands 451 um from its loads. The
trials route8 to route12 changed RTL or the flow before routing, and each
moved the worst path elsewhere (runs/ccp_channel_route8.rst,
runs/ccp_channel_route10.rst). These two runs repair the routed database
instead (make channel-eco, flow/ccp_channel/eco.tcl), timed with its
extraction at sign-off's capacitance for each corner:

* clock nets: each clock net that reaches a register or SRAM clock pin with
  more than 0.2 ns of slew at the slow corner gets a buf_8 at the centre of
  its loads that lie more than 250 um from its driver. On route7 that is four
  nets: clknet_4_0_0_adc_dclk_regs (0.421 ns, 6 loads), clknet_4_7_0_adc_dclk_regs
  (0.333 ns, 4), clknet_5_2_0_core_clk_regs (0.253 ns, 6) and
  clknet_5_6_0_core_clk_regs (0.211 ns, 6);
* setup and hold repair on the extracted parasitics;
* only new and resized cells move in legalization (the others are locked);
* the guides of the touched nets are updated by incremental global route,
  every signal wire is destroyed, and the whole channel is routed again
  along the guides, with up to three rounds of antenna repair. Rerouting
  only the touched nets had failed on route3 (DRT-1010 on the routed jogs at
  pins) and route4 (394,588 violations after the first pass).

Each run took 19 to 21 minutes on 8 threads, from the filled route of
ccp_channel_route7.

.. list-table:: Slow corner, func, unless named
   :header-rows: 1

   * - Figure
     - ccp_channel_route7
     - ccp_channel_eco1
     - ccp_channel_eco2
   * - repair
     - 
     - repair_design (8 buffers on 6 nets with fanout violations), 5 cells
       resized, 1 pin swap, 1 hold buffer; setup margin 0.1 ns, hold 0.05 ns
     - 6 cells resized, 1 pin swap, no buffers (sizing and pin swaps only);
       setup margin 0.2 ns, hold 0
   * - setup after the repair, before routing (extraction, new nets on wire-load models)
     - 
     - +0.179 ns
     - +0.249 ns
   * - detailed route
     - 0 violations
     - 0 violations, 43 antenna diodes
     - 0 violations, 34 antenna diodes
   * - setup after routing, flow's extraction
     - 
     - -0.064 ns (u_settings.pedestal[4] to u_smoother.sample[86])
     - met
   * - setup, sign-off
     - -0.40 ns, 6 endpoints
     - not run
     - +0.265 ns (hold +0.106 ns, fast shift)
   * - clock-pin slew at typical, sign-off
     - 330 ps on 8 pins
     - not run
     - met (clocks pass)

In ccp_channel_eco1 the buffers that repair_design put on the pedestal
settings' fanout were timed on wire-load models, since their nets had no
extraction (EST-0027): after routing, fanout19155, a buf_1, drove 351 fF
with 1.5 ns of delay. ccp_channel_eco2 therefore sizes and swaps pins only,
so that every repaired net keeps its extraction, and takes a setup margin of
0.2 ns for the shift that a new route brings. The eco2 figures above come
from ``signoff run signoff/ccp_channel.toml --only slack,clocks,electrical``
(electrical passed as well).

The whole sign-off run of ccp_channel_eco2 failed routing and DRC: 25,227
Metal2, 3,512 Metal3 and 686 Metal4 minimum-area markers and two Metal2
spacing markers, while the router had ended with 0 violations. The stage
wrote its database after extract_parasitics, which drops the router's
patches from the wires (the command notes it). ccp_channel_eco3 writes the
database before the extraction and is otherwise the same run: the same
cells, the same timing views (the LEF and the three Liberty views are
byte-for-byte those of eco2, so the top built on eco2's views stands), and
a GDS with the patches.

::

   make channel-eco channel-final channel-views
   signoff run signoff/ccp_channel.toml --record -j 6 --out build/signoff/ccp_channel

SIGNOFF PASS ccp_channel: 29 checks passed (ccp_channel_eco3). Setup
+0.265 ns slow func, hold +0.106 ns fast shift, DRC with the kit's extra
rules and LVS clean, cell area 528,273 um2, power 34.9 mW, IR drop 0.062%,
mutants 27 of 30 and 18 of 20, coverage 99.7% of lines and 99.4% of
branches. make signoff now runs channel-eco between channel-route and
channel-final.
