ccp_channel placement with the output registers at their pins
=============================================================

The planned 1,060 x 1,440 um outline was placed again with the SRAM output
registers moved to their pins after global placement (dout_registers.tcl).
This database is the source of the channel's current views
(ccp_channel.lef and the slow, typ and fast Liberty views, written before the
clock tree, so with ideal clocks).

.. list-table:: Slow corner, ideal clocks
   :header-rows: 1

   * - Item
     - place2
     - place4
   * - core_clk WNS / TNS (ns)
     - -0.08 / -0.12
     - -0.06 / -0.06
   * - adc_dclk WNS (ns)
     - 1.71
     - 1.71
   * - capacitance misses
     - 1 (u_template A_DOUT[61])
     - 0
   * - SRAM outputs registered within 40 um of their pins
     - 101 of 145
     - 145 of 145
   * - floorplan check
     - 34 of 36
     - 35 of 36

The remaining miss of the floorplan check is utilization, 59.2% on this
outline (ccp_channel_synth1). The core_clk path is the one reported in
ccp_channel_place2, from u_finder.u_marker/test_slot[0] to
u_finder.u_marker/s2_peak[1][5].

The check of output registers was added to scripts/check_floorplan.py after
place2 and failed on it. There, 7 u_template registers stood away from their
pins, and the placement buffers had put a buffer between 37 template outputs
and their registers:

::

   register u_finder.u_pass/template_word\[31\]$_DFF_P_ of u_template, away from its pin
   A_DOUT[33] of u_template, which reaches no register directly
   FAIL sram output registers at their pins: 101 near, 44 away (target within 40.0 um on the side the pins face)
