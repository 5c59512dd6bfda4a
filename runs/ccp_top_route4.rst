ccp_top rebuilt on the views of ccp_channel_route4
====================================================

Three top runs, each on 4 threads, took on the misses of ccp_top_route3.
Each was judged by a sign-off run without DRC (``--only``), and the last by a
whole run with --record (figures in the README).

Changes against ccp_top_route3
------------------------------

- A buffer (sg13g2_buf_4) just outside every signal output of each channel
  (channel_outputs.tcl, 356 buffers): the resizer repairs no net that a
  hardened block drives, and cfg_rdata of u_ch1 ran 1.6 mm to the register
  file with 2.9 ns of slew.
- Delay cells of the clock alignment stand at their loads, not at the
  driver: a weak delay cell at the core_clk mux had driven the 1.8 mm wire
  to the root buffer with 1.8 ns of slew.
- Long clock wires buffered before the alignment measures (repair_clock_nets
  in clock_align.tcl and, with the shift constraints loaded, in
  shift_align.tcl, where the scan_clk trunk is a clock).
- The tree builder's clone of the root buffer drove 17 loads (6 delay cells,
  9 clock gates, both SRAMs); clock_fanout.tcl splits such a net in groups
  of eight.
- The divider has a core_clk mux of its own, so that shift_align.tcl can
  delay its scan input without moving the channel pins.
- Leaf buffers of the balancing are sg13g2_buf_8 (clock-pin slew).
- Top pins 0.8 um long: an unconnected 0.6 um pin broke the Metal2 and
  Metal3 minimum area in the DRC of ccp_top_route3 (axi_araddr[1:0] and
  axi_awaddr[1:0]).
- The control group at a density of 0.3 (its south-west corner overflowed
  by 3 at 0.35 once the channel outputs had their buffers).

Runs
----

.. list-table:: Sign-off without DRC, slow corner unless named
   :header-rows: 1

   * - Figure
     - ccp_top_trial4 (views of ccp_channel_route3)
     - ccp_top_route4a
     - ccp_top_route4
   * - setup, func
     - -1.67 ns (cfg_rdata into the bridge)
     - -0.95 ns, 11 endpoints (register file counters into the bridge)
     - -0.88 ns, 6 endpoints (u_ch1 cfg_rdata into the bridge)
   * - scan_out[0] output setup, func
     - met with a budget of 0.3 of the period
     - met with 0.3 of the period; sdc check failed
     - -0.44 ns with half the period
   * - hold, shift, slow
     - -1.11 ns
     - -1.06 ns
     - -0.72 ns
   * - hold, func, worst corner
     - -0.20 ns fast
     - -0.036 ns fast
     - -0.094 ns fast
   * - shift port-register skew, slow
     - 1.72 ns
     - 2.07 ns
     - 1.39 ns (typical met)
   * - clock-pin slew, fanout, pin slew and capacitance
     - clone fanout 17, register-file select 684 fF, 1 pin 2.51 ns against 2.507 ns
     - pass
     - pass
   * - routing, LVS
     - router 0 violations
     - pass
     - pass
   * - power
     - not run
     - 142.6 mW
     - 142.6 mW

ccp_top_trial4 ran on the old channel views in build/ccp_top/flow7 to try
the scripts; the split then skipped the clone, whose loads are not all
buffers, and the shift alignment read the core_clk tree 1.7 ns later than
sign-off, since the scan_clk trunk had no buffers yet. In ccp_top_route4a
the func scan outputs had a budget of 0.3 of the period outside, which
sign-off's sdc check refuses (at least 3.76 ns); the constraint is back at
half the period, and scan_out[0] misses by 0.44 ns: the channel's adc chain
ends at the south edge and its scan output is on the north edge.
ccp_top_route4 raised the flow's setup margin to 0.4 ns and the slew and
capacitance margins to 40%, after ccp_top_route4a had read +0.15 ns at
global route and -0.95 ns at sign-off on the weak cells of the spread control
group.

DRC of ccp_top_route4a, run apart and stopped after 50 minutes, had found
one Metal2 minimum-area shape near the north pins of u_ch2 and NWell spacing
(NW.b1) where row cells meet the west edge of u_rdo_fifo; the kit's decks
extra0 and extra4 had not finished. The top cuts no rows round its SRAMs.

Remaining misses of ccp_top_route4: the read-back path from the channels
through the register file (3.76 ns after the channel's pin by budget), shift
hold where the ctl_clk tree still lands 1.4 ns after the core_clk registers
in shift mode, and small func hold misses on port and register-file paths
into the channels.
