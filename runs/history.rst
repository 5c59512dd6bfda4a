Sieradz-CCP release history
===========================

Sieradz-CCP was released twice before revision 2.0. Release 1.0 (commit
f56690a) is the first signed-off build of both levels. Release 1.1 (commit
49f1887) is revision 1.1, a functional ECO on release 1.0's routed top with
release 1.0's channel. Both were built by one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build folder,
with no hand step between stages, and both passed ``signoff run --release``
on the same build. Revision 2.0 folds revision 1.1's function into the RTL,
so the ECO's scripts, patches and sign-off configuration exist only at
commit 49f1887 and before.

.. list-table:: Signed-off configurations
   :header-rows: 1

   * - Configuration
     - Release
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Run record
   * - ccp_channel
     - 1.0 and 1.1
     - SIGNOFF PASS, 29 checks recorded, 30 in the release run (record 17
       of 17)
     - +0.098
     - +0.015 (fast, shift, scan_out[0] output)
     - runs/release_1.0.rst, runs/release_1.1.rst
   * - ccp_top
     - 1.0
     - SIGNOFF PASS, 30 checks recorded, 31 in the release run (record 17
       of 17)
     - +0.202
     - +0.007 (fast, shift, rdo_data[8] output)
     - runs/release_1.0.rst
   * - ccp_top_eco1
     - 1.1
     - SIGNOFF PASS, 31 checks recorded with [frozen] and the ECO goals, 32
       in the release run (record 17 of 17)
     - +0.140
     - +0.006 (fast, shift, rdo_data[8] output)
     - runs/release_1.1.rst, runs/ccp_top_eco1.rst

Rebuilding a release
--------------------

Each release is built at its own commit, in a clean clone with an empty
build folder::

   git checkout 49f1887                  # f56690a for release 1.0
   make signoff SIGNOFF_FLAGS=--record
   make release-runs

Release 1.0's build also set ``CHANNEL_RUN=release-1.0 TOP_RUN=release-1.0``
for the manifest of its hand-off set. At f56690a ``make release-runs`` runs
the release runs of the channel and the top. At 49f1887 it runs those of the
channel and of the ECO configuration (``make release-channel`` and ``make
release-top-eco1``), and ``make release-top`` repeats release 1.0's top. A
release run compares its figures with runs/signoff.csv, which the recorded
make signoff has just written, since the command refuses ``--release``
together with ``--record``.

Release 1.0
-----------

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
f56690a built both levels from RTL to GDS on 2026-12-24, and ``signoff run
--release`` then ran on the same build at each level (runs/release_1.0.rst).
Both levels end SIGNOFF PASS in the recorded and in the release runs, in
both modes with every check. The channel's 29 checks include DRC with the
kit's extra rules, LVS, IR, electrical, clocks, gate-level simulation and
equivalence. The top's 30, on the channel's views, include levels, DRC with
the kit's main rules, LVS, IR, power, clocks and the die-area goal. The top
met hold at every corner and mode.

The project's checks on the same build pass: clock insertion and skew
through the hierarchy, the shift pin window, flat timing at every corner and
mode, hold cells and the hold-buffer report, scan, four-state reset,
utilization, the constraints table and the comparison of abstract and flat
timing. The three exit criteria hold on this build. Sign-off passes at both
levels in both modes, each level's hold cells are within budget with hold
met at every corner (channel 6.27%, top 3.76%), and the channel bench
measures the loop (8 cycles) and window (192 cycles) bounds. The RTL was
frozen for this release, and the specification, section RTL freeze, gives
the changes made since and their reasons. make signoff took 4 h 08 min,
and the last release run ended 4 h 51 min after the start.

Three margins of release 1.0 were thin, though met:

- the top's hold at the rdo_data[8] output in shift at the fast corner,
  +0.007 ns, an output budget, with +0.074 ns between registers
- the channel's shift hold at the scan_out[0] output at the fast corner,
  +0.015 ns (+0.075 ns between registers), since the channel's ECO stage
  repairs func hold only and shift hold rests on the flow before it
- core_clk skew across levels at the slow corner, 0.760 ns against 0.8,
  since nothing measured the top's third route before sign-off

Revision 2.0 guards all three. At both levels make signoff adds delay
ahead of an output port within 0.1 ns of a shift hold miss, and ``make
top-skew-gate`` measures the top's final route before its sign-off run.

The project's antenna check, which ran the kit's deck on the GDS with no
credit for a diode that only a higher metal joins, later found one net of
release 1.0's top over the kit's ratio: axi_araddr[3] into the delay cell
hold3728, at a cumulative ratio of 201.9 through Metal5 against 200, with
no diode on the net (6 markers, runs/release_build2.rst). signoff's antenna
check reads the router's view and passes it. Release 1.0 is left as
released, and a chip that takes it needs a diode on that port's net on its
side. The channel's GDS passes the check.

.. image:: ccp_channel_final.png
   :width: 320
   :alt: ccp_channel of release 1.0, routed, SRAM macros on the west edge

Release 1.1
-----------

Revision 1.1 reads ID 0x4343_5002 and shows in STATUS bit 2 (rdo_full) that
the readout FIFO is full, so software can see rdo_ready holding the link
back (the interface reference, section Registers). It is a functional ECO on
release 1.0's routed top, with release 1.0's channel. The RTL and bench
changes are patches in eco/eco1 at commit 49f1887, applied to a copy. ``make
top-eco1`` synthesizes the patched RTL, copies into the routed database the
cones of the three registers whose next state changed (39 gates), sweeps 35
dead gates, adds 4 repeaters on the 4.9 mm fifo_room wire and an antenna
diode on the axi_araddr[3] input, places the new cells with every other cell
locked and routes 111 nets again (runs/ccp_top_eco1.rst). Its own
configuration (signoff/ccp_top_eco1.toml) includes the top's locked limits,
freezes ports, pins, pin order, outline, clock tree and placement against
release 1.0's routed top, and sets goals on the ECO's figures. The
integration notes, section Revision 1.1, give the top as delivered.

Before release 1.1, the ECO was signed off on release 1.0's own build,
first without the diode (31 checks recorded, 32 in its release run) and
then with it (run ccp_top_eco1_diode). The clean build of e9e5dbb rebuilt
release 1.0's two levels and the ECO's database byte for byte
(runs/release_build2.rst).

At commit 49f1887 one ``make signoff SIGNOFF_FLAGS=--record`` on
2026-12-25 built release 1.0's two levels from RTL to GDS, the ECO on
release 1.0's routed top, the sign-off runs of all three configurations,
the project's checks on both top databases and the hand-off set of release
1.1, and ended with "every sign-off run and check passed"
(runs/release_1.1.rst). ``make release-channel`` and ``make
release-top-eco1`` then ran on the same build. The figures:

- ccp_channel: 29 checks recorded, 30 in the release run (record 17 of 17),
  setup +0.098 ns, hold +0.015 ns, DRC with the kit's extra rules and LVS
  clean
- ccp_top of release 1.0: 30 checks, setup +0.202 ns, hold +0.007 ns,
  release 1.0's figures unchanged
- ccp_top_eco1, revision 1.1's top: 31 checks recorded, [frozen] and the
  ECO goals among them, 32 in the release run (record 17 of 17), setup
  +0.140 ns, hold +0.006 ns (fast shift, at the rdo_data[8] output budget),
  43 cells added, 35 removed, 0 resized, 0 moved, 279 nets rerouted, DRC
  (the kit's main rules), LVS and levels pass

Every project check passed on both top databases, and signoff/pending was
empty. The final DEF of the channel, of release 1.0's top and of the ECO
equal, byte for byte, those of the earlier builds of the same flow (release
1.0's build and run ccp_top_eco1_diode). Their GDS files equal those
builds' but for their date records, by scripts/gds_digest.py, which gives a
GDS file's MD5 with the date fields of its library and cell headers left
out and fails on a file that ends inside a record. The strict antenna
check's results on those GDS (0 markers for the channel and for revision
1.1's top) therefore hold for this build. That check was not part of make
signoff and was not run again.

At 49f1887 make signoff built the channel (synthesis to routing, the
routed-database ECO stage with its clock-gate balance, GDS and its three
timing views), then the top on those views beside the channel's sign-off
run. The top was routed three times, with ``make top-shift-measure`` on the
first and second routes. Three lanes then ran side by side. The first was
the top's sign-off run, then flat timing and the comparison of views. The
second was the project's checks on release 1.0's databases (with the
constraints table and the hold-buffer report), then those on the ECO
database that need no sign-off output (``make eco1-checks-database``). The
third was the ECO (``make top-eco1``), then the ECO configuration's
sign-off run. Flat timing and the comparison on the ECO database (``make
eco1-checks-signoff``) and the hand-off set of release 1.1 came last.
``make -j 3`` gave its job slots first to the top's sign-off run and
release 1.0's checks, so the ECO began 10 minutes after the top's database
was ready. ``make release-top-eco1`` could start once the ECO's recorded
run had ended.

.. list-table:: Stage times of the release 1.1 build
   :header-rows: 1

   * - Stage
     - Time
   * - channel, synthesis to its views
     - 1 h 44 min
   * - top, synthesis to its extracted database with three routes
     - 75 min
   * - ECO
     - 19 min
   * - channel's recorded sign-off run (-j 4)
     - 30 min
   * - top's recorded sign-off run (-j 8)
     - 53 min
   * - ECO configuration's recorded sign-off run (-j 8)
     - 56 min
   * - make signoff, start to end
     - 4 h 39 min

At that commit the make targets of the ECO were ``make top-eco1`` (built
release 1.0's top first if absent), ``make signoff-top-eco1`` (the ECO
configuration's sign-off run), ``make eco1-checks`` (the project's checks
on the ECO database, flow/eco1_checks.mk) and ``make check-antenna``. ``make
views`` wrote release 1.1's hand-off set, and ``make hold-report`` the
hold-buffer report of release 1.0's levels.

Weaknesses of revision 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The mutant draw of the ECO configuration's sign-off run placed none of
  its 50 mutants in the changed logic. Three mutants made by hand in
  scratch copies (rdo_full's inverter removed, the bit at position 3,
  used[5] for used[6]) fail the rdo_full run, but they are not sign-off
  results.
- The ECO's worst setup path is release 1.0's, u_ch1's cfg_rdata[13] into
  the bridge. It lost 0.062 ns (+0.202 to +0.140) to the capacitance of the
  new wires beside its nets, though none of its cells changed.
- The [frozen] except table names the 35 removed cells of release 1.0's
  database, and ECO1_DIODE_PINS names its cell hold3728, so a rebuild of
  release 1.0 that names its cells otherwise fails the frozen check until
  the table follows.
- eco_cones.py matches nets of the new cones to existing nets by structure
  and by 4,096 random patterns. The sign-off equivalence check proves the
  result, so a false match would fail there, not pass. It handles changed
  register and macro inputs only, and a changed output port or a new
  register stops it with an error.
- The antenna check edited the kit's deck by text at run time and stopped
  with an error if the deck's text changed. Its report is only as good as
  the deck's own net tracing, and it ran on the channel, on release 1.0's
  top and on the two ECO databases only, not in make signoff.

Surviving mutants
-----------------

The survivors of release 1.0 are the same mutants as those of
ccp_channel_eco6 and ccp_top_route12, and revision 1.1's top has the same
four. Each is argued not to be visible at the ports (equivalent under the
reset synchronizers' latency, ranges the ring cannot reach, or timing only).

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Note
   * - ccp_channel
     - ccp_reader.sv:109
     - 
   * - ccp_channel
     - u_reader.u_head_sync.stage2 reset
     - 
   * - ccp_channel
     - ccp_release.sv:29
     - 
   * - ccp_channel
     - ccp_cluster_finder.sv:257
     - 
   * - ccp_channel
     - ccp_marker.sv:386
     - 
   * - ccp_top
     - ccp_counters.sv:17
     - 
   * - ccp_top
     - ccp_pass.sv:288 inside u_ch3
     - caught at the channel level
   * - ccp_top
     - ccp_sync.sv:13
     - u_ch1.u_run_sync.stage2 never reset
   * - ccp_top
     - ccp_marker.sv:434 inside u_ch2
     - first seen in ccp_top_route12's draw. decision_load stuck at 1 on
       flagged and flag_word is argued equivalent, not proved, since their
       next state is idempotent while stage 3 holds a word

Closed items
------------

By release 1.0 the following were closed: the specification, interface
reference, constraints reference and design review (C1 to C7), the full
RTL of both levels (frozen), benches of both levels from the specification
with gate-level runs on the synthesized and final netlists, scan at both
levels (20 chains), the clock trees of both levels with their own balancing
and alignment scripts, routed GDS of both levels, the hold-cell budget and
hold-buffer report of both levels, the hand-off set with its manifest, the
constraints tables and the integration notes. signoff/pending was emptied.

Each of the following was closed from a cause found in the reports:

- The scan data ports carried func paths that the two levels and the flat
  run budgeted apart (scan_out[0] output -0.113 ns at the top, flat func
  setup -0.80 ns from scan_in[0], flat func hold -0.045 ns at
  scan_out[18]). Every scan data port now passes an AND gate with test_mode
  at the top, so case analysis leaves it without a path in func (the
  specification, section RTL freeze).
- In shift the top reached each channel's adc_dclk pin about 2.4 ns after
  its core_clk pin, while the channel signed off both pins at once, so flat
  shift hold missed by 1.30 ns. The channel's shift constraints now carry a
  0.3 ns window between its pins, and the top holds each channel's pins
  within it by a shift mux at each core_clk pin whose shift input takes its
  own delay cells, measured on the routed top (0.091 ns worst at the slow
  corner in release 1.0).
- core_clk skew within a channel was 0.628 ns against 0.6 at the slow
  corner in ccp_channel_eco4. The spread lay between the channel's 52
  clock-gate groups, since the tree builder misjudges the delay below each
  gate by up to 0.35 ns. Of three attempts, delay cells ahead of the early
  gates in the ECO stage met it (ccp_channel_eco6 0.474 ns, release 1.0
  0.460 ns, runs/ccp_channel_skew.rst).
- core_clk skew across levels was 0.955 ns against 0.8 at the slow corner
  in ccp_top_route11. The placement estimate that balanced the top's leaf
  groups after the tree read the top's tree 0.4 to 1.05 ns late, by branch.
  The leaf groups are now measured on the routed top with extraction, and
  each that lands more than 0.65 ns before the latest channel register
  gets a delay cell in the tree's database before the next route
  (ccp_top_route12 0.683 ns, release 1.0 0.760 ns,
  runs/ccp_top_route12.rst).
- The first clean build, of 15c9e0f (runs/release_build1.rst), missed three
  items that the databases signed off before it had passed: the channel's
  clock-pin slew (188 ps against 150 at typical) and one SRAM input slew
  (0.605 ns against 0.595), both from the ECO stage, and the top's shift
  hold (-0.155 ns slow) on the readout pointer's crossing into link_clk.
  The ECO stage now buffers far clock loads in groups within 150 um and
  resizes weak SRAM input drivers (release 1.0: 141 ps, and 0.399 ns before
  the reroute). The top is measured on its first and second routes, with a
  delay cell ahead of each data pin within 0.1 ns of a shift hold miss, and
  routed a third time (release 1.0: two such cells, shift hold met).
- Rerouting only the nets that the channel's ECO stage touched failed on
  ccp_channel_route3 (DRT-1010 on the routed jogs at pins) and on
  ccp_channel_route4 (394,588 violations after the first pass), so the
  stage routes the whole channel again along its global-route guides
  (runs/ccp_channel_eco.rst).

Flat timing, as run for both releases, had 1,127 drivers without parasitics,
none of them with a load, and 883 partly annotated nets, the boundary nets
whose two halves come from the two levels' SPEF (runs/checks_flat_timing.rst).

Not run in releases 1.0 and 1.1
-------------------------------

The kit's extra DRC rules were not run at the top. They run in the
channel's whole run, but at the top extra0 and extra4 outran the command's
180-minute time-out on ccp_top_route6. The kit's density rules were not run
at either level, since decks.density is not set and the flow places filler
cells but draws no metal fill.
