# Sieradz-CCP

Sieradz-CCP is the four-channel cluster-counting and timing processor of a
drift-chamber readout ASIC, in IHP SG13G2 at 133 MHz (slow corner, 1.08 V,
125 C). Four hardened channel partitions (ccp_channel) register eight ADC
samples per clock, keep 64-word windows around threshold crossings in three
two-port SRAMs, smooth and difference the samples, and mark ionization
clusters by template subtraction. The top (ccp_top) holds the AXI4-Lite
registers, the 4:1 arbiter, drift-distance conversion, the record packer and
the readout FIFO. There are 18 SRAM macros in all.

<img src="runs/ccp_top_eco1.png" width="560" alt="ccp_top of release 1.1, routed on the L-shaped die, the four channels along the south edge, the ECO's cells in red">

## Targets and results

Release 1.1 (commit 49f1887) is the newest signed-off release. Every level
ended SIGNOFF PASS in one `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout and in `signoff run --release` on that build, and every project
check passed (runs/release_1.1.rst). "release-1.1 channel" and "release-1.1
top" are its recorded runs of the channel and of the ECO configuration
(runs/signoff.csv), and "release-1.1 checks" its project checks (on release
1.0's databases where a row says channel, on the ECO database where it says
top). The channel is release 1.0's.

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

Revision 2.0 is not signed off yet. It has revision 1.1's function in the
RTL (ID 0x4343_5003), spare-cell groups at both levels, the kit's antenna
deck as shipped in make signoff, shift-mode hold margins at output ports and
a skew gate before the top's sign-off run, and the repairs of its reset
assertions and of the ctl_clk_out divider (the specification, section RTL
freeze). `make signoff` at the head of this repository builds revision 2.0.
Its third clean build (commit 17937b6,
[runs/revision_2.0_build3.rst](runs/revision_2.0_build3.rst)) failed the
channel's sign-off run on slack alone and the top's on levels alone; the
first and second clean builds are in
[runs/revision_2.0_build1.rst](runs/revision_2.0_build1.rst) and
[runs/revision_2.0_build2.rst](runs/revision_2.0_build2.rst), the trial
build before them in
[runs/revision_2.0_trial.rst](runs/revision_2.0_trial.rst). The
specification's section Spare cells gives the groups (channel 20 groups, 580
cells, 7,910 um2; top 16 groups, 464 cells, 6,328 um2) and their ties.
Releases 1.0 and 1.1 are built from their own commits, in a clean clone with
an empty build folder: `git checkout 49f1887` (f56690a for release 1.0),
then `make signoff SIGNOFF_FLAGS=--record` and `make release-runs`. Their
builds, earlier runs and closed items are in
[runs/history.rst](runs/history.rst), and every run is in
[runs/runs.rst](runs/runs.rst).

## Tools

The project needs, on PATH: `signoff` (the project's sign-off command; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
$FLOW_HOME, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, GNU
make, Python 3, and the IHP SG13G2 kit in $PDK_ROOT.

## Build and test

    make ci              # the test command that .ci/run calls
    make bench           # benches of both levels through signoff
    make signoff         # both levels from RTL to GDS, signoff run, project checks (hours)
    make release-runs    # signoff run --release of both levels on build/
    make views           # hand-off set in build/handoff, with a manifest
    make -k check-all    # the project's own checks
    make top-drc-extra   # the top's DRC with the kit's extra rules, a run of its own

`make ci` runs the function checks of both levels (lock, design, bench,
coverage, mutants), the constraints table, the proof of the reader's
decrement and its probe, the antenna self-tests, the channel flow through
placement with its floorplan and scan check, and
`signoff run --early` at both levels. `make signoff` builds the channel,
whose routed database `make channel-eco` repairs on its extraction and
routes again (runs/ccp_channel_eco.rst), then the top on the channel's
views. The top is routed three times, and once more if `make top-skew-gate`
reads skew across levels above 0.75 ns. The sign-off runs, the project's
checks and the antenna checks follow, then `make views`. A failing run or
check leaves a mark in build/signoff_marks, and make signoff fails at the
end if any mark stands. With `SIGNOFF_FLAGS=--record` it writes
runs/signoff.csv, which the release runs compare with. Stages can be rerun
alone (`make channel-cts`, `make top-route`, `make top-picture`).

## Own checks

The project's scripts measure what `signoff` does not. Each was seen to fail
on a bad input (runs/checks_*.rst).

| Make target | Script | Measures |
|---|---|---|
| check-clocks | scripts/check_clocks.py | insertion and skew through the hierarchy, ADC port skew, ctl_clk to core_clk at the bridge, the shift pin window, at three corners (u_ctl_div hangs on an early core_clk tap by design and is reported apart) |
| top-skew-gate | scripts/skew_gate.py | skew across levels on the top's final route, against 0.75 ns, then 0.8 ns after one more route |
| check-hold-area, hold-report | scripts/check_hold_area.py, scripts/hold_report.py | hold-cell area per level, ADC port delay cells apart, and hold slack in both modes at three corners |
| check-flat-timing, compare-views | scripts/check_flat_timing.py, scripts/compare_views.py | the top with every channel's netlist and SPEF, three corners, both modes, and against the top's timing on the channel's views |
| check-scan | scripts/check_scan.py | a shift simulation through every chain, spare registers listed apart; a copy with a spare register stitched in must fail |
| check-xprop | scripts/check_xprop.py | four-state reset simulation of both levels in Icarus |
| check-utilization | scripts/check_floorplan.py | the channel's utilization and floorplan targets on its final database |
| check-constraints | scripts/check_constraints.py | every SDC command against the constraints reference, each with a reason |
| (CI steps reader_decrement, reader_decrement_probe) | scripts/prove_reader_decrement.py | the reader's decrement, built from kept group and prefix nets, against current_time[31:6] - 1 for every input (yosys); the probe proves a wrong variant and must fail |
| check-antenna-channel, check-antenna-top | scripts/check_antenna.py | the kit's antenna deck as shipped on each level's whole GDS |
| check-antenna-margin-channel, check-antenna-margin-top | scripts/check_antenna_margin.py | the router's antenna ratios, held below the kit's limits by the repair margin of flow/antenna_repair.tcl |

## Open, not run and weak

- Revision 2.0 is not signed off. Its third clean build (commit 17937b6,
  runs/revision_2.0_build3.rst):
  - The channel's sign-off run passed 28 checks and failed slack: func setup
    -0.109 ns at the slow corner, u_finder.u_marker/s2_triple[0] to
    s3_remainder[4], 2 of 7,539 endpoints. The ECO stage's sizing had
    brought the path to +0.212 ns on the routed wires; routing every wire
    again cost it 0.32 ns.
  - The top's sign-off run passed 29 checks, gatesim (22 of 22) and slack
    among them, and failed levels, with the channel.
  - Project checks: check-flat-timing failed on the channel's path
    (-0.108 ns). check-clocks passed with the channel's core_clk skew at
    0.599 ns slow against 0.6, because the clock-gate balance had counted
    the spare registers and lifted nothing. Every other check passed.
- Flow changes after that build, judged on copies of its databases and not
  yet through a clean build (runs/revision_2.0_build3.rst):
  - The ECO stage's setup margin is 0.5 ns, and its clock-gate balance
    leaves spare registers out and lifts only groups that break the skew
    target (commit 2e263ad). On the third build's filled route:
    +0.076 ns and core_clk skew 0.483 ns slow (ccp_channel_eco_margin1).
    That channel's sign-off run failed electrical alone, on one xnor2_1
    output at 2.624 ns of slew against 2.507.
  - The ECO stage gives an output over 1.8 ns of slew a stronger cell or a
    buffer (commit c5bc480). On the same filled route, that stage's channel
    ended SIGNOFF PASS with 30 checks (setup +0.055 ns slow, hold
    +0.054 ns fast shift), core_clk skew 0.472 ns slow
    (ccp_channel_eco_slew1, a trial, not recorded).
  - The antenna margin repair places a far diode again beside its pin
    (commit cccc042): on the second build's top it cleared the one pin left
    at 0.978 of its limit (ccp_top_antenna1).
  - The top keeps cells out of the north end of the column west of u_ch0
    (commit d7e5a09): a top on ccp_channel_eco_margin1's views had
    overflowed by 6 there at its second global route (ccp_top_trial3), and
    with the blockage routed globally without overflow (ccp_top_trial4).
  - The top of d7e5a09 on ccp_channel_eco_slew1's views (ccp_top_trial5)
    passed 30 checks of its sign-off run, levels, slack (+0.101 ns), DRC
    and LVS among them, and failed record, which a run without --record
    takes from release 1.1's figures (cell area, power and wire length
    have moved past its tolerances). Its project checks passed: skew
    across levels 0.734 ns slow, flat setup +0.056 ns.
  - None of these changes has been through a clean build, and neither
    `make release-runs` nor `make top-drc-extra` has run on revision 2.0.
- The top's DRC with the extra rules (`make top-drc-extra`) has not run on a
  revision 2.0 top built on the revision 2.0 channel. On the trial top
  (release 1.1's channel views) it ran from 19:18 and was stopped, unended,
  at 00:30: extra1 (LU.a) and extra2 (LU.d) passed with 0 markers after
  2 h 25 min and 2 h 2 min, extra0 ended after 3 h 3 min with no report,
  and extra3 to extra5 were still running (runs/revision_2.0_build1.rst).
- The top's post-route fixes (setup buffers, fast-corner hold cells, clock
  buffers at far loads) were tried on the trial top alone.

- Not run: the kit's density rules (no metal fill is drawn).
- The RTL benches start from zeros, so only gate-level runs see power-on
  effects. The channel bench has no withdrawn readout word, which the top
  bench covers (C7). The rdo_full checks after a reset catch only a bit
  that fails to clear. The top bench's workload run (adc_dclk at 24 ns) and
  the channel bench's slow_adc run are slower than the specification's
  125 MHz, so that the passes wait for their words.
- Flat timing carries the channel's four func clock-to-clock exceptions and
  has 883 partly annotated boundary nets. In shift it takes its scan_clk
  reference among the channels' registers too, so it reads 0.065 ns more
  hold at rdo_data[8] (fast, release 1.0) than the top's sign-off, which
  is the figure that counts.
- The channel's ECO stage repairs func hold and delays output ports near a
  shift hold miss, so shift hold between registers rests on the flow before
  it. The top's leaf-group lifts come after its hold repair, and each
  measurement routes the top again.
- Nine mutants survive in release 1.1 (five in the channel, four in the
  top), each argued invisible at the ports. ccp_marker.sv:434 is argued
  equivalent but not proved. runs/history.rst lists them.
