Revision 2.0, channel placement and repair trials and second clean build
========================================================================

The build machine was replaced before this work, so every database was
rebuilt from committed files. The first clean build's channel
(runs/revision_2.0_build1.rst) had missed setup by 1.16 ns after the ECO
stage's second route, on a path of u_finder.u_marker in the densest part of
the east column. The trials below found two causes in the flow, and a second
``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
6d1ee1d, which carries the repairs of the reset assertions and of the
ctl_clk_out divider (the specification, section RTL freeze) and the first of
the flow fixes.

Channel trials
--------------

Each trial ran from the channel's floorplan of commit 15aa52e (RTL before
the reset repairs) through the tree and global route, on 4 threads.

The trial of 15aa52e as committed read -0.34 ns after the tree (the flow's
estimate) with 1,404 hold buffers and 196 more for shift, and -2.679 ns,
-36.02 ns in all, at global route, from u_finder.u_marker/s2_triple[0] to
s3_remainder[10]. Three nets of that path took 0.85 to 1.16 ns each between
y 404 and 578 um. Cell density by cell centre in 75 um bins read 113 to 129%
in x 825 to 1,050 um, y 525 to 600 um after global placement, and 99 to 100%
after legalization, against 40 to 60% in most of the channel.

Two faults of the flow stood behind it:

* After the smoother's members move into their box, the incremental global
  placement that was to make room round them did nothing:

  ::

     [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

  The members were laid over the cells already there, and legalization
  packed the box's north end, where the reader and the marker stand.

* repair_timing strung chains of rebuffer cells on side paths. After the
  tree, one path into u_finder.u_marker/s1_slope[0][37] passed about 30
  buf_1 cells within 20 um (-0.67 ns), and one into u_finder.u_workbuf about
  20 (2.5 ns of the path).

.. list-table::
   :header-rows: 1

   * - Trial
     - After the tree (flow's estimate)
     - Global route
   * - as committed
     - -0.34 ns
     - -2.679 ns, -36.02 ns; no overflow
   * - full placement round the held members
     - -0.08 ns
     - 96 overflows (GRT-0116): nets from the pin channel between u_wave1
       and u_wave2 to the north band across u_template
   * - same, pin channel blocked during the placement
     - -0.67 ns (a rebuffer chain)
     - 3,123 overflows: u_wave1's pin nets to buffers under u_wave0
   * - same, rebuffer chains removed after the tree's repair
     - 0.00 ns
     - 3,139 overflows
   * - incremental placement with the box's other cells unplaced, chains
       removed
     - -0.78 ns
     - 778 overflows
   * - same, the pin channel's west half blocked
     - -0.11 ns
     - 1,846 overflows
   * - incremental placement with the cells outside the box held
     - 
     - stopped in placement (GPL-0305, divergence), also at a density of
       0.75
   * - as committed, chains removed after the tree, members at a density of
       0.2
     - -0.28 ns
     - 37 overflows
   * - as committed, chains removed after the tree; at global route the
       chains removed by a hook
     - -0.31 ns
     - stopped: remove_buffers on the routed database ended with signal 11
       in GlobalRouter::removeNet, also outside incremental routing
   * - same, the repair at global route without new buffers
     - -0.31 ns
     - -1.344 ns, -21.48 ns; no overflow
   * - same, members placed by the room in each ten-row band
     - -0.31 ns
     - -0.649 ns, -14.87 ns; no overflow

Every placement that moved other cells than the box's members filled the
pin channels or the gaps between macros and overflowed over the macro stack.
The committed flow keeps the placement of the first trial, removes rebuffer
chains after the tree's repair and repairs again by sizing and swaps only
(flow/rebuffer_chains.tcl, commit 9a9cc93), and lets the repair at global
route size, swap and clone but not buffer (commit 6d1ee1d). The room profile
of the last trial is committed after the clean build began (193f44f), so the
build below does not have it. The band at the box's north end still reads 96
to 99% with it.

Second clean build (commit 6d1ee1d)
-----------------------------------

A clean clone of commit 6d1ee1d, with build/ a link to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record`` from 13:37 UTC on 2026-12-26, with no
hand step between stages. The clone lay outside the project's parent
folder, so the sign-off run's lock check had no lock to compare with
(N/A).

.. list-table::
   :header-rows: 1

   * - Stage (end, UTC)
     - This build
     - First clean build (399ef91)
   * - placement (13:42)
     - the box's north end at 99 to 100% as before
     - 
   * - tree (13:45): setup after the repair (flow's estimate), rebuffer
       chains removed, hold buffers with shift
     - -0.15 ns, -1.36 ns in all; 33; 1,769
     - -0.22 ns; none removed; 1,056 and shift
   * - global route (13:53)
     - -0.470 ns, -1.738 ns in all; no overflow
     - -0.347 ns
   * - detailed route and fill (14:21)
     - 0 violations, 28 min on 12 threads
     - 0 violations
   * - ECO stage (15:10): setup before, after sizing (the repair's own
       figure with its 0.2 ns margin), after routing again
     - -1.466 ns (u_reader.current_time[30]), -0.232 ns, -0.64 ns, -2.12 ns
       in all; hold +0.01 ns
     - -0.92 ns, +0.170 ns, -1.16 ns
   * - ECO stage's second route
     - 14 violations from its 6th iteration, 0 after about 40 minutes
     - 13 to 15 Metal2 shorts for about 50 minutes
   * - views (15:14)
     - written, one corner a session
     - written

Channel sign-off run
--------------------

The recorded run (``signoff run signoff/ccp_channel.toml --record``, -j 4,
15:14 to 15:35) ended SIGNOFF FAIL with 27 checks passing and one failing:

::

   FAIL  slack        38 of 39 items passed, 270 s
           fail setup/func/slow_1p08V_125C: -0.63548 ns (at least 0), u_reader.current_time[6]$_DFFE_PN0P_/Q to u_reader.current_time[30]$_DFFE_PN0P_/D; 5 of 7539 endpoints miss, by 2.124 ns in all
   PASS  clocks       16 of 16 items passed, 766 s
   SIGNOFF FAIL ccp_channel (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The five endpoints are bits 15, 24, 25, 30 and 31 of the reader's time
count. The path is the decrement of current_time's upper part, 19 gates
from current_time[6], whose cells go back and forth between y 290 and
520 um in the packed east column. Two of its nets take 0.64 and 0.65 ns. Clock-pin slew now passes (149.9 ps typical against
150 ps), with each spare group on a buffer of its own. Hold is met at every
corner (+0.042 ns fast).

.. list-table::
   :header-rows: 1

   * - Figure (this run)
     - Value
   * - setup, func, slow / typ / fast
     - -0.635 / +1.585 / +2.301 ns
   * - hold, func and shift, fast
     - +0.042 ns
   * - benches, gate-level simulation
     - 16 of 16 items, 24 of 24 items
   * - coverage: lines, branches; mutants
     - 99.74%, 99.37%; 90%
   * - cell area, utilization
     - 532,115 um2, 54.9%
   * - power (typical, workload)
     - 35.51 mW
   * - IR drop on VDD
     - 0.076% (0.91 mV)
   * - DRC with the kit's extra rules, LVS
     - 0 violations, pass
   * - clock-pin slew (typical)
     - 149.9 ps

Not written to the project: the run's figures in runs/signoff.csv, which
keeps release 1.1's record for the release runs.

Experiment: the ECO stage a second time
---------------------------------------

A copy of this build's ECO database went through the ECO stage again
(6d1ee1d's eco.tcl, 8 threads). Its sizing resized 3 cells and swapped 17
pins and brought the reader's path from -0.635 to -0.328 ns by the repair's
own figure (with its 0.2 ns margin), against 30 cells and -1.466 to -0.232
ns in the first round. Sizing has little left to take on that path; its
depth and the split placement are what remain.
After its second route (0 violations) the path read -0.76 ns, -2.21 ns in
all, against -0.64 and -2.12 ns after the first round: the route again, not
the sizing, set the figure. A second round is not part of the flow.

Experiment: the decrement's prefix as a tree
--------------------------------------------

The decrement's prefix nets were kept, so area mapping formed each prefix
from the one below it, a chain of 12 gates. With kept pair and quad nets the
prefix is a tree (commit 0e693eb, proven equal to the subtraction by
scripts/prove_reader_decrement.py, channel bench 16 of 16). Both variants
ran from synthesis to global route on commit ab80468's flow:

.. list-table::
   :header-rows: 1

   * - Path at global route (slow)
     - Prefix nets kept
     - Tree of kept nets
   * - current_time[6] to current_time[30]
     - +1.329 ns
     - +2.266 ns
   * - current_time[6] to current_time[24]
     - +0.915 ns
     - +2.442 ns
   * - worst setup of the channel
     - -0.391 ns, -3.14 ns in all (u_finder.u_marker/s1_edge[1])
     - -0.399 ns, -4.96 ns in all (u_finder.u_pass/scaled_q[46])

No full build has run with the tree.

Top
---

The top's flow started on this build's channel views at 15:14, beside the
channel's sign-off run. The first measurement lifted no leaf group, delayed
19 data pins and 13 output ports for shift hold and buffered three
register-file gates for setup. The skew gate read 0.767 ns after the third
route, over its 0.75 ns gate, so the top was routed a fourth time (0.787 ns
slow, within 0.8 ns). Its recorded sign-off run ended at about 16:50:

::

   PASS  slack        39 of 39 items passed, 148 s
   FAIL  gatesim      0 of 22 items passed, 249 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 4.7 ns: ctl_clk_out high for 4.660 ns, shorter than a core_clk period
   PASS  lvs          12 of 12 items passed, 1122 s
   PASS  drc          3 of 3 items passed, 1732 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail ccp_channel: .../signoff/ccp_channel/report.json says FAIL
   SIGNOFF FAIL ccp_top (not signed off): 27 passed; failed: gatesim, levels; not applicable: lock, frozen, rebuilt, faults, record

The gate-level failure is the top bench's own: its check that every phase
of ctl_clk_out lasts a core_clk period timed the first phase from time zero,
where a gate-level run starts from random register values. The bench now
judges phases from the third core_clk edge with core_rst_n asserted and
checks the divider low there (commit 6dd775c). With that bench the top's
gatesim check passed 22 of 22 on this build's netlists
(``signoff run signoff/ccp_top.toml --only gatesim``); the RTL bench passes
17 of 17. levels fails because the channel's run failed.

The project's checks on this build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-clocks
     - FAIL: the channel's core_clk skew 0.677 ns at the slow corner over
       3,137 registers, against the specification's 0.6 ns (typical 0.390,
       fast 0.263 ns); core_clk skew across levels 0.787 ns slow, within
       0.8 ns
   * - check-flat-timing
     - FAIL: flat func setup -0.635 ns at the slow corner, the channel's
       reader path; hold met
   * - check-antenna-margin-top
     - FAIL: one net inside the 10% margin, net3621 at 0.978 of its limit on
       Metal2 into shift_hold_413778, none over the limit
   * - check-antenna-top, check-antenna-channel, check-antenna-margin-channel
     - PASS, 0 markers; channel 0 nets inside the margin
   * - check-hold-area
     - PASS: hold cells 5.92% of the channel's standard-cell area, 3.23% of
       the top's
   * - hold-report
     - PASS: worst hold +0.042 ns (channel, fast), +0.072 ns (top, fast)
   * - check-scan, check-xprop, check-constraints, check-utilization
     - PASS (utilization 54.9% with spare cells, target 52 +/- 5%)
   * - compare-views
     - 12 rows written; fast hold 0.072 ns on the views against 0.043 ns
       flat

make views then wrote the hand-off set in build/handoff. make signoff ended
at 16:53, 3 h 16 min after it began, with the marks check-antenna-margin-top,
check-clocks, check-flat-timing, signoff-channel and signoff-top.

Not settled
-----------

* The reader's decrement with the prefix tree (commit 0e693eb) has been
  judged at global route only.
* The box's north end stays at 96 to 99% after legalization in every
  placement that keeps the pin channels clear.
* The room profile (commit 193f44f) was judged at global route on 15aa52e's
  RTL only; no full build has run with it.
