Revision 2.0, first clean build (commit 399ef91)
================================================

A clean clone of commit 399ef91, with build/ a link to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record`` once, from 19:14 UTC on 2026-12-25,
with no hand step between stages. Commit 399ef91 carries two fixes found in
the trial build (runs/revision_2.0_trial.rst):

* ccp_reader forms the decrement of current_time's upper 26 bits from kept
  group and prefix zero nets (the specification, section RTL freeze;
  scripts/prove_reader_decrement.py proves it equal to the subtraction, and
  its probe, a wrong variant, fails);
* the spare registers' clock pins leave core_clk before the tree is built
  and join the tree net whose nearest pin lies closest after it, at both
  levels (flow/spare_cells.tcl, spare::clocks_off and spare::clocks_on).

The channel's detailed route ran on 12 threads (6 before) and the top's flow
on 8 (4 before).

Channel
-------

.. list-table::
   :header-rows: 1

   * - Stage (end, UTC)
     - This build
     - Revision 2.0 trial
     - Release 1.1 build
   * - synthesis to placement (19:21)
     - the decrement's 6 group and 6 prefix nets kept in the netlist
     - 
     - 
   * - tree (19:25): core_clk_regs sinks, leaf buffers, depth
     - 193, 0, 8 to 8
     - 272 (40 spare registers among them), 59, 8 to 9
     - 192, 0, 9 to 9
   * - tree: hold buffers of the tree step
     - 1,056
     - 1,187
     - 681
   * - tree: setup after setup and hold repair (flow's estimate)
     - -0.22 ns
     - -1.14 ns
     - 0.00 ns
   * - tree: reader's time count (u_reader.current_time[31], slow)
     - not among the 40 worst endpoints
     - -2.22 ns, the worst
     - +0.22 ns
   * - global route (19:40), setup after repair
     - -0.347 ns
     - -0.410 ns
     - -0.279 ns
   * - detailed route and fill (20:29)
     - 0 violations after one antenna round
     - 0
     - 0
   * - ECO stage (22:14): setup before, after sizing, after routing again
     - -0.92 ns, +0.170 ns, -1.16 ns
     - -4.13 ns, -1.85 ns (the sizing's last iteration in the log), -2.20 ns
     - -0.05 ns, not read, 0.00 ns
   * - ECO stage: antenna diodes before routing again, after it
     - 15 on 13 nets; 9 and 1 by repair_antennas, then 5 in the margin round
     - 18; 4
     - none (no margin then)

The spare registers' clock pins joined tree nets 10 to 285 um from the
nearest pin of the net (4_1_cts.log); in the trial's tree, which had built
them in, the same rule read 40 um at most.

The ECO stage took 1 h 44 min (28 min in release 1.1's build). Its second
detailed route, which routes every signal net again along the guides, held
13 to 15 Metal2 shorts from its 9th to its 21st iteration (about 50
minutes) before it reached 0. Setup after that route read -1.16 ns, -12.46
ns in all, from u_finder.u_marker/s2_remainder[0] to s3_remainder[2] at the
slow corner. The sizing before the route had brought the same endpoint from
-0.92 to +0.170 ns. The path's gates lie over 170 by 185 um (x 938 to 1104
um, y 412 to 597 um) in the densest part of the channel, the east column
below the macro stack, where four spare groups stand
(runs/ccp_channel_spares.png). The spare anchors follow release 1.0's module
centroids (flow/ccp_channel/spares.tcl), and in this placement the marker's
logic moved into the place where the reader had been.

The channel's views were written at 22:18, and the top's flow and the
channel's sign-off run started on them.

Channel sign-off run
--------------------

The recorded run (``signoff run signoff/ccp_channel.toml --record``, -j 4)
ended SIGNOFF FAIL with 26 checks passing and two failing:

* slack: func setup at the slow corner -1.1625 ns, from
  u_finder.u_marker/s2_remainder[0] to s3_remainder[2], 16 of 7,523
  endpoints, -12.46 ns in all. Hold is met at every corner and mode (worst
  +0.039 ns, fast, func at u_finder.u_template's A_DIN[5] and shift at
  u_run_sync).
* clocks: clock-pin slew 207.99 ps at typical at spare_2_sdfrbp_1_0/CLK,
  against 150 ps, 2 of 3,636 pins, in func and shift. The pin had joined an
  upper net of the tree (clknet_1_0_1_core_clk) 124 um from its nearest pin.

Among the passing checks: the benches (15 of 15 items), coverage (lines
99.741%, branches 99.361%), mutants (27 of 30), gate-level simulation,
equivalence to the RTL, DRC with the kit's extra rules (862 rules), LVS,
IR drop (0.1035% on VDD), power 35.44 mW at typical on the workload, die
area 1,687,800 um2, and the bench goals (loop 8 cycles, window 192 cycles).

Top
---

The top's flow started at 22:18 on the channel's views and stopped at
23:20 in its first measurement (shift_swaps.tcl, FLW-0075: "clock lift:
clkbuf_4_15__f_core_clock drives 8 pins in 4_cts.odb, 4 measured"), which
ended make signoff with an error; the top's sign-off run, the project's
checks and the hand-off views did not run. Two faults lay behind it:

* The top's leaf net clknet_4_15__leaf_core_clock carried the four spare
  registers of groups 1 and 2 beside a delay cell, a dummy load and two
  clock gates. The measurement counted the spare registers as a leaf group
  of four to lift, and the lift found eight pins on the net. The alignment
  and measurement now leave spare registers out (flow/ccp_top/shift_procs.tcl,
  commit 7c81c0e).
* The channel's timing view gave the core_clk register window as 0.144 to
  2.423 ns, its start set by spare registers on upper tree nets (release
  1.1: 1.906 to 2.366 ns), so the measurement put 219 leaf groups to lift.
  The window now leaves spare registers out (flow/ccp_channel/timing_view.tcl,
  commit 4178bb6); on this build's channel it reads 1.606 to 2.423 ns, mean
  1.915 ns, over 3,129 registers. That is 0.817 ns wide, against 0.460 ns
  within the channel in release 1.1 and the specification's 0.6 ns, and its
  cause is not analysed.

The first measurement also found two arbiter gates to buffer (u_arbiter
_970_ at 0.400 ns of slew on a -0.215 ns path, _968_ at 0.479 ns on
-0.003 ns) and eight clock nets over 0.16 ns.

Experiment: the ECO stage's route without the margin diodes
-----------------------------------------------------------

To see whether the 15 antenna-margin diodes that the ECO stage places
before its second route caused the Metal2 shorts, the stage ran again on a
copy of this build's 5_3_fillcell.odb with those diodes left out (a scratch
edit of flow/ccp_channel/eco.tcl, not committed, 6 threads). The route read
18,311, 9,173, 693, 217, 146, 115, 108 and 95 violations after its first
eight iterations, against 18,039, 9,389, 8,453, 755, 199, 163, 74 and 31 with
the diodes, and was stopped there. The diodes are not what holds that route
back; the channel's congestion in the east column is the next suspect.

Channel clock arrivals
----------------------

On this build's final channel with its slow extraction, the core_clk
registers, spare registers left out, arrive from 1.855 ns
(u_finder.u_marker's s1_height registers) to 2.672 ns (u_settings.pedestal,
behind its clock gate), 0.817 ns apart; 3,129 registers: 653 before 2.0 ns,
1,978 from 2.0 to 2.3 ns, 466 from 2.3 to 2.5 ns and 32 after. Release 1.1's
channel read 0.460 ns within the channel after the ECO stage's gate balance.
The project's clock check (check-clocks) did not run on this build.

Fixes after the build, not yet in a clean build
-----------------------------------------------

* Channel spare clocks (commits bb2fa8a and 3dce8f4): each group's
  registers hang on a buf_2 of the group's own, fed from the nearest tree
  net with fewer than eight loads and at most 0.12 ns of load slew, with a
  repeater every 300 um beyond that. On this build's tree database
  (4_1_cts.odb, clock pins taken off and joined again, placement estimates,
  slow corner) the worst spare clock pin reads 0.051 ns, against 0.335 ns
  with the rule that the build used, and no group needs a repeater.
* Top spare clocks (commit 3dce8f4): the same rule on the top's tree of this
  build hung the north strip's groups on nets up to 4.8 mm away, through
  117 buffers and repeaters, since the top's tree nets near them are full.
  At the top the spare registers therefore stay sinks of the tree builder,
  as in the trial top.
* Top clock alignment and measurement (commit 7c81c0e) and the channel's
  timing view (commit 4178bb6) leave spare registers out.

With commits bb2fa8a, 7c81c0e and 4178bb6 (the top's spare registers then
behind group buffers without repeaters), the top's flow ran again in this build folder from the tree
through its first measurement on the channel's views, written again with
the fixed timing view: the measurement lifted 16 leaf groups (channel
registers 3.382 to 4.307 ns from the top's root, top groups 3.614 to 4.204
ns), found no gate to buffer for setup, two clock nets over 0.16 ns and no
output port within 0.1 ns of a shift hold miss, and shift_swaps.tcl ended
without error.

At the head (commit 3dce8f4, the top's spare registers sinks of its tree
again), the top's flow ran once more in the same build folder from the
tree through its first measurement, 23:54 to 00:16: the measurement found
the channel registers at 3.268 to 4.210 ns and the top's 214 leaf groups at
3.771 to 4.012 ns from the top's root, lifted no group, put a buffer on 3
gates for setup and on 8 clusters of 3 slow clock nets, and delayed 95
register data pins and 12 output ports for fast-corner shift hold;
shift_swaps.tcl ended without error. The top's later routes, its sign-off
run and the project's checks have not run on it.

Top DRC with the extra rules
----------------------------

``signoff run signoff/ccp_top_drc_extra.toml --only drc -j 3`` ran from
19:18 on the trial top's GDS (revision 2.0's top built on release 1.1's
channel views, runs/revision_2.0_trial.rst; its GDS streamed for this run
from the trial's 6_1_fill.odb), not on a top of this build, which has none.
extra1 (LU.a) ended at 21:56 with 0 markers after 2 h 25 min, and extra2
(LU.d) at 23:58 with 0 markers after 2 h 2 min. extra0 ended at 22:33, 3 h 3
min after its start, with no report. extra3, extra4 and extra5 were still
running when the run was stopped at 00:30 (extra4 since 19:30), so the top's
DRC with the extra rules stays a listed miss.
