ccp_top record relays beside the arbiter
========================================

With the control and readout groups in place (ccp_top_place1), the placer put
the record relays of u_ch0 and u_ch1 near their channels, u_relay0 around
x 1,000 um and u_relay1 around x 2,150 um. The worst path of the top's own
core_clk registers then ran from a channel's record port through the
arbiter's grant and back across the strip into a relay:

::

   2.31    2.31 ^ u_ch2/rec_valid (ccp_channel)
   ...
   0.32    5.71 v u_arbiter/_970_/Y (sg13g2_nor2b_2)
   0.54    6.48 v u_relay0/wire696/X (sg13g2_buf_8)
   1.65    8.13 v u_relay0/_309_/Y (sg13g2_nand2b_1)
   0.57    8.70 ^ u_relay0/_323_/Y (sg13g2_nand2_1)
                 -1.72   slack (VIOLATED)

A relay's ready towards its channel comes from a register, but the arbiter's
ready into the relay does not, so the relay belongs next to the arbiter and
the long wire on the channel side. groups.tcl now spreads u_relay0 and
u_relay1 over the east end of the strip (the last 500 um of u_ch3 and the gap
to the notch). The channel to relay paths then carry the 3 to 4 mm of wire,
with a register at both ends.

.. list-table:: Slow corner, ideal clocks, placement parasitics
   :header-rows: 1

   * - Path group
     - Relays near their channels
     - Relays at the east end
   * - core_clk, top registers (WNS, ns)
     - -1.72
     - -0.05
   * - core_clk, worst path through rec_data (slack, ns)
     - 2.88
     - 2.54
   * - nets past the east end of u_ch3 in the strip
     - 257
     - 277

Both columns start at a placeholder Liberty of the channel, because the
channel flow has not written its timing views yet: every output of ccp_channel
has 2.31 ns from core_clk, and every input 0.4 ns of setup. The slack of paths
that start or end at a channel is an estimate until the views exist.
