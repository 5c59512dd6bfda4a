ccp_channel placement on the derived outline
============================================

The same netlist as ccp_channel_place2 was placed on the outline derived in
ccp_channel_synth1, 1,148 x 1,561 um (``make channel-floorplan channel-place
CHANNEL_WIDTH=1148 CHANNEL_HEIGHT=1561``). The macro bands and pins are those
of the planned outline. The SRAM output registers were also moved to their
pins after global placement (dout_registers.tcl), which the place2 run did
not do.

::

   dout: 145 output registers placed at their pins, 15 outputs without a single register, 64 outputs that also drive logic

The 15 outputs are u_wave2 bits 81 to 95, which nothing reads. The 64 are the
u_template outputs, which also feed the read-back mux.

.. list-table:: Slow corner, ideal clocks
   :header-rows: 1

   * - Item
     - place2 (1,060 x 1,440)
     - place3 (1,148 x 1,561)
   * - standard-cell area (um2)
     - 506,584
     - 498,808
   * - utilization, cells and macros over the core
     - 59.2%
     - 49.9%
   * - core_clk WNS / TNS (ns)
     - -0.08 / -0.12
     - 0.00 / 0.00
   * - adc_dclk WNS (ns), worst register path
     - 1.71 (2.51)
     - 2.18 (2.69)
   * - worst hold (ns), before the tree
     - -0.54
     - -0.63 (u_wave0 A_DIN[21])
   * - capacitance misses
     - 1 (u_template A_DOUT[61])
     - 0
   * - floorplan check
     - 34 of 35
     - 35 of 35

The extra room let the placer take 7,800 um2 fewer buffers, and setup repair
needed 6 buffers against 32. At 49.9% after placement, the estimated
50,000 um2 still to come (tree, hold, repair) brings the channel to about 52.7%.

This outline is a proposal. The repository's default stays at the planned
1,060 x 1,440 um until the outline is set, and its LEF is kept beside the
default one as ccp_channel_1148x1561.lef.

Not run
-------

No clock tree, global route or hold repair. The global placer's own
congestion estimate for place2 showed 21% of its tiles over capacity at the
layer adjustment of 0.3, which only a global route can confirm or clear.
