# Sieradz-CCP

Sieradz-CCP is the four-channel cluster-counting and timing processor of a
drift-chamber readout ASIC, in IHP SG13G2 at 133 MHz (slow corner, 1.08 V,
125 C). Four hardened channel partitions (ccp_channel) register eight ADC
samples per clock, keep 64-word windows around threshold crossings in three
two-port SRAMs, smooth and difference the samples, and mark ionization
clusters by template subtraction. The top (ccp_top) holds the AXI4-Lite
registers, the 4:1 arbiter, drift-distance conversion, the record packer and
the readout FIFO. There are 18 SRAM macros in all.

![ccp_top placed on the L-shaped die](runs/ccp_top_place.png)

**Status: not signed off.** Both levels are synthesized, placed and globally
routed; neither is detail-routed yet, so no GDS exists and `signoff run` has
been run only in part (function, early constraint checks, crossings).
Open items are listed in signoff/pending and tb/pending.

## Targets and results

Figures come from the runs named in the last column (records in runs/), on
the commit that carries this README unless the record says otherwise.

| Target | Required | Measured | Run |
|---|---|---|---|
| Subtract-retest loop | at most 8 cycles | 8 | channel bench, workload (bench_max_loop_cycles) |
| Window with 16 subtractions | at most 192 cycles | 192 | channel bench, workload (bench_max_window_cycles) |
| Channel benches | BENCH PASS | 10 of 10 runs | signoff bench, lead_chbench_rb |
| Top benches | BENCH PASS | 8 of 8 runs | signoff bench, lead_topbench_div |
| Mutants, channel | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | signoff_chmut2 |
| Mutants, top | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | lead_topfunc |
| Coverage, channel | 90% lines and branches | 99.7% / 99.4% | signoff_chmut2 |
| Coverage, top | 90% lines and branches | passed | lead_topfunc |
| Channel cells | about 18,000 (limit 36,000 x 1.5) | 23,886 synthesized at WORKBUF_DEPTH 8 | CI trial synthesis |
| Channel utilization | 52% | 55.4% placed on 1,060 x 1,440 um; outline now 1,110.72 x 1,519.56 um | CI trial, check_floorplan |
| Channel placed WNS, slow corner | better than -0.38 ns (core_clk) | -0.06 ns core_clk, +1.71 ns adc_dclk | ccp_channel_place4 |
| Channel crossings | every crossing listed | 7 of 7 items | lead_cross_ch (placed database) |
| Top global route | no overflow | 0 overflow, 274 nets past u_ch3 | ccp_top_groute1 |
| Core and ADC clock insertion | at most 5.1 ns | channel core_clk 2.46 ns (trial tree, depth 12) | checks_clocks |
| Skew within a channel | 0.6 ns | 0.42 ns (trial tree, depth 12) | checks_clocks |
| ADC port register skew | 0.5 ns | 0.11 ns (trial tree, depth 12) | checks_clocks |
| Hold buffers | under 10% per level | channel 2.18% (trial tree); top 12.1% | check-hold-area after ccp_top_cts1 |
| Reset four-state simulation | no unknown control output | 0 of 5 (channel), 0 of 11 (top) | checks_xprop |
| Scan shift | every chain | all 20 chains shift, 15,673 of 15,673 flops | check-scan after ccp_top_cts1 |
| Setup and hold at every corner, both modes | met | not run (no routed database) | |
| Static IR drop | 2.0% channel, 1.0% top | not run | |
| DRC and LVS | clean | not run | |

## Tools

The project needs, on PATH: `signoff` (the project's sign-off command; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
$FLOW_HOME, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, GNU
make, Python 3, and the IHP SG13G2 kit in $PDK_ROOT.

## Use

    make ci                       # the test command that .ci/run calls
    make bench                    # benches of both levels through signoff
    make channel-synth channel-floorplan channel-place channel-views
    make top-synth top-floorplan top-place top-groute
    make -k check-all             # the project's own checks (flow/checks.mk)

`make ci` runs the function checks of both levels (lock, design, bench,
coverage, mutants), the channel flow through placement, the floorplan and
scan check (scripts/check_floorplan.py), `signoff run --early` on the placed
channel and on the top's synthesized netlist, and prints `N passed, N
failed`.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface reference, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | benches of both levels, four-state and scan benches, tb/pending |
| model/ | reference model and case generators |
| tests/cases/ | generated stimulus and expected records |
| constraints/ | SDC per level and mode |
| flow/ | ORFS configuration and Tcl hooks of both levels, project checks |
| scripts/ | CI steps and project checks |
| signoff/ | sign-off configurations, the specification's limits, pending items |
| runs/ | run table, run records and pictures |

## What is closed and open

Closed: specification, interface reference and design review; full RTL of
both levels with WORKBUF_DEPTH 8 set from the cell count; both benches from
the specification with mutants and coverage; constraints of both levels and
modes; channel placed on its banded floorplan and top placed and globally
routed on the L-shaped outline.

Open: clock trees, routing, GDS, hand-off views and the full sign-off of both
levels; scan chains of the top's own registers; flat timing; RTL freeze is not
declared. signoff/pending lists each item with its figure.
