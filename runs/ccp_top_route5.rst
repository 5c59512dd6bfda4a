ccp_top on the rerun channel, rows cut round the macros
=======================================================

The top flow of ccp_top_route4 was run again on a new machine, on the views
of the rerun of ccp_channel_route4, with one change: rows stop 2.5 um short
of every macro and channel (tapcell.tcl), against the NWell spacing faults
(NW.b1, 1.76 um where 1.8 um is the rule) that the DRC of ccp_top_route4a
had found where row cells met the west edge of u_rdo_fifo. The flow ran on 4
threads from synthesis to fill in 27 minutes.

Its routed database was timed with the flow's extraction, one corner and one
mode a session (make top-timing, flow/ccp_top/timing_report.tcl).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - -0.63 ns, u_ch2/cfg_rdata[12] to u_bridge/core_response_held[12];
       scan_out[0] -0.50 ns, scan_out[12] -0.38 ns
     - +0.15 ns
   * - func, fast
     - met
     - +0.01 ns
   * - shift, slow
     - met
     - -0.41 ns, u_bridge/core_response_held[10] to ctl_response_data[10],
       TNS -8.21 ns
   * - shift, fast
     - met
     - -0.13 ns

Read-back path into the bridge
------------------------------

The channel's view gives 4.62 ns from its clock pin to cfg_rdata[12]. In the
top, the register file's read multiplexer drives long wires with cells of
size 1 and 2: an o21ai_1 into 103 fF (1.03 ns of slew, 1.23 ns of delay) and
a nor3_2 into 119 fF (1.17 ns, 1.04 ns). At the flow's slew margin of 40
the limit they were repaired against was 1.5 ns, so they stood. The next
run takes a slew margin of 60.

Shift-mode alignment
--------------------

shift_align.tcl, after the tree, read with placement estimates the ctl_clk
registers at 4.82 ns and the core_clk registers at 4.87 ns in shift. On the
routed wires they came at 5.26 ns and 4.06 ns: the estimates read the long
core_clk tree 0.8 ns late and the ctl_clk delay chain 0.4 ns early. With the
global route's estimates (a trial session on this database) the
ctl_clk registers read 5.30 ns and the core_clk registers 4.72 ns, still
0.66 ns off.

Routed-database ECO trials
--------------------------

A stage that swaps the delay cells on the scan input of the ctl_clk mux on
the routed database (measured on extracted parasitics, each sg13g2_dlygate4sd3_1
that left its tree late swapped for a shorter cell of no greater width) took
the ctl_clk registers from 1.2 ns late to 0.08 ns and shift hold at the slow
corner from -0.41 ns to +0.09 ns before routing. Routing it again failed
three ways:

- only the nets on swapped cells: the detailed router stopped on reading the
  routed jogs onto block, SRAM and port pins as non-orthogonal wires
  (DRT-1010, 23 nets);
- those nets and every net on a block or port pin (1,675 nets): 112,389
  violations after the first pass; stopped;
- every signal net along its guide: 1 violation left after 64 passes, 2 after
  the antenna repair; stopped.

A repair_timing -setup on the routed database, in the same trial, made six
resizes and left the read-back path at -0.63 ns (RSZ-0075: no buffered net
for the channels' output pins).

The stage kept in the flow (top-shift-measure) measures the swaps on the
first route and applies them to the tree's database, and global and
detailed route then run again from there (ccp_top_route6).
