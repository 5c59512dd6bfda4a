core_clk skew inside the channel (ccp_channel_route13, eco4 to eco6)
=====================================================================

check-clocks read 0.656 ns of core_clk skew at the slow corner inside the
signed-off channel (ccp_channel_eco3) against 0.6 ns, and 0.391 ns at
typical. check_clocks.tcl now lists the five earliest and five latest
registers of each set with the buffers, delay cells and clock gates on their
clock paths, and the registers of the rebuilt channel were grouped by the
clock gate above them (scratch script on the extraction at each corner).

Cause
-----

Every group below one clock gate lands within about 0.04 ns, and the skew is
the spread between the groups. The tree builder balances the net above each
gate and each gate's subtree apart, and its estimate of a subtree's delay is
off by up to 0.35 ns. On ccp_channel_eco4 at the slow corner (extraction,
func, 3,129 registers in 52 groups):

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Mean arrival (ns)
     - Cells from the gate
   * - u_finder.u_workbuf g_slot[5] gate (earliest)
     - 96
     - 1.772
     - 5
   * - u_finder.u_workbuf g_slot[2] gate
     - 96
     - 1.792
     - 4
   * - ungated registers
     - 187
     - 2.010 (1.908 to 2.268)
     - 15 to 16 from the port
   * - u_reader g_entry[0] gate
     - 47
     - 2.257
     - 2
   * - u_release u_hold_gate (latest)
     - 9
     - 2.379
     - 2

The slow corner spreads 2.8 times as far as the fast one (0.628 against
0.223 ns), as expected of groups that differ in the number and kind of cells
on their paths (a clock gate and two to five buffer levels below it) rather
than in wire. After the tree, with placement estimates, the same channel read
0.434 ns, with other groups at the ends (u_finder.u_marker s1 earliest,
u_finder.u_pass held_word latest), so a balance made on the estimates does
not hold after routing.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Skew slow / typical / fast (ns)
     - Outcome
   * - ccp_channel_route13 trial, tree stage only
     - every core_clk leaf net more than 0.1 ns before the latest takes a
       buf_4 (and a delay cell above 0.35 ns), on placement estimates
     - leaf means 2.44 to 2.63 after two passes
     - 520 of 606 leaf nets buffered; the tree step then inserted 1,154
       hold buffers (681 without) and ended at -0.31 ns setup. Not kept.
   * - ccp_channel_route13 trial, tree stage only
     - clock_tree_synthesis -balance_levels
     - 
     - the option is obsolete in this OpenROAD (CTS-0132) and does nothing
   * - ccp_channel_eco4
     - the ECO stage as in eco3, on route13 (the shift pin window in the
       shift constraints)
     - 0.628 slow (leaf groups as above)
     - kept: setup +0.067 ns, hold +0.047 ns (signoff --only
       slack,clocks,electrical)
   * - ccp_channel_eco5
     - ECO: delay cells ahead of early gates, and late gates moved to an
       earlier net of the ungated tree near the gate
     - 0.600 / 0.411 / 0.304
     - each moved gate loaded its new net and delayed the groups below it
       (u_finder.u_pass request gate from 2.174 to 2.313 ns), and the move
       was timed without the new wire, so that two delay cells were added
       behind u_release's hold gate (2.553 ns); the ECO ended at -0.03 ns
       setup and -0.08 ns hold in its own report. Not kept.
   * - ccp_channel_eco6
     - ECO: delay cells ahead of early gates only (flow/ccp_channel/gate_balance.tcl,
       make channel-eco CHANNEL_ECO_GATE_BALANCE=1)
     - 0.474 / 0.276 / 0.183
     - 16 delay cells on 15 gates; the earliest registers are now ungated
       (u_finder.u_marker flag_word, 1.904 ns) and the latest u_release's
       hold gate (2.378 ns), as planned. The ECO's own report: setup met
       against its 0.2 ns margin, hold +0.10 ns. signoff --only
       slack,clocks,electrical,sdc passed: setup +0.032 ns, hold
       +0.004 ns (eco4: +0.067 and +0.025). In the build since the
       next commit (see below).

A dry run of the eco5 balance on the eco4 database, without rerouting, read
1.908 to 2.268 ns at the slow corner and shift hold -0.01 ns at the fast
corner, which the ECO stage does not repair (it holds the func constraints
only).

ccp_channel_eco6 meets the 0.6 ns target at every corner with 0.13 ns to
spare at the slow one. It was built after the top of that session had been
started on the views of ccp_channel_eco4, so the skew first stayed in
signoff/pending with eco4's figure. make channel-eco now balances the gates
by default (CHANNEL_ECO_GATE_BALANCE=1, 0 leaves it out). eco6's whole
sign-off run (signoff run --record, -j 4) ended SIGNOFF PASS with 29
checks: setup +0.032 ns, hold +0.004 ns at the fast corner in shift, power
35.0 mW. The thin shift hold is listed as a weakness: the ECO stage repairs
func hold only. The top on eco6's views and the skew across levels are in
runs/ccp_top_route12.rst.
