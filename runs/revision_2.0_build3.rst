Revision 2.0, third clean build and ECO-stage trials
====================================================

A clean clone of commit 17937b6 (the reader's decrement as a tree, the
smoother's room profile and the corrected top bench), inside the project's
parent folder and with build/ a link to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record`` from 17:17 to 20:23 UTC on
2026-12-26, with no hand step between stages. The trials after it ran on
copies of its databases, each in a folder of its own.

Third clean build (commit 17937b6)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Stage (end, UTC)
     - This build
     - Second clean build (6d1ee1d)
   * - tree (17:25): flow's estimate after the repair, rebuffer chains
       removed, hold buffers (func, shift)
     - -0.28 ns, -2.33 ns in all; 27; 1,282 and 237
     - -0.15 ns; 33; 1,769 in all
   * - global route (17:40)
     - -0.40 ns (u_finder.u_pass/scaled_q[46]); no overflow
     - -0.470 ns
   * - detailed route and fill (18:07)
     - 0 violations
     - 0 violations
   * - ECO stage (18:45): setup before, after sizing (the repair's own
       figure with its 0.2 ns margin), after routing again
     - -0.121 ns, +0.212 ns, -0.11 ns (u_finder.u_marker/s3_remainder[4])
     - -1.466 ns, -0.232 ns, -0.64 ns
   * - top, three routes (19:37); skew across levels at the gate
     - 0.653 ns slow, no fourth route
     - 0.787 ns after a fourth route

Sign-off runs:

::

   ccp_channel:
   FAIL  slack        38 of 39 items passed, 458 s
           fail setup/func/slow_1p08V_125C: -0.10891 ns (at least 0), u_finder.u_marker/s2_triple[0]$_DFF_P_/Q to u_finder.u_marker/s3_remainder[4]$_DFF_P_/D; 2 of 7539 endpoints miss, by 0.1709 ns in all
   SIGNOFF FAIL ccp_channel (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

   ccp_top:
   PASS  slack        39 of 39 items passed, 185 s
   PASS  gatesim      22 of 22 items passed, 265 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL ccp_top (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record

The channel missed on two endpoints of the marker's remainder stage. The
repair had brought the path to +0.212 ns on the routed wires; routing every
signal wire again, as the ECO stage does, cost it 0.32 ns. The top passed
every check but levels, which fails with the channel; the corrected bench
passed gate-level simulation (22 of 22). lock passed at both levels.

.. list-table::
   :header-rows: 1

   * - Figure (this build)
     - Channel
     - Top
   * - setup, func, slow / typ / fast
     - -0.109 / +1.657 / +2.322 ns
     - +0.142 / +2.223 / +2.937 ns
   * - hold, worst of modes, fast
     - +0.066 ns (shift)
     - +0.081 ns
   * - benches, gate-level simulation
     - 16 of 16, 24 of 24 items
     - 17 of 17, 22 of 22 items
   * - coverage: lines, branches; mutants
     - 99.74%, 99.37%; 90%
     - 99.68%, 99.03%; 96.7%
   * - cell area, utilization (spare cells in)
     - 538,739 um2, 55.3%
     - 201,558 um2, 65.3%
   * - power (typical, workload)
     - 35.66 mW
     - 150.54 mW (whole chip)
   * - IR drop on VDD
     - 0.097%
     - 0.103%
   * - DRC, LVS
     - 0 violations with the extra rules, pass
     - 0 violations (the kit's main rules), pass

Project checks on this build: check-clocks passed, with the channel's
core_clk skew at 0.599 ns slow against 0.6 (the clock-gate balance had lifted
nothing, see below), 0.653 ns across levels; check-flat-timing failed on the
channel's path (-0.108 ns); hold area (channel 6.31%, top 3.64%), hold report,
scan (both levels, and the probe with a spare register in a chain fails as it
must), four-state reset, constraints, utilization, the antenna decks (0
markers at both levels) and the antenna margins (0 nets within them) passed;
make views wrote the hand-off set. Not written to the project: the run's
figures in runs/signoff.csv, which keeps release 1.1's record.

The routed top of this build:

.. image:: ccp_top_build3.png
   :width: 560

Trials on the ECO stage
-----------------------

Each ran the channel's ECO stage (``make channel-eco channel-final``) on a
copy of a clean build's filled route, with the ECO code named; the figures
after routing again are the stage's own, which were within 0.01 ns of the
sign-off runs' in both clean builds.

.. list-table::
   :header-rows: 1

   * - Trial
     - From
     - ECO code
     - Setup after routing again; channel core_clk skew, slow
   * - ccp_channel_eco_gates1
     - second clean build, 4 threads
     - spare registers left out of the clock-gate balance, whose window
       then read 2.248 to 2.575 ns: 25 gated groups lifted by up to 0.41 ns
     - -0.92 ns (the reader's decrement of that RTL); 0.383 ns
   * - ccp_channel_eco_gates2
     - same
     - only groups whose earliest register is over 0.5 ns before the latest
       register are lifted: 5 groups, 7 cells
     - -0.78 ns (same path); 0.515 ns
   * - ccp_channel_eco_margin1
     - third clean build, 8 threads as in the flow
     - the 0.5 ns rule (2 marker groups, 2 cells) and a setup margin of
       0.5 ns: sizing to +0.451 ns, 32 cells resized
     - +0.076 ns; 0.483 ns (0.289 typical, 0.213 fast)
   * - ccp_channel_eco_slew1
     - same
     - as margin1, with slow drivers mended (two xnor2_1 outputs behind a
       buf_4)
     - +0.055 ns by its sign-off run, which passed; 0.472 ns (0.292
       typical, 0.222 fast)

The second clean build's figure on the same path was -0.64 ns, so the two
balance trials on it differ from it by what a full reroute moves
(0.14 to 0.28 ns) as much as by the lifts. Their verdict rests on the
skew: the old window rule took it to 0.383 ns by moving 25 groups, the
committed rule moves only what breaks the target.

The sign-off run of ccp_channel_eco_margin1's channel passed every check
but electrical:

::

   FAIL  electrical   17 of 19 items passed, 276 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_trigger.level[8]$_DFF_PN0_/D 2.624 ns (at most 2.507), _4662_/Y 2.622 ns (at most 2.507)
   PASS  slack        39 of 39 items passed, 276 s
   SIGNOFF FAIL ccp_channel (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

_4662_ is an xnor2_1 that drives u_trigger.level[8] 360 um away; it read
2.291 ns on the third clean build's routed wires before the stage and passed
there. The ECO stage now gives any output over 1.8 ns a stronger cell of its
family, or a buf_4 at its pin (commit c5bc480), which is what
ccp_channel_eco_slew1 runs. It put _4660_ and _4662_ (1.964 and 2.291 ns
before the stage) behind a buf_4 each, lifted the same two marker groups,
sized to the 0.5 ns margin and routed again with 0 violations. Its sign-off
run (``signoff run signoff/ccp_channel.toml -j 4``, 21:17 to 21:43, not
recorded) passed:

::

   PASS  electrical   19 of 19 items passed, 242 s
   PASS  slack        39 of 39 items passed, 254 s
   SIGNOFF PASS ccp_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (ccp_channel_eco_slew1's sign-off run)
     - Value
   * - setup, func, slow / typ / fast
     - +0.055 / +1.695 / +2.337 ns
   * - hold, fast, func / shift
     - +0.082 / +0.054 ns
   * - benches, gate-level simulation; mutants
     - 16 of 16, 24 of 24 items; 90%
   * - cell area, utilization (spare cells in)
     - 538,859 um2, 55.3%
   * - power (typical, workload); IR drop on VDD
     - 35.65 mW; 0.097%
   * - DRC with the extra rules, LVS
     - 0 violations, pass

This channel is a trial: the ECO stage of commit c5bc480 on the third clean
build's filled route, with the flow's thread counts. A clean build of a
commit with these changes has not run.

Antenna margin at the top
-------------------------

The second clean build's top had left one pin at 0.978 of its limit
(shift_hold_413778/A, Metal2) through three rounds of the margin repair:
each round's diode was legalized 80 to 100 um away, in a packed row at the
core's west edge, and joined its net above Metal2. ccp_top_antenna1 ran the
repair with diodes placed again beside their pins (commit cccc042) on that
top's route: the diode stood 2.6 um from the pin, one register moved, and no
pin stayed within the margin after one round; the route had 0 violations.
The third clean build, with the old repair, left no pin within the margin.

Tops on the rebuilt channel
---------------------------

ccp_top_trial3 built the top of commit 2e263ad on the views of
ccp_channel_eco_margin1. Its first route's margin repair placed 10 of 16
diodes again beside their pins and ended with no pin within the margin.
Its second global route, after the shift measurement, stopped with 6
overflows (GRT-0116) at x 14 to 50 um, y 1,540 to 1,555 um: the mouth of the
30 um column between the core's west edge and u_ch0, where hold and
shift-hold cells of the bridge are legalized (65 cells in the column's north
160 um, against 64 in the third clean build, whose global routes had no
overflow; none after placement). That database has none of the first route's diodes, so the
repair did not cause it. The top now keeps cells out of the column's north
150 um (flow/ccp_top/tapcell.tcl, commit d7e5a09). ccp_top_trial4 built
that top on the same channel views: its three global routes had no
overflow, and it was stopped in its third detailed route, since
ccp_top_trial5 builds the same top on ccp_channel_eco_slew1's views.

ccp_top_trial5 (``make top-build`` of commit d7e5a09 on
ccp_channel_eco_slew1's views, 21:17 to 22:07, then the sign-off lanes of
make signoff without --record) had no overflow at any of its three global
routes, and its skew gate read 0.734 ns across levels at the slow corner,
within 0.75. Its sign-off run, with ccp_channel_eco_slew1's run under
build/signoff for levels, passed every check but record:

::

   PASS  slack        39 of 39 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed, 1499 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       14 of 17 items passed, 0 s
           fail cell_area_um2: 1.9793e+05, recorded as 1.933e+05 (within 3.87e+03)
           fail power_mw: 151.04, recorded as 146.31 (within 2.93)
           fail wire_length_um: 1.8412e+06, recorded as 1.8015e+06 (within 3.6e+04)
   SIGNOFF FAIL ccp_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

record compares a run without --record with runs/signoff.csv, which holds
release 1.1's figures; revision 2.0's spare groups and repairs have moved
the top's cell area, power and wire length past its tolerances. A run with
--record, as in make signoff, writes the figures in place of comparing
them. Setup +0.101 / +2.236 / +2.954 ns (slow, typical, fast), hold
+0.038 ns (fast shift), mutants 96.7%, IR drop 0.096%, power 151.04 mW.
Project checks on the pair: check-clocks passed (channel core_clk skew
0.472 ns slow, 0.734 ns across levels), and hold area, hold report, scan,
four-state reset, constraints and utilization (55.3%) passed;
check-flat-timing passed (func setup +0.056 ns slow), and the top's antenna
deck (0 markers) and antenna margin (0 nets within it) passed. The channel's
antenna checks were not run on this pair.

.. image:: ccp_top_trial5.png
   :width: 560

The north end of the column west of u_ch0, a solid block of cells in the
third clean build's picture above, is empty here.
