Channel trials after ccp_channel_route7 (route8 and route9, not kept)
====================================================================

Two trials on the flow of ccp_channel_route7 aimed at its two open items.
Neither is in the committed flow or RTL, since each opened a worse setup
miss on the reader; the records stay here because they decide what comes
next.

ccp_channel_route8 changed:

* ccp_smoother: the pedestal held in a copy beside the eight subtractors
  (the path u_settings.pedestal[1] to u_smoother.sample[86] missed by
  0.40 ns in ccp_channel_route7);
* post_cts.tcl: a clock net that reaches a register clock pin with more than
  0.2 ns of slew at the slow corner (placement estimates) gets a buf_8 beside
  its loads that lie more than 250 um from its driver. On the tree of
  ccp_channel_route7 this rule picked five nets, the adc_dclk net with the
  330 ps pin among them; in route8 it split one net.

ccp_channel_route9 added to route8:

* ccp_reader: the low six bits of the start time subtracted as the window is
  taken, from the queue's head, and the upper bits' decrement in the cycle
  after (bench, coverage and mutants passed: 15 of 15, 27 of 30 and 18 of 20).

Both were built from synthesis with the pinned thread counts and timed by
`signoff run signoff/ccp_channel.toml --only slack,clocks,electrical`:

.. list-table:: Sign-off figures, slow corner unless named
   :header-rows: 1

   * - Figure
     - ccp_channel_route7
     - ccp_channel_route8
     - ccp_channel_route9
   * - setup, func
     - -0.40 ns, 6 endpoints (pedestal into the smoother)
     - -1.37 ns, 25 endpoints, 11.4 ns in all (u_reader.current_q[0] to u_reader.current_time[14])
     - -3.09 ns, 45 endpoints, 26.2 ns in all (u_reader.current_time[8] to u_reader.current_time[27])
   * - clock-pin slew at typical
     - 330 ps on 8 pins
     - met
     - 325 ps on 8 pins (u_trigger.word_data[76])
   * - electrical
     - pass
     - pass
     - pass

What they show: the pedestal path left the list of misses in both trials,
but the reader's time arithmetic is not held by its RTL structure. Synthesis
maps with ABC_AREA = 1, which turned the 26-bit decrement of route9 into a
ripple of about 15 gates, and the reader's cells lie far
apart (51 to 90 fF on single-fanout nets), so the same arithmetic read
-0.60, met, -1.37 and -3.09 ns from run to run. The clock-slew rule fixed
the net it was written for and left another net of the same kind in route9.
The next step is a structure that survives the area mapping (the decrement
formed ahead of the cycle that needs it, or kept as its own hierarchy with
the delay script) and a rule on the tree builder's long level-4 nets rather
than on placement slews.
