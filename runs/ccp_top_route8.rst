ccp_top with the clock tree aligned on the channel's registers
=============================================================

In ccp_top_route7 the channels' registers clocked about 1 ns after the top's,
and the read-back path from the channels' cfg_rdata into the bridge missed
setup by 0.61 ns. Two figures of the flow caused it:

* the channel insertion that the top's tree allows for was taken as the
  midpoint of the view's min and max clock-tree paths, 1.64 ns, while the
  channel's core_clk registers arrive from 1.71 to 2.27 ns after the pin
  (slow corner, sign-off's capacitance), so the channels came 0.35 to 0.55 ns
  late;
* placement estimates with the platform's clock wire read the top's core_clk
  registers 0.45 ns later, against the channel pins, than the extracted routed
  tree did. Timing the routed ccp_top_route7 with its extraction and with
  estimates from four clock wires gave the gap between the top's registers
  and the channel pins as 1.31 ns extracted, 1.62 ns with the platform's nominal clock wire
  and 1.32 ns with the mean of Metal4 and Metal5 at the slow corner's
  capacitance.

Changes in this run, on the views of ccp_channel_route7:

* flow/rc.tcl for every stage's estimates (sign-off's capacitance at each
  corner, 20 ohm a via cut), with clock wires at the mean of Metal4 and
  Metal5 (CCP_CLOCK_WIRE = upper); shift_measure.tcl reads its extraction
  with the slow corner's capacitance.
* clock_align.tcl takes the channel insertion as the midpoint of the
  registers' range in ccp_channel_clock_slow.txt (2.05 ns), and each delay
  step at the top's roots is a delay cell followed by a buf_16: a delay cell
  alone drove the root buffers with a slow edge and moved the tree 1.15 ns
  for a gap of 0.33 ns in a trial on the ccp_channel_route6 views. A step
  that overshoots takes the next shorter delay cell.
* hold margin 0.1 ns on the whole top and 0.2 ns at the channels' input pins
  alone, in passes of their own (hold.tcl). At the tree stage of the trial,
  1,094 endpoints lay under 0.2 ns, most between 0.08 and 0.15 ns inside the
  top; the hold cells fell from 10.85% to 4.10% of the cell area there.

Built with the pinned thread counts:

::

   make top-synth top-floorplan top-place top-cts top-grt top-route top-fill
   make top-shift-measure top-grt top-route top-fill top-final
   signoff run signoff/ccp_top.toml --record -j 8 --out build/signoff/ccp_top

After the tree the top's registers stood at 3.70 ns and the channel pins at
1.59 to 1.78 ns (estimates, slow). Seven delay cells were swapped after the
first route (top-shift-measure).

.. list-table:: Sign-off figures, slow corner unless named
   :header-rows: 1

   * - Figure
     - ccp_top_route7
     - ccp_top_route8
   * - core_clk setup, func
     - -0.61 ns, 8 endpoints (cfg_rdata into u_bridge/core_response_held)
     - +0.077 ns (the same path)
   * - scan_out[0] output setup, func
     - -0.13 ns
     - -0.072 ns (2 of 76 output endpoints)
   * - hold, fast
     - -0.004 ns func, -0.033 ns shift
     - met in func (+0.15 ns), -0.017 ns shift (scan_in[9] into u_ch2/scan_in[1], 1 endpoint)
   * - hold cells (check-hold-area)
     - 11.04%
     - 3.65%
   * - core_clk skew across levels (check-clocks)
     - 1.37 ns slow, 0.87 ns typical
     - 1.27 ns slow, 0.69 ns typical, 0.38 ns fast
   * - clocks, electrical, routing, LVS, IR, power, gatesim, equiv, coverage, mutants
     - pass
     - pass (gatesim 18 of 18, mutants 28 of 30 and 18 of 20)

The skew across levels is measured by check-clocks as the channel pin's
arrival plus the channel's own register arrival in its standalone
constraints, which drive the clock port through the constraints' driving
cell; those arrivals run from 1.98 to 2.64 ns, 0.26 ns later than the
channel's view gives at a pin driven without one. The earliest register is
the top's (2.98 ns) and the latest a register of u_ch1 or u_ch2 (4.25 ns),
whose pins land 0.24 ns after those of u_ch0 and u_ch3. The new surviving
mutant (u_ch2.u_reader.head_binary[2] inverted) has no better test yet.
