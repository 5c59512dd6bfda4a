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

**Status: not signed off.** Both levels are routed to GDS and `signoff run`
has been run at both levels in both modes. The channel's run with --record
(ccp_channel_route4) ends SIGNOFF OPEN: DRC, LVS, IR, gate-level simulation,
equivalence and 23 other checks pass, while setup (the reader's time counter,
-1.92 ns), clock-pin slew and pin slew stay open. The top's whole run with
--record (ccp_top_route4) is reported below: setup on the channels'
read-back path (-0.88 ns), shift-mode hold and port skew, and its DRC stay
open. The RTL is frozen (see the specification, section RTL freeze).
signoff/pending lists each open item with its figure.

## Targets and results

Figures come from the runs named in the last column; records are in runs/
(runs.rst has the table of runs). Sign-off figures are those of
`signoff run` on the databases that the flows of the commit carrying this
README build; TOP_RECORD_NOTE

| Target | Required | Measured | Run |
|---|---|---|---|
| Subtract-retest loop | at most 8 cycles | 8 | channel sign-off, bench_max_loop_cycles (ccp_channel_route4) |
| Window with 16 subtractions | at most 192 cycles | 192 | same, bench_max_window_cycles |
| Benches on RTL | pass | channel 14 of 14 items, top TOP_BENCH | ccp_channel_route4, ccp_top_route4 |
| Gate-level simulation | pass | channel 20 of 20 items, top TOP_GATESIM | ccp_channel_route4, ccp_top_route4 |
| Top power, whole chip at the workload | | 142.6 mW | ccp_top_route4 |
| Mutants | 26 of 30, 14 of 20 | channel 26 of 30, 17 of 20; top TOP_MUTANTS | ccp_channel_route4, ccp_top_route4 |
| Coverage | 90% lines and branches | channel 99.7% / 99.4%, top TOP_COVERAGE | ccp_channel_route4, ccp_top_route4 |
| Channel setup, slow corner | met | -1.92 ns (45 endpoints, u_reader.current_time); recovery -0.22 ns, idle output -0.50 ns | ccp_channel_route4 |
| Channel hold, all corners | met | -0.029 ns func, -0.049 ns shift (fast, template SRAM address pins) | ccp_channel_route4 |
| Channel DRC, LVS | clean | 0 violations, LVS clean | ccp_channel_route4 |
| Channel static IR drop | 2.0% | 0.099% | ccp_channel_route4 |
| Channel power, workload | | 34.2 mW | ccp_channel_route4 |
| Channel utilization | 52% | 52.8% (497,394 um2 cells, 381,980 um2 macros) | ccp_channel_route4, check-utilization |
| Top setup, slow corner | met | -0.88 ns (6 endpoints, u_ch1 cfg_rdata into the bridge); scan_out[0] output -0.44 ns | ccp_top_route4 |
| Top hold | met | func -0.094 ns fast (scan and cfg_wdata inputs of the channels); shift -0.72 ns slow | ccp_top_route4 |
| Top routing, LVS | clean | router 0 violations, routing and LVS pass | ccp_top_route4 |
| Top DRC | clean | TOP_DRC | ccp_top_route4 |
| Top static IR drop | 1.0% | TOP_IR | ccp_top_route4 |
| Core and ADC clock insertion through the hierarchy | at most 5.1 ns | core_clk 4.21 ns, adc_dclk 3.18 ns at most, slow corner | check-clocks, ccp_top_route4 |
| Skew within a channel | 0.6 ns | 0.55 ns slow, 0.35 ns typical, 0.22 ns fast | check-clocks |
| Skew across levels | 0.8 ns | 1.39 ns slow, 0.89 ns typical (misses), 0.59 ns fast | check-clocks |
| ADC port register skew | 0.5 ns | 0.25 ns slow | check-clocks |
| ctl_clk to core_clk at the bridge | 0.8 ns | 0.51 ns slow, 0.22 ns fast | check-clocks |
| Hold buffers | under 10% per level | channel 2.94%, top 4.67% | check-hold-area |
| Flat timing, slow, typical and fast, both modes | met | func setup -1.92 ns slow, hold -0.75 ns slow; shift setup met, hold -0.96 ns slow; 1,112 drivers unannotated | check-flat-timing |
| Scan shift | every chain | all 20 chains shift, 15,545 of 15,545 scan flops | check-scan, ccp_channel_route4 in ccp_top_route4 |
| Reset four-state simulation | no unknown control output | 0 of 5 (channel), 0 of 11 (top) | check-xprop |

## Tools

The project needs, on PATH: `signoff` (the project's sign-off command; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
$FLOW_HOME, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, GNU
make, Python 3, and the IHP SG13G2 kit in $PDK_ROOT.

## Use

    make ci                       # the test command that .ci/run calls
    make bench                    # benches of both levels through signoff
    make signoff                  # both levels from RTL to GDS, signoff run, project checks (hours)
    make views                    # hand-off set of both levels in build/handoff
    make -k check-all             # the project's own checks (flow/checks.mk)

`make ci` runs the function checks of both levels (lock, design, bench,
coverage, mutants), the channel flow through placement, the floorplan and
scan check (scripts/check_floorplan.py), `signoff run --early` on the placed
channel and on the top's synthesized netlist, and prints `N passed, N
failed`. `make signoff` builds the channel (synthesis to GDS and its three
timing views), the top on those views, the hand-off set, then runs the
sign-off command at both levels and the project's checks; make -k carries on
past a failing level or check and ends with an error if any failed.

Stages of a level can be rerun alone (`make channel-cts`, `make top-route`
and so on); each writes the database of its stage under build/.
`make channel-eco` repairs setup and hold on the routed channel with
extracted parasitics; it is not part of `make signoff`: on ccp_channel_route3
its incremental detailed route stopped on the routed jogs at block and SRAM
pins (DRT-1010), and on ccp_channel_route4 its incremental global route
overflowed and the detailed router read 394,588 violations after its first
pass (runs/ccp_channel_route4.rst). `make channel-picture` and
`make top-picture` draw the routed layouts under runs/.

## Own checks and what they stand for

The sign-off command judges everything it names. The project's scripts
measure what it does not, and each was seen to fail on a bad input when it
was written (runs/checks_*.rst):

| Make target | Script | Measures |
|---|---|---|
| check-clocks | scripts/check_clocks.py | insertion and skew through the hierarchy, ADC port skew, ctl_clk to core_clk at the bridge, at three corners |
| check-hold-area | scripts/check_hold_area.py | hold-buffer area of each level against its standard-cell area |
| check-flat-timing | scripts/check_flat_timing.py | timing of the top with every channel's netlist and SPEF, three corners, both modes |
| check-scan | scripts/check_scan.py | a shift simulation through every chain |
| check-xprop | scripts/check_xprop.py | four-state reset simulation of both levels in Icarus |
| check-utilization | scripts/check_floorplan.py | the channel's utilization and floorplan targets on its final database |

The ctl_clk divider (u_ctl_div) is clocked from an early tap of core_clk by
design, so check-clocks reports it apart from the core_clk skew.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface reference, integration notes, design review |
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

Closed: specification, interface reference and design review (C1 to C7);
full RTL of both levels, frozen; benches of both levels from the
specification, with gate-level runs on the synthesized and final netlists;
scan at both levels (20 chains); clock trees of both levels with their own
balancing and alignment scripts; routed GDS of both levels; the channel's
DRC, LVS, IR, power, crossings, equivalence and register checks, its
core_clk port-register skew and the smoother's timing; the top's routing,
LVS, pin slew, capacitance, fanout and clock-pin slew; the timing views of
the channel written one corner per session; skew within a channel.

Open, each in signoff/pending with its figure:

- Channel setup on the reader's time counter (-1.92 ns), recovery and the
  idle output. Placing the smoother in the east column (runs/
  ccp_channel_smoother.rst) fixed its own paths but packed the column beside
  u_wave0 and u_wave1, so the reader and the trigger now sit far from their
  logic, while the pin channel under u_wave2 is almost empty. The routed ECO
  stage does not complete.
- Channel clock-pin slew (166 ps on 7 trigger registers) and pin slew and
  capacitance on the same displaced nets; small channel hold misses at the
  template SRAM's address pins.
- Top setup on the read-back path from the channels through the register
  file into the bridge (-0.88 ns), scan_out[0] in func (-0.44 ns, the
  channel's adc chain ends at its south edge), func hold on port and
  register-file paths into the channels (-0.094 ns), and shift-mode hold
  (-0.72 ns) and port skew (1.39 ns), where the ctl_clk tree still lands late
  in shift mode.
- The top's DRC (TOP_DRC_SHORT).
- Skew across levels against 0.8 ns (check-clocks) and flat timing, whose
  netlist still has 1,112 drivers without parasitics.
- levels: the channel's own run is OPEN.

Weaknesses found and listed: the RTL benches start from zeros, so only the
gate-level runs, which start from random states, see power-on effects (one
such effect was found and the top bench now asserts its resets after
power-on); the channel-level bench covers no withdrawn readout word, which
the top bench covers (C7); flat timing leaves 1,112 drivers unannotated, so
its figures are not sign-off's; the channel's routed ECO stage has not once
completed.
