ccp_channel with slew, capacitance and hold margins
===================================================

ccp_channel_route5 left 43 pins over the slew limit and 10 over capacitance
at the slow corner (worst 3.81 ns at u_trigger.level[10], 388 fF on
u_settings.pedestal[4]) and hold misses of up to 0.136 ns at the template
SRAM's data pins from cfg_wdata, at every corner. The flow repaired slew and
capacitance against Liberty's own limits on estimated wires, and hold with
a margin of 0.05 ns.

This run takes the floorplan of ccp_channel_route5 and the same scripts,
with SLEW_MARGIN 40, CAP_MARGIN 40 and HOLD_SLACK_MARGIN 0.15 (placement,
tree and global route on 4 threads, detailed route and the final step on 6):

::

   make channel-place channel-cts channel-grt channel-route channel-final CHANNEL_WORK=.../exp6 \
     SLEW_MARGIN=40 CAP_MARGIN=40 HOLD_SLACK_MARGIN=0.15
   signoff run signoff/ccp_channel.toml --record --out build/signoff/ccp_channel

Global route ended at +0.022 ns against the setup margin of 0.15 ns with no
overflow; the cell area at global route grew from 879,776 to 897,660 um2.

.. list-table:: Sign-off figures, slow corner unless named
   :header-rows: 1

   * - Figure
     - ccp_channel_route5
     - ccp_channel_route6
   * - setup, func
     - -0.55 ns, 22 endpoints, 4.65 ns in all
     - -0.60 ns, 23 endpoints, 5.73 ns in all (u_reader.current_q[1] to u_reader.current_time[27])
   * - recovery
     - -0.19 ns, 14 endpoints
     - -0.056 ns, 13 endpoints (u_smoother.read_word2 from the core reset synchronizer)
   * - idle output
     - -0.33 ns
     - -0.066 ns
   * - hold, all corners and modes
     - -0.136 ns (template DIN from cfg_wdata)
     - met
   * - pins over the slew limit, slow
     - 43 (worst 3.81 ns)
     - 4 (worst 2.95 ns at u_trigger.level[9])
   * - pins over capacitance, slow
     - 10 (worst 388 fF)
     - 1 (328 fF at u_trigger.word_data[79])
   * - SRAM DIN slew at typical and fast
     - 11 and 1 pins over
     - met
   * - clock-pin slew at typical
     - met
     - 212 ps on 1 pin (u_ring_writer.write_data[76]) against 150 ps
   * - cell area, utilization, power, IR drop
     - 497,953 um2, 52.9%, 34.1 mW, 0.096%
     - 515,794 um2, 53.9%, 34.5 mW, 0.123%
   * - DRC, LVS, antenna, IR, power, gatesim, equiv, rtl, crossings, mutants
     - pass
     - pass (gatesim 22 of 22, mutants 27 of 30 and 18 of 20)

Verdict: SIGNOFF OPEN, 26 checks pass; slack, clocks and electrical stay
open, each under its pending row.

The margins fixed hold and nearly all of the slew and capacitance misses and
took recovery and the idle output to within 0.07 ns. Setup stays at the
same size, now on the reader's time counter again. Recovery is read through
the core reset's distribution, which the placement repair built as a chain
of buffers (place14257 to place14190 and on, each driving five to eight
loads and the next), 6 ns from the synchronizer to the smoother's read
registers; a tree for the reset is the next step there. One clock pin of the ring writer's
data registers crosses the typical-corner slew limit. The run replaces
ccp_channel_route5 as the channel that make signoff builds.
