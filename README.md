# Sieradz-CCP

Sieradz-CCP is the four-channel cluster-counting and timing processor of a
drift-chamber readout ASIC, in IHP SG13G2 at 133 MHz (slow corner, 1.08 V,
125 C). Four hardened channel partitions (ccp_channel) register eight ADC
samples per clock, keep 64-word windows around threshold crossings in three
two-port SRAMs, smooth and difference the samples, and mark ionization
clusters by template subtraction. The top (ccp_top) holds the AXI4-Lite
registers, the 4:1 arbiter, drift-distance conversion, the record packer and
the readout FIFO. There are 18 SRAM macros in all.

<img src="runs/ccp_top_final.png" width="560" alt="ccp_top of release 2.0, routed on the L-shaped die, the four channels along the south edge">

## Targets and results

Release 2.0 (built from commit 40948df) is the newest signed-off release.
One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout with an
empty build folder ended SIGNOFF PASS at both levels with every project
check passing, and `signoff run --release` passed at both levels on that
build (runs/release_2.0.rst). Both levels are built from RTL. "release-2.0
channel" and "release-2.0 top" are its recorded sign-off runs
(runs/signoff.csv), and "release-2.0 checks" the project's checks in the
same make signoff.

| Target | Required | Measured | Run |
|---|---|---|---|
| Subtract-retest loop | at most 8 cycles | 8 | release-2.0 channel, bench_max_loop_cycles |
| Window with 16 subtractions | at most 192 cycles | 192 | same, bench_max_window_cycles |
| Benches on RTL | pass | channel 16 of 16 items, top 17 of 17 | release-2.0 channel, release-2.0 top |
| Gate-level simulation | pass | channel 24 of 24 items, top 22 of 22 | release-2.0 channel, release-2.0 top |
| Mutants | 85% of 30, 70% of 20 | channel 27 of 30, 18 of 20; top 29 of 30, 18 of 20 | release-2.0 channel, release-2.0 top |
| Coverage | 90% lines and branches | channel 99.74% / 99.37%, top 99.68% / 99.03% | release-2.0 channel, release-2.0 top |
| Channel setup, slow corner | met | +0.055 ns (u_finder.u_marker, s2_remainder[0] to s3_remainder[4]) | release-2.0 channel |
| Channel hold, all corners | met | met (+0.054 ns fast shift at the scan_out[0] output; +0.078 ns fast shift and +0.082 ns fast func elsewhere) | release-2.0 channel |
| Channel clocks, pin slew, capacitance | pass | pass (worst clock-pin slew 101 ps, typical) | release-2.0 channel |
| Channel DRC, LVS | clean | the kit's main and extra rules 0 violations, LVS clean | release-2.0 channel |
| Channel static IR drop | 2.0% | 0.0975% | release-2.0 channel |
| Channel power, workload | | 35.65 mW | release-2.0 channel |
| Channel die area | at most 1,688,000 um2 | 1,687,806 um2 | release-2.0 channel |
| Channel utilization | 52% | 55.3% with spare cells, 54.8% without (538,859 um2 cells, 381,980 um2 macros) | release-2.0 checks (utilization) |
| Spare cells | 20 groups in the channel, 16 at the top | channel 580 cells, 7,911 um2 (1.47% of its cell area); top 464 cells, 6,329 um2 (3.20%) | release-2.0 checks (hold-area, utilization) |
| Top setup, slow corner | met | +0.101 ns (u_ch2 rec_valid to rec_ready) | release-2.0 top |
| Top hold | met | met at every corner and mode (+0.038 ns fast shift in the bridge; +0.085 ns fast func) | release-2.0 top |
| Top clocks, pin slew, capacitance, fanout, port buffers | pass | pass | release-2.0 top |
| Top routing, LVS, levels | clean | router 0 violations, routing, LVS and levels pass | release-2.0 top |
| Top DRC | clean | the kit's main rules 0 violations (the channels as black boxes, passed in their own run); extra rules sets 1, 2, 3 and 5: four M2.d markers, the channels' Via2 pads without their wire in the black-boxed GDS (pending, 'tool:'), 0.901 to 2.061 um2 on the whole GDS; sets 0 and 4 not ended | release-2.0 top; top-drc-extra |
| Antenna, the kit's deck on each whole GDS | no marker | 0 markers at each level; no net within the repair margin | release-2.0 checks (antenna, antenna-margin) |
| Top static IR drop | 1.0% | 0.096% | release-2.0 top |
| Top power, whole chip at the workload | | 151.04 mW (each channel counted with its own run's 35.65 mW) | release-2.0 top |
| Top die area | at most 10,949,000 um2 | 10,948,780 um2 | release-2.0 top |
| Core and ADC clock insertion through the hierarchy | at most 5.1 ns | core_clk 4.172 ns (the top's u_regfile), adc_dclk 2.989 ns (u_ch0), slow corner | release-2.0 checks (clocks) |
| Skew within a channel | 0.6 ns | 0.472 ns slow, 0.292 ns typical, 0.222 ns fast | release-2.0 checks (clocks) |
| Skew across levels | 0.8 ns | 0.734 ns slow, 0.460 ns typical, 0.317 ns fast | release-2.0 checks (clocks) |
| Shift pin window, adc_dclk against core_clk at each channel | 0.3 ns | 0.044 ns slow, 0.029 ns typical, 0.024 ns fast | release-2.0 checks (clocks) |
| ADC port register skew | 0.5 ns | 0.360 ns slow | release-2.0 checks (clocks) |
| ctl_clk to core_clk at the bridge | 0.8 ns | 0.420 ns slow | release-2.0 checks (clocks) |
| Hold buffers | under 10% per level | channel 6.30% (ADC port delay cells counted in), top 2.79%; spare cells never counted | release-2.0 checks (hold-area, hold-report) |
| Flat timing, slow, typical and fast, both modes | met | met: func setup +0.056 ns slow (inside u_ch3), hold +0.235 ns slow, +0.032 ns fast shift | release-2.0 checks (flat timing) |
| Scan shift | every chain | all 20 chains shift, 15,579 of 15,579 scan flops; spare registers left out | release-2.0 checks (scan) |
| Reset four-state simulation | no unknown control output | 0 of 5 (channel), 0 of 11 (top) | release-2.0 checks (xprop) |
| Constraints table against the SDC | every command with a row and a reason | pass | release-2.0 checks (constraints) |

Revision 2.0 has revision 1.1's function in the RTL (ID 0x4343_5003),
spare-cell groups at both levels, shift-mode hold margins at output ports,
a skew gate before the top's sign-off run, and the repairs of its reset
assertions and of the ctl_clk_out divider (the specification, section RTL
freeze). The specification's section Spare cells gives the groups and their
ties. The three clean builds before this one, which failed, and the trials
between them are in runs/revision_2.0_build1.rst to
runs/revision_2.0_build3.rst. Releases 1.0 and 1.1 are built from their
own commits, in a clean clone with an empty build folder: `git checkout
49f1887` (f56690a for release 1.0), then `make signoff
SIGNOFF_FLAGS=--record` and `make release-runs`. Their builds, earlier runs
and closed items are in [runs/history.rst](runs/history.rst) and
[runs/release_1.1.rst](runs/release_1.1.rst), and every run is in
[runs/runs.rst](runs/runs.rst).

eco/eco1 keeps release 1.1's functional ECO on release 1.0's routed top,
which revision 2.0's RTL no longer needs: its RTL and bench patches, and
under eco/eco1/stage its scripts, make rules and sign-off configuration as
they stand at commit 49f1887, where make signoff runs them. At the head
nothing builds or tests them.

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
    make check-drc-extra-markers  # that run's minimum-area markers on the whole GDS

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
| check-drc-extra-markers | scripts/check_min_area_markers.py | each minimum-area marker of make top-drc-extra, measured on the top's whole GDS with the channels' layout; stands in for the drc check's rule M2.d, which signoff/pending lists (runs/checks_min_area_markers.rst) |

## Open, not run and weak

- The top's DRC with the kit's extra rules (`make top-drc-extra`) ran on
  the top of trial ccp_top_trial5, whose GDS equals release 2.0's but for
  its date records. Sets 1, 2, 3 and 5 ended within 52 minutes of their
  start, and set 5 found four M2.d markers that come from the channels'
  black boxes (runs/checks_min_area_markers.rst). Sets 0 and 4 were still
  running after 4 h 51 min, so the top's DRC with the extra rules is not
  complete.
- signoff/pending lists two rows. One is for the configuration
  ccp_top_drc_extra alone: the four M2.d markers above, whose reason begins
  'tool:', and for which make check-drc-extra-markers stands in. The other,
  top_drc_extra, is the project's own row for sets 0 and 4, which have no
  result.
- The channel's ECO stage routes every signal wire again after its repair.
  That moved the worst path by up to 0.32 ns in the third clean build, so
  the stage repairs to a 0.5 ns margin, and release 2.0's channel keeps
  +0.055 ns at sign-off. A larger move would need another route.
- Skew across levels is 0.734 ns at the slow corner, 0.016 ns under the
  0.75 ns at which the skew gate routes the top a fourth time, and 0.066 ns
  under the specification's 0.8 ns.
- The top's clock reaches u_ch1's and u_ch2's adc_dclk pins at 0.95 ns, not
  the 1.2 ns that the channel's adc_data input budget assumes, so the
  latest data can reach those channels 0.25 ns after the budget's end. The
  top's sign-off run and flat timing time these paths whole and pass them
  (the integration notes, Port budgets).
- Not run: the kit's density rules (no metal fill is drawn).
- The RTL benches start from zeros, so only gate-level runs see power-on
  effects. The channel bench has no withdrawn readout word, which the top
  bench covers (C7). The rdo_full checks after a reset catch only a bit
  that fails to clear. The top bench's workload run (adc_dclk at 24 ns) and
  the channel bench's slow_adc run are slower than the specification's
  125 MHz, so that the passes wait for their words.
- Flat timing carries the channel's four func clock-to-clock exceptions and
  has 884 partly annotated boundary nets. In shift it takes its scan_clk
  reference among the channels' registers too, so its fast shift hold
  (+0.032 ns at scan_in[16]) differs from the top's sign-off (+0.038 ns in
  the bridge), which is the figure that counts.
- The channel's ECO stage repairs func hold and delays output ports near a
  shift hold miss, so shift hold between registers rests on the flow before
  it. The top's leaf-group lifts come after its hold repair, and each
  measurement routes the top again.
- Eight mutants survive in release 2.0 (five in the channel, three in the
  top), the same as in release 1.1, each argued invisible at the ports
  (runs/history.rst). The command sets aside ccp_marker.sv:434, which is
  argued equivalent but not proved, and ccp_smoother.sv:238.
