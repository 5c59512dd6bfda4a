ccp_channel placement on the planned outline
============================================

The first synthesized netlist was placed on the planned 1,060 x 1,440 um
outline with the channel's own floorplan, macro placement, pins, grid and
scan scripts (``make channel-floorplan channel-place``, NUM_CORES 8).

The first placement (ccp_channel_place1) had no setup repair, and
the slow corner read -1.56 ns on core_clk with ideal clocks:

::

   u_finder.u_marker/s2_peak[1][5]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.88    8.44   -1.56 (VIOLATED)
   tns max -222.92

The start register u_finder.u_marker/test_slot[0] drove 0.293 pF at 1.8 ns of
slew. A setup repair after detailed placement (place_repair.tcl, in
POST_DETAIL_PLACE_TCL) sized 119 cells and added 32 buffers.

.. list-table:: Slow corner, ideal clocks, 5% derates, setup uncertainty in
   :header-rows: 1

   * - Group
     - place1 WNS (ns)
     - place2 WNS (ns)
     - place2 TNS (ns)
   * - core_clk
     - -1.56
     - -0.08
     - -0.12
   * - adc_dclk
     - 1.71
     - 1.71
     - 0
   * - adc_dclk to core_clk (max delay 7.5)
     - 5.83
     - 5.84
     - 0
   * - core_clk to adc_dclk (max delay 7.5)
     - 2.27
     - 2.26
     - 0
   * - hold, all groups (before the tree)
     - -0.56
     - -0.54
     -

The setup targets for this stage (-0.38 ns on core_clk, -0.40 ns on
adc_dclk) are met. Hold is repaired only after the clock tree. With ideal
clocks its worst endpoints are the SRAM data inputs (u_wave0 A_DIN, which
need about 0.9 ns of hold at the slow corner).

Worst paths
-----------

core_clk, -0.08 ns: u_finder.u_marker/test_slot[0] selects the word under
test in u_finder.u_workbuf. Its net fans out through four buffer levels
(1.4 ns) before the word mux, then the marker's peak comparison takes about
28 gates to s2_peak[1][5]. A registered, replicated copy of the slot select
for each lane, or a registered word under test, would remove the fanout tree
from this path.

::

   0.876 ^ u_finder.u_marker/test_slot[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)   0.298 pF
   2.647 ^ u_finder.u_workbuf/place17231/X (sg13g2_buf_1)
   3.262 ^ u_finder.u_marker/place15941/X (sg13g2_buf_8)
   6.946 ^ u_finder.u_marker/s2_peak[1][5]$_DFF_P_/D (sg13g2_sdfrbpq_1)

adc_dclk, 1.71 ns: the chain-0 end register u_ring_writer.window_time[30]
to scan_out[0]. The worst register path is u_timestamp.word_time[31] at
2.51 ns.

core_clk to adc_dclk, 2.26 ns: the run input into u_run_sync.stage1, where the
port budget of 3.76 ns counts into the 7.5 ns bound.

One capacitance miss remains: u_finder.u_template/u_macro/A_DOUT[61] drives
0.07 pF against 0.064 pF. Every template output drives its register in
u_finder.u_pass and also a mux input (the template read-back path), so its
register cannot be placed alone at the pin. The read-back should take the
registered word.

Floorplan check
---------------

scripts/check_floorplan.py passed 34 of 35 checks (macros, keep-outs, pins,
layers and the four chains) and failed utilization, 59.2% against 52 +/- 5%
(cells 506,584 um2, macros 381,980 um2, core 1,500,625 um2). The outline must
grow, as derived in ccp_channel_synth1.

Not run
-------

No clock tree, global route or hold repair. The timing above rests on
placement parasitics with ideal clocks.
