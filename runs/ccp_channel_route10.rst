Channel trials ccp_channel_route10 to route12 (not kept)
========================================================

ccp_channel_route10 was built from synthesis with the pinned thread counts on the flow of
ccp_channel_route7 with three changes, and timed by
``signoff run signoff/ccp_channel.toml --only slack,clocks,electrical``:

* ccp_reader: the start time (trigger time less Q) formed in two cycles after
  the take, the low six bits subtracted first, with the borrow and the zero
  flags of three groups of the upper bits registered, then each of four
  groups of the upper 26 bits decremented where the borrow reaches it; no
  cycle holds more than a six-bit subtraction or a seven-bit decrement. The
  channel bench failed with each of three planted faults in the new logic (a
  group that never takes its decrement, group 1 and group 3, and the second
  cycle never entered).
* ccp_smoother: the pedestal copy of ccp_channel_route8.
* post_cts.tcl: clock_slew.tcl now splits by distance alone: each clock load
  more than 250 um from its net's driver is grouped with the far loads within
  150 um of it, and each group gets a buf_8 at its centre (30 buffers on this
  tree). The rule of route8 read placement slews, which missed the net that
  failed in route9.

.. list-table:: Sign-off figures, slow corner unless named
   :header-rows: 1

   * - Figure
     - ccp_channel_route7
     - ccp_channel_route10
   * - setup, func
     - -0.40 ns, 6 endpoints (pedestal into the smoother)
     - -0.33 ns, 16 endpoints, 2.0 ns in all (u_finder.u_marker test_pointer[2]
       through u_workbuf's read multiplexer to s1_slope[0][32])
   * - hold
     - +0.105 ns
     - +0.026 ns
   * - clock-pin slew at typical
     - 330 ps on 8 pins
     - met (clocks pass)
   * - electrical
     - pass
     - slew 2.586 ns against 2.507 on u_trigger.level[1]/D, driven by one
       xnor2_1 450 um away across the wave SRAMs

The reader and the pedestal left the list of misses, and so did the clock
slew. The marker's path was already the worst one at global route (-0.33
ns against the flow's 0.15 ns margin, unrepaired): its 33-bit slope
subtraction is a chain of 25 nand2/inv stages. ABC maps each kept module
alone, with its inputs at time zero and no wires, at the clock period of
7,519 ps, so it keeps the ripple that the area script prefers; the marker's
operand comes from u_workbuf's multiplexer in another module. The slew miss
is a net that the placement and global-route estimates read under the
repaired limit.

Two more trials followed on the same flow; neither reached sign-off.

ccp_channel_route11 added to route10 a synthesis period for ABC of half the
clock (ABC_CLOCK_PERIOD_IN_PS 3760, which raised the synthesized area by
0.3% only) and repeaters on every net over 300 um after placement
(repair_design -max_wire_length 300: 1,767 buffers on 1,162 nets). The tree
stage read -1.03 ns and global route -0.73 ns (flow estimates, slow corner),
worse than route10 at both, and the run was stopped there.

ccp_channel_route12 took route11's two changes out again and added to
route10:

* ccp_marker: the slot under test held as a registered one-hot vector beside
  its binary pointer, so that the work buffer's read multiplexer selects
  from a flop and not from a decoder (channel bench passes; a planted
  rotation fault in the one-hot vector failed it, 0 of 11 runs passing);
* clock_slew.tcl: a buf_* driver whose loads all lie far from it is moved to
  their centre, in place of a new buffer beside them.

Its tree stage read -1.02 ns and its global route -0.38 ns after repair
(flow estimates with the 0.15 ns margin, slow corner) on
u_finder.u_pass/scaled_q[17]; the marker's path was no longer the worst.
Detailed routing was under way when the machine stopped; the trial was
built again from synthesis on the replaced machine (same pinned thread
counts) and timed by ``signoff run signoff/ccp_channel.toml --only
slack,clocks,electrical``: setup -1.50 ns slow func, 33 endpoints, 21.67 ns
in all (u_finder.u_marker s2_triple[0] to s3_remainder[11]), hold met
(+0.098 ns), the clock-pin slew met, and two electrical misses (slew
0.603 ns against 0.595 at u_wave0's A_ADDR[0], 315.5 fF against 300 on
u_smoother.word_pre[22]). Setup came out 1.1 ns worse than its global route
had read.

Across route8 to route12 the channel's worst setup path moved each time (the
reader, the pedestal setting, the marker's slope, the pass's scaling) and
stayed between -0.33 and -1.50 ns at sign-off. None of these
changes is in the committed RTL or flow; ccp_channel_route7 stays the
channel that the top is built on.
