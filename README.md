# Sieradz-CCP

Sieradz-CCP is the four-channel cluster-counting and timing processor of a
drift-chamber readout ASIC, in IHP SG13G2 at 133 MHz (slow corner, 1.08 V,
125 C). Four hardened channel partitions (ccp_channel) register eight ADC
samples per clock, keep 64-word windows around threshold crossings in three
two-port SRAMs, smooth and difference the samples, and mark ionization
clusters by template subtraction. The top (ccp_top) holds the AXI4-Lite
registers, the 4:1 arbiter, drift-distance conversion, the record packer and
the readout FIFO. There are 18 SRAM macros in all.

![ccp_top routed on the L-shaped die, the four channels along the south edge](runs/ccp_top_final.png)

![ccp_channel routed, macros on the west edge](runs/ccp_channel_final.png)

**Status: not signed off as built from a clean checkout.** The
databases ccp_channel_eco6 and ccp_top_route12 end SIGNOFF PASS at both
levels and pass every project check. A release build of commit 15c9e0f
from a clean checkout with an empty build folder, one make signoff, built
a different channel (its tree step now reads the rewritten shift
constraints) and missed three items: the channel's clock-pin slew (188 ps
against 150 at typical) and one SRAM input slew (0.605 ns against 0.595 at
slow), both from the channel's ECO stage, and the top's shift hold
(-0.155 ns slow, -0.005 ns typical) on the readout pointer's crossing into
link_clk (runs/release_build1.rst). The flow now carries a fix for each,
and each fix passed the failing checks in a trial on a copy of the clean
build's databases (partial sign-off runs); a clean build with the fixes has
not been run. Release 1.0 is not released, and signoff/pending lists the
misses of the clean build. Both levels are routed to GDS and `signoff run` was run to its
end on the whole of each level, in both modes, with --record. The channel
(ccp_channel_eco6: the routed ccp_channel_route13 with the routed-database
ECO stage and its clock-gate balance) ends **SIGNOFF PASS** with 29 checks,
among them DRC with the kit's extra rules, LVS, IR, electrical, clocks,
gate-level simulation and equivalence; setup +0.032 ns, hold +0.004 ns
(fast, shift, at the scan_out[0] output budget). The top (ccp_top_route12,
on the channel's views) ends **SIGNOFF PASS** with 30 checks, among them
levels, DRC with the kit's main rules, LVS, IR, power, clocks, electrical,
gate-level simulation, equivalence and the die-area goal; core_clk setup
+0.027 ns, hold met at every corner and mode (+0.048 ns, fast shift). The
project's checks on the same databases pass: clock insertion and skew
through the hierarchy (core_clk skew within a channel 0.474 ns and across
levels 0.683 ns at the slow corner), the shift pin window, flat timing at
every corner and mode, hold cells, the hold-buffer report, scan,
four-state reset, utilization and the constraints table. The top's DRC
leaves out the kit's extra rules, as a release of over 10,000 cells does:
on the whole top two of them had run past the command's time-out
(ccp_top_route6). The RTL is frozen (see the specification, section RTL
freeze, for the changes made since and their reasons).

## Targets and results

Figures come from the runs named in the last column; records are in runs/
(runs.rst has the table of runs). Sign-off figures are those of `signoff
run` on ccp_channel_eco6 and ccp_top_route12; the project's checks ran on
the same databases. The databases were built stage by stage with the make
targets that `make signoff` runs, at commit 15c9e0f for the top (from
synthesis, on eco6's views). eco6 is the ECO stage with the clock-gate
balance (CHANNEL_ECO_GATE_BALANCE=1, the default since 15c9e0f), run at
commit e8e0728 on ccp_channel_route13, which was built from an empty build
folder at commit 2cc8ebb with the shift constraints of 30dd901. The shift
constraints were rewritten since (37a3fda), and the channel's tree step
reads them, so a clean build of the current commit builds another channel
(runs/release_build1.rst). runs/signoff.csv holds both levels' figures of
the whole runs of eco6 and route12.

| Target | Required | Measured | Run |
|---|---|---|---|
| Subtract-retest loop | at most 8 cycles | 8 | channel sign-off, bench_max_loop_cycles (ccp_channel_eco6) |
| Window with 16 subtractions | at most 192 cycles | 192 | same, bench_max_window_cycles |
| Benches on RTL | pass | channel 15 of 15 items, top 16 of 16 | ccp_channel_eco6, ccp_top_route12 |
| Gate-level simulation | pass | channel 22 of 22 items, top 20 of 20 | ccp_channel_eco6, ccp_top_route12 |
| Mutants | 85% of 30, 70% of 20 | channel 27 of 30, 18 of 20; top 29 of 30, 17 of 20 | ccp_channel_eco6, ccp_top_route12 |
| Coverage | 90% lines and branches | channel 99.7% / 99.4%, top 99.7% / 99.0% | ccp_channel_eco6, ccp_top_route12 |
| Channel setup, slow corner | met | +0.032 ns (u_smoother) | ccp_channel_eco6 |
| Channel hold, all corners | met | met (+0.004 ns, fast shift, scan_out[0] output; +0.099 ns between registers) | ccp_channel_eco6 |
| Channel clocks, pin slew, capacitance | pass | pass | ccp_channel_eco6 |
| Channel DRC, LVS | clean | DRC deck with the extra rules 0 violations, LVS clean | ccp_channel_eco6 |
| Channel static IR drop | 2.0% | 0.064% | ccp_channel_eco6 |
| Channel power, workload | | 35.0 mW | ccp_channel_eco6 |
| Channel die area | at most 1,688,000 um2 | 1,687,806 um2 | ccp_channel_eco6 |
| Channel utilization | 52% | 54.7% (529,110 um2 cells, 381,980 um2 macros) | ccp_channel_eco6, check-utilization |
| Top setup, slow corner | met | +0.027 ns (u_regfile counter_channel into the bridge) | ccp_top_route12 |
| Top hold | met | met at every corner and mode (+0.048 ns fast shift, +0.079 ns fast func) | ccp_top_route12 |
| Top clocks, pin slew, capacitance, port buffers | pass | pass | ccp_top_route12 |
| Top routing, LVS, levels | clean | router 0 violations, routing, LVS and levels pass | ccp_top_route12 |
| Top DRC | clean | the kit's main rules: 0 violations (the channels as black boxes, passed in their own run); extra rules not run at the top | ccp_top_route12 |
| Top static IR drop | 1.0% | 0.088% | ccp_top_route12 |
| Top power, whole chip at the workload | | 146.2 mW (each channel counted with its own run's 35.0 mW) | ccp_top_route12 |
| Core and ADC clock insertion through the hierarchy | at most 5.1 ns | core_clk 4.17 ns (the top's own registers), adc_dclk 3.08 ns at most, slow corner | check-clocks |
| Skew within a channel | 0.6 ns | 0.474 ns slow, 0.276 ns typical, 0.183 ns fast | check-clocks |
| Skew across levels | 0.8 ns | 0.683 ns slow, 0.409 ns typical, 0.268 ns fast | check-clocks |
| Shift pin window, adc_dclk against core_clk at each channel | 0.3 ns | 0.122 ns slow, 0.074 ns typical, 0.063 ns fast (u_ch3) | check-clocks |
| ADC port register skew | 0.5 ns | 0.335 ns slow | check-clocks |
| ctl_clk to core_clk at the bridge | 0.8 ns | 0.466 ns slow | check-clocks |
| Hold buffers | under 10% per level | channel 6.27% (512 ADC port delay cells counted in), top 3.52% | check-hold-area, hold-report |
| Flat timing, slow, typical and fast, both modes | met | met: func setup +0.027 ns slow, hold +0.233 ns slow, +0.048 ns fast shift; every driver with loads annotated | check-flat-timing |
| Scan shift | every chain | all 20 chains shift, 15,545 of 15,545 scan flops | check-scan |
| Reset four-state simulation | no unknown control output | 0 of 5 (channel), 0 of 11 (top) | check-xprop |
| Constraints table against the SDC | every command with a row and a reason | pass | check-constraints |

## Tools

The project needs, on PATH: `signoff` (the project's sign-off command; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
$FLOW_HOME, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, GNU
make, Python 3, and the IHP SG13G2 kit in $PDK_ROOT.

## Use

    make ci                       # the test command that .ci/run calls
    make bench                    # benches of both levels through signoff
    make signoff                  # both levels from RTL to GDS, signoff run, project checks (hours)
    make release-runs             # signoff run --release at both levels on the databases in build/
    make views                    # hand-off set of both levels in build/handoff, with a manifest
    make hold-report              # hold-buffer report of both levels in build/handoff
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
again on the second. Then come the hand-off set, the top's sign-off run beside the
project's checks, the constraints table check and the hold-buffer report,
and last flat timing and the comparison of abstract and flat timing. A
failing sign-off run or check leaves a mark in build/signoff_marks and the
rest goes on; make signoff ends with an error if any mark stands.
`make signoff SIGNOFF_FLAGS=--record` writes both sign-off runs' figures to
runs/signoff.csv, and `make release-runs` then runs `signoff run --release`
at both levels, which compares its figures with that record (the command
refuses --release and --record in one run). On this machine, shared with other runs, the channel took 63
minutes from synthesis to its routed database (ccp_channel_route13) and its
ECO stage about 40 minutes with three rounds of antenna repair
(ccp_channel_eco6), the top about 55 minutes from synthesis to its views
(ccp_top_route12); the channel's whole sign-off run took 34 minutes at -j 4
and the top's 54 minutes at -j 6.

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
the channel's sign-off (SIGNOFF PASS, ccp_channel_eco6), with its
routed-database ECO stage and clock-gate balance in make signoff; the top's
sign-off (SIGNOFF PASS, ccp_top_route12); every project check on the same
databases, among them core_clk skew within a channel and across levels,
the shift pin window and flat timing at every corner and mode; the
hold-cell budget and the hold-buffer report of both levels; the ADC port
and bridge skews; the channel's utilization; the hand-off set (make views,
with a manifest). These hold for eco6 and route12; the clean build of
15c9e0f misses three items (below).

Closed on ccp_channel_eco6 and ccp_top_route12, each from a cause found in
the reports (the skew figures held in the clean build too: 0.463 ns within
the channel and 0.661 ns across levels at the slow corner):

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
  own delay cells, measured again on the first route (0.122 ns worst at
  the slow corner, runs/ccp_top_route10.rst, runs/ccp_top_route12.rst).
- core_clk skew within a channel (0.628 ns against 0.6 at the slow corner
  in ccp_channel_eco4): the spread lay between the channel's 52 clock-gate
  groups, since the tree builder misjudges the delay below each gate by up
  to 0.35 ns. Of three attempts, delay cells ahead of the early gates in
  the ECO stage (ccp_channel_eco6) met it: 0.474 ns
  (runs/ccp_channel_skew.rst).
- core_clk skew across levels (0.955 ns against 0.8 at the slow corner in
  ccp_top_route11): the placement estimate that balances the top's leaf
  groups after the tree reads the top's tree 0.4 to 1.05 ns late, by
  branch, so that the groups landed 0.715 ns apart once routed. The top's
  leaf groups are now measured on the first route with extraction, and
  each that lands more than 0.65 ns before the latest channel register
  gets a delay cell in the tree's database before the second route:
  0.683 ns slow, 0.409 typical, 0.268 fast (runs/ccp_top_route12.rst).

Open, in signoff/pending with its figure (the clean build of 15c9e0f,
runs/release_build1.rst):

- Channel clock-pin slew, 188 ps at typical against 150 ps at
  u_reader.adjust: the ECO stage put one clock buffer at the centre of all
  far loads of a tree net, and u_reader.adjust lies far from the others.
  The ECO stage now puts one buffer at each group of far loads within
  150 um.
- Channel SRAM input slew, 0.605 ns at the slow corner against 0.595 ns at
  u_wave1's A_DIN[20], driven by a sg13g2_buf_4 repeater. The ECO stage now
  resizes a buffer that drives an SRAM input with more than 0.5 ns. Trial
  of both channel fixes on a copy of the clean build's routed channel:
  clocks, electrical and slack pass (worst clock-pin slew 141 ps typical,
  SRAM input slew 0.435 ns slow, setup +0.098 ns, hold +0.015 ns).
- Top shift hold, -0.155 ns slow and -0.005 ns typical, from
  u_rdo_write's published_gray into u_rdo_read's synchronizer: in shift
  the link_clk registers are aligned on the mean of the top's core_clk
  registers, u_rdo_write's group lands among the earliest of them, and the
  top's hold repair runs on placement estimates before the shift
  alignment is measured on the first route (whose session read -0.10 ns
  already), and the second route moved the link_clk registers 0.17 ns
  later than the first route read. make signoff now measures the top on
  its second route too and routes it a third time, and each measurement
  puts a delay cell ahead of every data pin within 0.1 ns of a shift hold
  miss. Trial on a copy of the clean build: the second measurement swapped
  one delay cell on the link_clk leg, and after the third route shift hold
  read +0.217 ns slow on that path (sign-off slack, clocks, electrical
  pass).

Release 1.0 waits on these: the next release build is one make signoff
SIGNOFF_FLAGS=--record from a clean checkout, then make release-runs.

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
nets, whose two halves come from the two levels' SPEF). The channel's
shift hold is thin at the fast corner (+0.004 ns in eco6, at the scan_out[0]
output budget; +0.099 ns between registers), and the ECO stage repairs func
hold only. The lifts of the top's leaf groups are placed after the top's
hold repair, which ran on placement estimates; sign-off and flat hold are
met on the routed result (+0.048 ns fast shift). The top has no routed-database ECO
stage, so its shift alignment routes the top a second time. Mutants that
survive, with the reason each is not caught at the ports (equivalent under
the reset synchronizers' latency, ranges the ring cannot reach, or timing
only): channel ccp_reader.sv:109, u_reader.u_head_sync.stage2 reset,
ccp_release.sv:29, ccp_cluster_finder.sv:257 and ccp_marker.sv:386; top
ccp_counters.sv:17, ccp_pass.sv:288 inside u_ch3 (caught at the channel
level), ccp_sync.sv:13 (u_ch1.u_run_sync.stage2 never reset) and, new in
ccp_top_route12's draw, ccp_marker.sv:434 inside u_ch2 (decision_load
stuck at 1 on flagged and flag_word, argued equivalent, not proved: their
next state is idempotent while stage 3 holds a word). The top
bench's workload run at an adc_dclk of 24 ns and the channel bench's
slow_adc run drive adc_dclk outside the specification's 125 MHz, to make
the passes wait for their words.
