# Sieradz-CCP

Sieradz-CCP is the four-channel cluster-counting and timing processor of a
drift-chamber readout ASIC, in IHP SG13G2 at 133 MHz (slow corner, 1.08 V,
125 C). Four hardened channel partitions (ccp_channel) register eight ADC
samples per clock, keep 64-word windows around threshold crossings in three
two-port SRAMs, smooth and difference the samples, and mark ionization
clusters by template subtraction. The top (ccp_top) holds the AXI4-Lite
registers, the 4:1 arbiter, drift-distance conversion, the record packer and
the readout FIFO. There are 18 SRAM macros in all.

<img src="runs/ccp_top_eco1.png" width="640" alt="ccp_top of revision 1.1, routed on the L-shaped die, the four channels along the south edge, the ECO's cells in red">

**Release 1.1 (revision 1.1, ECO 1), signed off: commit 49f1887.** One
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout with an empty
build folder, with no hand step between stages, built release 1.0's two
levels from RTL to GDS, the ECO of revision 1.1 on release 1.0's routed
top, the sign-off run of each, the project's checks on both top databases
and the hand-off set of release 1.1; `signoff run --release` then ran on
the same build for the channel and for the ECO configuration
(runs/release_1.1.rst, 2026-12-25). make signoff ended with "every
sign-off run and check passed". Each level ends **SIGNOFF PASS**:

- ccp_channel: 29 checks recorded, 30 in the release run (record 17 of
  17), setup +0.098 ns, hold +0.015 ns, DRC with the kit's extra rules and
  LVS clean;
- ccp_top of release 1.0: 30 checks, setup +0.202 ns, hold +0.007 ns, the
  figures of release 1.0 unchanged;
- ccp_top_eco1, revision 1.1's top: 31 checks recorded, [frozen] and the
  ECO goals among them, 32 in the release run (record 17 of 17); setup
  +0.140 ns, hold +0.006 ns (fast shift, at the rdo_data[8] output
  budget), 43 cells added, 35
  removed, 0 resized, 0 moved, 279 nets rerouted, DRC (the kit's main
  rules), LVS and levels pass.

Every project check passed on both top databases. signoff/pending is
empty. The final DEF of the channel, of release 1.0's top and of the ECO
equal, byte for byte, those of earlier builds of the same flow (release
1.0's build and run ccp_top_eco1_diode), and their GDS files equal those
builds' but for their date records (scripts/gds_digest.py), so the strict
antenna check's results on those GDS (0 markers for the channel and for
revision 1.1's top) hold for this build; that check is not part of make
signoff and was not run again. Not run: the kit's extra DRC rules at the
top and the density rules at either level (What is closed and open).

What the ECO changed: revision 1.1 reads ID 0x4343_5002 and shows in
STATUS bit 2 (rdo_full) that the readout FIFO is full, so software can see
rdo_ready holding the link back (the interface reference, section
Registers). It is a functional ECO on release 1.0's routed top, with
release 1.0's channel: the RTL and bench changes are patches in eco/eco1,
and `make top-eco1` synthesizes the patched RTL, copies the cones of the
three registers whose next state changed into the routed database (39
gates), sweeps 35 dead gates, adds 4 repeaters on the 4.9 mm fifo_room wire
and an antenna diode on the axi_araddr[3] input, places the new cells with
every other cell locked and routes 111 nets incrementally
(runs/ccp_top_eco1.rst). Its own configuration (signoff/ccp_top_eco1.toml)
includes the top's locked limits, freezes ports, pins, pin order,
outline, clock tree and placement against release 1.0's routed top, and
sets goals on the ECO's figures.

**Release 1.0, signed off: commit f56690a.** One `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout with an empty build folder,
with no hand step between stages, built both levels from RTL to GDS; then
`signoff run --release` ran on the same build at each level
(runs/release_1.0.rst, 2026-12-24). Both levels end **SIGNOFF PASS**, in
the recorded runs and in the release runs, in both modes with every check:
the channel (ccp_channel) with 29 checks, among them DRC with the kit's
extra rules, LVS, IR, electrical, clocks, gate-level simulation and
equivalence (30 in the release run, with the record), setup +0.098 ns and
hold +0.015 ns; the top (ccp_top, on the channel's views) with 30 checks,
among them levels, DRC with the kit's main rules, LVS, IR, power, clocks
and the die-area goal (31 in the release run), setup +0.202 ns and hold
met at every corner and
mode (+0.007 ns, fast shift, at the rdo_data[8] output budget). The
project's checks on the same build pass: clock insertion and skew through
the hierarchy, the shift pin window, flat timing at every corner and mode,
hold cells and the hold-buffer report, scan, four-state reset, utilization,
the constraints table and the comparison of abstract and flat timing. The
three exit criteria hold on this build: sign-off passes at both levels in
both modes, each level's hold cells are within budget with hold met at
every corner (channel 6.27%, top 3.76%), and the channel bench measures the
loop (8 cycles) and window (192 cycles) bounds. Not run: the kit's extra
DRC rules at the top and the density rules at either level (What is closed
and open). The RTL is frozen (see the specification, section RTL freeze,
for the changes made since and their reasons).

## Targets and results

Figures come from release 1.1, the clean build of commit 49f1887
(runs/release_1.1.rst): "release-1.1 channel" is the recorded `signoff
run` of the channel on it, "release-1.1 top" the recorded run of
signoff/ccp_top_eco1.toml on the ECO database of the same build (both in
runs/signoff.csv), "release-1.1 checks" the project's checks of make
signoff on the same build (release 1.0's databases where a row says
channel, the ECO database where it says top). The channel is release 1.0's,
with the same figures. Release 1.0's top figures are in runs/release_1.0.rst
and, from this build, runs/release_1.1.rst. runs/ holds the records of
earlier runs (runs.rst has the table of runs).

| Target | Required | Measured | Run |
|---|---|---|---|
| Subtract-retest loop | at most 8 cycles | 8 | release-1.1 channel, bench_max_loop_cycles |
| Window with 16 subtractions | at most 192 cycles | 192 | same, bench_max_window_cycles |
| Benches on RTL | pass | channel 15 of 15 items, top 17 of 17 (11 runs, rdo_full among them) | release-1.1 channel, release-1.1 top |
| Gate-level simulation | pass | channel 22 of 22 items, top 22 of 22 (the ECO's final netlist) | release-1.1 channel, release-1.1 top |
| Mutants | 85% of 30, 70% of 20 | channel 27 of 30, 18 of 20; top 29 of 30, 17 of 20 | release-1.1 channel, release-1.1 top |
| Coverage | 90% lines and branches | channel 99.7% / 99.4%, top 99.7% / 99.0% | release-1.1 channel, release-1.1 top |
| Channel setup, slow corner | met | +0.098 ns (u_finder.u_marker) | release-1.1 channel |
| Channel hold, all corners | met | met (+0.015 ns, fast shift, scan_out[0] output; +0.075 ns fast shift and +0.091 ns fast func between registers) | release-1.1 channel |
| Channel clocks, pin slew, capacitance | pass | pass (worst clock-pin slew 141 ps) | release-1.1 channel |
| Channel DRC, LVS | clean | DRC deck with the extra rules 0 violations, LVS clean | release-1.1 channel |
| Channel static IR drop | 2.0% | 0.064% | release-1.1 channel |
| Channel power, workload | | 35.0 mW | release-1.1 channel |
| Channel die area | at most 1,688,000 um2 | 1,687,806 um2 | release-1.1 channel |
| Channel utilization | 52% | 54.7% (529,545 um2 cells, 381,980 um2 macros) | release-1.1 checks (utilization) |
| Top setup, slow corner | met | +0.140 ns (u_ch1 cfg_rdata[13] into the bridge; +0.202 ns in release 1.0) | release-1.1 top |
| Top hold | met | met at every corner and mode (+0.006 ns fast shift at the rdo_data[8] output; +0.074 ns fast between registers) | release-1.1 top |
| Top clocks, pin slew, capacitance, fanout, port buffers | pass | pass | release-1.1 top |
| Top routing, LVS, levels | clean | router 0 violations, routing, LVS and levels pass | release-1.1 top |
| Antenna ratios in the GDS, no credit for a diode joined only above (own check, not in make signoff) | at most 200 | channel 0 markers; release 1.0 top 6 markers on one net (axi_araddr[3], 201.9); revision 1.1 top with the diode 0 markers | release_build2 (channel, top), ccp_top_eco1_diode, on GDS equal to release 1.1's but for their dates (scripts/gds_digest.py) |
| Top DRC | clean | the kit's main rules: 0 violations (the channels as black boxes, passed in their own run); extra rules not run at the top | release-1.1 top |
| Top static IR drop | 1.0% | 0.081% | release-1.1 top |
| Top power, whole chip at the workload | | 146.3 mW (each channel counted with its own run's 35.0 mW) | release-1.1 top |
| Top die area | at most 10,949,000 um2 | 10,948,780 um2 | release-1.1 top |
| ECO cells added, removed, moved | at most 45, 35, 0 (the specification, Revision 1.1) | 43, 35, 0 | release-1.1 top, frozen |
| ECO nets rerouted | at most 350 | 279 | release-1.1 top, frozen |
| ECO frozen items | ports, pins, pin order, outline, clock tree, placement unchanged | unchanged (35 removed cells listed by name) | release-1.1 top, frozen |
| Core and ADC clock insertion through the hierarchy | at most 5.1 ns | core_clk 4.162 ns (u_ch1), adc_dclk 3.178 ns (u_ch0), slow corner | release-1.1 checks (ECO clocks) |
| Skew within a channel | 0.6 ns | 0.460 ns slow, 0.273 ns typical, 0.216 ns fast | release-1.1 checks (clocks) |
| Skew across levels | 0.8 ns | 0.758 ns slow, 0.424 ns typical, 0.286 ns fast | release-1.1 checks (ECO clocks) |
| Shift pin window, adc_dclk against core_clk at each channel | 0.3 ns | 0.090 ns slow, 0.059 ns typical, 0.060 ns fast (u_ch1) | release-1.1 checks (ECO clocks) |
| ADC port register skew | 0.5 ns | 0.255 ns slow | release-1.1 checks (ECO clocks) |
| ctl_clk to core_clk at the bridge | 0.8 ns | 0.362 ns slow (0.348 ns in release 1.0) | release-1.1 checks (ECO clocks) |
| Hold buffers | under 10% per level | channel 6.27% (511 ADC port delay cells counted in), top 3.75% | release-1.1 checks (ECO hold-area, hold-report) |
| Flat timing, slow, typical and fast, both modes | met | met: func setup +0.096 ns slow (inside u_ch3), hold +0.233 ns slow, +0.071 ns fast shift (release 1.0's top: +0.096, +0.231, +0.072 ns) | release-1.1 checks (ECO flat timing, flat timing) |
| Scan shift | every chain | all 20 chains shift, 15,545 of 15,545 scan flops | release-1.1 checks (ECO scan) |
| Reset four-state simulation | no unknown control output | 0 of 5 (channel), 0 of 11 (top, patched RTL) | release-1.1 checks (xprop, ECO xprop) |
| Constraints table against the SDC | every command with a row and a reason | pass | release-1.1 checks (constraints, ECO constraints) |

<img src="runs/ccp_channel_final.png" width="320" alt="ccp_channel of release 1.0, routed, SRAM macros on the west edge">

## Tools

The project needs, on PATH: `signoff` (the project's sign-off command; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
$FLOW_HOME, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, GNU
make, Python 3, and the IHP SG13G2 kit in $PDK_ROOT.

## Use

    make ci                       # the test command that .ci/run calls
    make bench                    # benches of both levels through signoff
    make signoff                  # both levels from RTL to GDS, signoff run, project checks (hours)
    make top-eco1                 # revision 1.1: ECO 1 on release 1.0's routed top, built first if absent
    make signoff-top-eco1         # signoff run of the ECO configuration (signoff/ccp_top_eco1.toml)
    make eco1-checks              # the project's checks on the ECO database (flow/eco1_checks.mk)
    make check-antenna            # antenna ratios in both levels' GDS, no credit for diodes joined above
    make release-runs             # signoff run --release of the channel and the ECO top on build/
    make views                    # hand-off set of release 1.1 in build/handoff, with a manifest
    make hold-report              # hold-buffer report of release 1.0's levels in build/checks/hold_report
    make -k check-all             # the project's own checks (flow/checks.mk)

`make ci` runs the function checks of both levels (lock, design, bench,
coverage, mutants), the channel flow through placement, the floorplan and
scan check (scripts/check_floorplan.py), `signoff run --early` on the placed
channel and on the top's synthesized netlist, and prints `N passed, N
failed`. `make signoff` builds the channel (synthesis to routing, the
routed-database ECO stage `make channel-eco` with its clock-gate balance,
GDS and its three timing views), then the top on those views beside the
channel's sign-off run. The top is routed three times: `make
top-shift-measure` reads a route with extracted parasitics, for the
shift-mode alignment (delay cells swapped, or taken off a channel pin's
shift leg), for shift hold at the slow corner (a delay cell ahead of each
data pin within 0.1 ns of a miss) and for the func arrival of the top's
core_clk leaf groups against the channels' registers (a delay cell ahead of
each group that lands early), puts them into the tree's database, and
global and detailed route run again; this is done on the first route and
again on the second. Then three lanes run side by side: the top's sign-off
run, then flat timing and the comparison of abstract and flat timing; the
project's checks on release 1.0's databases (with the constraints table and
the hold-buffer report), then those on the ECO database that need no
sign-off output (`make eco1-checks-database`); and the ECO of revision 1.1
(`make top-eco1`), then the ECO configuration's sign-off run. Last come flat
timing and the comparison on the ECO database (`make eco1-checks-signoff`)
and the hand-off set of release 1.1. A failing sign-off run or check leaves
a mark in build/signoff_marks and the rest goes on; make signoff ends with
an error if any mark stands. In the clean build of release 1.1 (runs/release_1.1.rst) the ECO began 10
minutes after the top's database was ready, since `make -j 3` gave its job
slots first to the top's sign-off run and release 1.0's checks, and make
signoff ended 4 h 39 min after the start.
`make release-top-eco1` can start as soon as the ECO's recorded sign-off
run has ended.
`make signoff SIGNOFF_FLAGS=--record` writes the sign-off runs' figures to
runs/signoff.csv, and `make release-runs` then runs `signoff run --release`
at both levels, which compares its figures with that record (the command
refuses --release and --record in one run). In the release 1.1 build
the channel took 1 h 44 min from synthesis to its views, the top 75
minutes from synthesis to its extracted database with three routes, the
ECO 19 minutes, the channel's recorded sign-off run 30 minutes at -j 4,
the top's 53 minutes and the ECO configuration's 56 minutes at -j 8.

Stages of a level can be rerun alone (`make channel-cts`, `make top-route`
and so on); each writes the database of its stage under build/.
`make channel-eco` repairs the routed channel with its extraction at each
corner's sign-off capacitance: a buffer beside the far loads of each clock
net with more than 0.2 ns of slew at a clock pin, setup repair by sizing and
pin swaps only (margin 0.2 ns), hold repair, then the whole channel routed
again along its global-route guides (runs/ccp_channel_eco.rst). Rerouting
only the touched nets had failed on ccp_channel_route3 (DRT-1010 on the
routed jogs at pins) and ccp_channel_route4 (394,588 violations after the
first pass). `make channel-picture` and
`make top-picture` draw the routed layouts under runs/; `make channel-timing`
and `make top-timing` report one stage's database at one corner in one mode.

## Own checks and what they stand for

The sign-off command judges everything it names. The project's scripts
measure what it does not, and each was seen to fail on a bad input when it
was written (runs/checks_*.rst):

| Make target | Script | Measures |
|---|---|---|
| check-clocks | scripts/check_clocks.py | insertion and skew through the hierarchy, ADC port skew, ctl_clk to core_clk at the bridge, the shift pin window at each channel, at three corners, with the earliest and latest registers of each set |
| check-hold-area | scripts/check_hold_area.py | hold-buffer area of each level against its standard-cell area |
| check-flat-timing | scripts/check_flat_timing.py | timing of the top with every channel's netlist and SPEF, three corners, both modes |
| check-scan | scripts/check_scan.py | a shift simulation through every chain |
| check-xprop | scripts/check_xprop.py | four-state reset simulation of both levels in Icarus |
| check-utilization | scripts/check_floorplan.py | the channel's utilization and floorplan targets on its final database |
| check-constraints | scripts/check_constraints.py | every clock, case, exception, latency and budget of the SDC files against the constraints reference, each with a reason (also in CI) |
| hold-report | scripts/hold_report.py | hold cells per level with the ADC port delay cells apart, and hold slack in both modes at three corners |
| compare-views | scripts/compare_views.py | the top's timing on the channel's views against flat timing, per corner and mode |
| check-antenna | scripts/check_antenna.py | antenna ratios in each level's whole GDS by the kit's deck, with no credit for a diode that only a higher metal joins (not part of make signoff; self-test in CI) |

scripts/gds_digest.py (no make target) gives the MD5 of a GDS file with
the date fields of its library and cell headers left out, so that two
streams of one layout compare equal; it fails on a file that ends inside a
record.

The ctl_clk divider (u_ctl_div) is clocked from an early tap of core_clk by
design, so check-clocks reports it apart from the core_clk skew.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface reference, integration notes, constraints reference, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | benches of both levels, four-state and scan benches |
| model/ | reference model and case generators |
| tests/cases/ | generated stimulus and expected records |
| constraints/ | SDC per level and mode |
| flow/ | ORFS configuration and Tcl hooks of both levels, project checks |
| scripts/ | CI steps and project checks |
| signoff/ | sign-off configurations, the specification's limits, pending items |
| runs/ | run table, run records, pictures, runs/signoff.csv |

## What is closed and open

Closed: specification, interface reference, constraints reference and
design review (C1 to C7); full RTL of both levels, frozen; benches of both
levels from the specification, with gate-level runs on the synthesized and
final netlists; scan at both levels (20 chains); clock trees of both levels
with their own balancing and alignment scripts; routed GDS of both levels;
release 1.0: both levels SIGNOFF PASS in recorded and release runs on one
clean build of f56690a, with every project check passing on it
(runs/release_1.0.rst); the hold-cell budget and the hold-buffer report of
both levels; the hand-off set (make views, with a manifest), the
constraints tables and the integration notes. signoff/pending is empty.

Release 1.1 (revision 1.1): one `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of 49f1887 built release 1.0's levels, the ECO
(`make top-eco1`, flow/ccp_top/eco_cones.py and eco.tcl) on release 1.0's
routed top, the sign-off runs of all three configurations, every project
check on both top databases and the hand-off set, with no mark; the ECO
configuration ended SIGNOFF PASS with 31 checks, [frozen] and the ECO
goals among them, and `signoff run --release` on the same build ended
SIGNOFF PASS with 32 checks (record 17 of 17) (runs/release_1.1.rst). The channel's release run on the same build ended
SIGNOFF PASS with 30 checks (record 17 of 17). Before it, the ECO had been
signed off on release 1.0's own build, without the diode (31 checks
recorded, 32 in its release run) and with it (run ccp_top_eco1_diode);
runs/ccp_top_eco1.rst.

Open in release 1.0, found by the project's antenna check
(scripts/check_antenna.py, not a sign-off check and not part of make
signoff): release 1.0's top has one net over the kit's antenna ratio in
its GDS, axi_araddr[3] into the delay cell hold3728, at a cumulative ratio
of 201.9 through Metal5 against 200, with no diode on the net
(runs/release_build2.rst). signoff's antenna check reads the router's
view and passes it. Release 1.0 is left as released; release 1.1 carries a
diode on the net and its GDS passes the check (run on the GDS of
ccp_top_eco1_diode, which equals release 1.1's but for its date records,
scripts/gds_digest.py). The channel's GDS passes.

Closed on the way there, each from a cause found in the reports:

- The scan data ports carried func paths that the two levels and the flat
  run budgeted apart (scan_out[0] output -0.113 ns at the top, flat func
  setup -0.80 ns from scan_in[0], flat func hold -0.045 ns at
  scan_out[18]). Every scan data port now passes an AND gate with
  test_mode at the top, so case analysis leaves it without a path in func
  (the specification, section RTL freeze, gives the RTL change).
- In shift the top reached each channel's adc_dclk pin about 2.4 ns after
  its core_clk pin, while the channel signed off both pins at once, so flat
  shift hold missed by 1.30 ns. The channel's shift constraints now carry a
  0.3 ns window between its pins, and the top holds each channel's pins
  within it by a shift mux at each core_clk pin whose shift input takes its
  own delay cells, measured on the routed top (0.091 ns worst at the slow
  corner in release 1.0).
- core_clk skew within a channel (0.628 ns against 0.6 at the slow corner
  in ccp_channel_eco4): the spread lay between the channel's 52 clock-gate
  groups, since the tree builder misjudges the delay below each gate by up
  to 0.35 ns. Of three attempts, delay cells ahead of the early gates in
  the ECO stage met it (ccp_channel_eco6 0.474 ns, release 1.0 0.460 ns;
  runs/ccp_channel_skew.rst).
- core_clk skew across levels (0.955 ns against 0.8 at the slow corner in
  ccp_top_route11): the placement estimate that balances the top's leaf
  groups after the tree reads the top's tree 0.4 to 1.05 ns late, by
  branch. The top's leaf groups are now measured on the routed top with
  extraction, and each that lands more than 0.65 ns before the latest
  channel register gets a delay cell in the tree's database before the
  next route (ccp_top_route12 0.683 ns, release 1.0 0.760 ns;
  runs/ccp_top_route12.rst).
- The first clean build, of 15c9e0f (runs/release_build1.rst), missed three
  items that the databases signed off before it had passed: the channel's
  clock-pin slew (188 ps against 150 at typical) and one SRAM input slew
  (0.605 ns against 0.595), both from the ECO stage, and the top's shift
  hold (-0.155 ns slow) on the readout pointer's crossing into link_clk.
  The ECO stage now buffers far clock loads in groups within 150 um and
  resizes weak SRAM input drivers (release 1.0: 141 ps, 0.399 ns before the
  reroute), and the top is measured on its first and second routes, with a
  delay cell ahead of each data pin within 0.1 ns of a shift hold miss, and
  routed a third time (release 1.0: two such cells, shift hold met).

Thin margins in release 1.0, all met: the top's hold at the rdo_data[8]
output in shift at the fast corner (+0.007 ns, an output budget; +0.074 ns
between registers); the channel's shift hold at the scan_out[0] output at
the fast corner (+0.015 ns; +0.075 ns between registers); core_clk skew
across levels at the slow corner (0.760 ns against 0.8), since the third
route of the top is not measured before sign-off.

Not run: the kit's extra DRC rules at the top (they run in the channel's
whole run; at the top, extra0 and extra4 outran the command's 180-minute
time-out on ccp_top_route6), and the kit's density rules at either level
(decks.density is not set; the flow places filler cells but draws no metal
fill).

Weaknesses found and listed: the RTL benches start from zeros, so only the
gate-level runs, which start from random states, see power-on effects; the
channel-level bench covers no withdrawn readout word, which the top bench
covers (C7). Flat timing carries the channel's four clock-to-clock
exceptions of func mode into the flat run; its 1,127 drivers without
parasitics drive no pin, and 883 nets are partly annotated (the boundary
nets, whose two halves come from the two levels' SPEF). Flat timing reads the
top's shift constraints in the flat design, where at_mean_arrival picks its
scan_clk reference pin among the channels' registers too, so the output
budgets in shift take another reference than in the top's sign-off: at
rdo_data[8] flat timing reads 0.065 ns more hold at the fast corner (the
top's sign-off figure, +0.007 ns, is the one that counts). The ECO stage
repairs func hold only; shift hold rests on the channel's flow before it
(+0.015 ns fast at the scan_out[0] output budget in release 1.0). The
lifts of the top's leaf groups are placed after the top's hold repair,
which ran on placement estimates; sign-off and flat hold are met on the
routed result. The top has no routed-database ECO stage, so its
measurements route the top again (three routes in make signoff). Mutants that
survive, with the reason each is not caught at the ports (equivalent under
the reset synchronizers' latency, ranges the ring cannot reach, or timing
only): channel ccp_reader.sv:109, u_reader.u_head_sync.stage2 reset,
ccp_release.sv:29, ccp_cluster_finder.sv:257 and ccp_marker.sv:386; top
ccp_counters.sv:17, ccp_pass.sv:288 inside u_ch3 (caught at the channel
level), ccp_sync.sv:13 (u_ch1.u_run_sync.stage2 never reset) and, first seen in
ccp_top_route12's draw and again in release 1.0, ccp_marker.sv:434 inside u_ch2 (decision_load
stuck at 1 on flagged and flag_word, argued equivalent, not proved: their
next state is idempotent while stage 3 holds a word). The top
bench's workload run at an adc_dclk of 24 ns and the channel bench's
slow_adc run drive adc_dclk outside the specification's 125 MHz, to make
the passes wait for their words. The survivors of release 1.0 are the
same mutants as those of ccp_channel_eco6 and ccp_top_route12, and revision
1.1's top has the same four.

Weaknesses of revision 1.1: the mutant draw of its sign-off run places
none of its 50 mutants in the changed logic; three mutants made by hand in
scratch copies (rdo_full's inverter removed, the bit at position 3, used[5]
for used[6]) fail the rdo_full run, but they are not sign-off results. The
bench checks that rdo_full reads 0 after core_rst_n and during and after
link_rst_n, which release 1.0 also passes, so those checks catch only a bit
that fails to clear. The ECO's worst setup path is release 1.0's, u_ch1's
cfg_rdata[13] into the bridge, and lost 0.062 ns (+0.202 to +0.140) to the
capacitance of the new wires beside its nets, though none of its cells
changed. The [frozen] except table names the 35 removed cells of release
1.0's database, so a rebuild of release 1.0 that names its cells otherwise
fails the frozen check until the table follows. eco_cones.py matches nets of
the new cones to existing nets by structure and by 4,096 random patterns;
the sign-off equivalence check proves the result, so a false match would
fail there, not pass. It handles changed register and macro inputs only: a
changed output port or a new register stops it with an error. ECO1_DIODE_PINS names release 1.0's cell hold3728, as the except
table names its removed cells. The antenna check edits the kit's deck by
text at run time and stops with an error if the deck's text changes; its
report is only as good as the deck's own net tracing, and it has been run
on the channel, on release 1.0's top and on the two ECO databases only,
not by make signoff. In make signoff, `make -j 3` of the three lanes
starts the ECO only once release 1.0's checks have left it a job slot (10
minutes late in the release 1.1 build).
