ccp_top groups sized by their cell area
=======================================

In ccp_top_place2 each group was spread over a fixed area (the west 1,090 um
of the strip for the control group, 900 x 200 um above the notch for the
readout), at 20% to 36% density. The control group then stretched its
counter read multiplexer over a millimetre, and the 158 west pins, 2.52 um
apart, ran from the top of the west edge down beside u_ch0 to y 1,237 um, so
that their wires climbed the 30 um margin column beside u_ch0 before they
turned into the strip.

Two changes followed. The west pins are now two Metal3 tracks (0.84 um) apart,
so that all of them lie beside the strip (y 1,635 down to 1,503 um). Each
group's area is now sized from its own cell area: the control group and the
relays fill the height of the strip at half density (746 um and 169 um of
its length), and the readout group covers the width of both readout SRAMs at
30%, which leaves room for the SRAM pins' own wires (717 x 125 um over their
pins). An intermediate step with the readout at half density in a 273 um wide
area left the pins of u_rdo_fifo without logic above them, and one over the
whole SRAM width at half density crowded their pin rows.

.. list-table:: Slow corner, ideal clocks, placement parasitics, with the placeholder channel Liberty
   :header-rows: 1

   * - Figure
     - ccp_top_place2
     - west pins 0.84 um apart
     - and groups sized by area
   * - global-route wirelength (um)
     - 1,976,457
     - 1,760,817
     - 1,717,315
   * - core_clk, the top's registers (WNS, ns)
     - -0.07
     - -0.18
     - 0.29
   * - worst endpoint
     - u_relay0/out_valid
     - u_bridge/core_response_held[1], through the counter read mux
     - u_relay0/out_valid
   * - resets, recovery (ns)
     - 0.69
     - 1.51
     - 1.57
   * - scan_out[12] in func (ns)
     - -1.68
     - -0.96
     - -0.96
   * - nets past the east end of u_ch3
     - 277
     - 288
     - 274
   * - FastRoute overflow
     - 0
     - 0
     - 0

The middle column kept the areas of ccp_top_place2. The figures of the last
column are those of ccp_top_groute1.
