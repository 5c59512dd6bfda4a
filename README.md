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

**Status: the channel is signed off; the top is not.** Both levels are
routed to GDS and `signoff run` has been run to its end on the whole of each
level, in both modes, with --record. The channel (ccp_channel_eco3: the
routed ccp_channel_route7 with the routed-database ECO stage) ends
**SIGNOFF PASS**: 29 checks pass, among them DRC with the kit's extra rules,
LVS, IR, electrical, clocks, gate-level simulation and equivalence; setup
+0.265 ns and hold +0.106 ns. The top (ccp_top_route9, on the channel's
views) ends SIGNOFF OPEN: 28 checks pass, among them levels, DRC with the
kit's main rules, LVS, IR, power, clocks and gate-level simulation, with
hold met at every corner and mode and core_clk setup met (+0.013 ns); open
is slack on one output budget, scan_out[0] in func (-0.113 ns, 2 of 76
output endpoints). The top's DRC leaves out the kit's extra rules, as a
release of over 10,000 cells does: on the whole top two of them had run past
the command's time-out (ccp_top_route6). The RTL is frozen (see the
specification, section RTL freeze, for the changes made since and their
reasons). signoff/pending lists each open item with its figure.

## Targets and results

Figures come from the runs named in the last column; records are in runs/
(runs.rst has the table of runs). Sign-off figures are those of `signoff run`
on the databases that `make signoff` builds from the commit carrying this
README (ccp_channel_eco3, and ccp_top_route9 on its views); the project's
checks ran on the same databases. Before the ECO stage was added, both
levels were built again from a clean build folder on a replaced machine,
with the pinned thread counts, and every figure that the two builds of
ccp_channel_route7 and ccp_top_route8 share came out the same (the
channel's sign-off figures, clock arrivals and utilization; the top's
slack). The ECO stage and the top on the new views were then run stage by
stage with the make targets that `make signoff` runs, not as one `make
signoff` from an empty build folder (runs/ccp_channel_eco.rst,
runs/ccp_top_route9.rst). runs/signoff.csv holds both levels' figures of
the whole runs of ccp_channel_eco3 and ccp_top_route9.

| Target | Required | Measured | Run |
|---|---|---|---|
| Subtract-retest loop | at most 8 cycles | 8 | channel sign-off, bench_max_loop_cycles (ccp_channel_eco3) |
| Window with 16 subtractions | at most 192 cycles | 192 | same, bench_max_window_cycles |
| Benches on RTL | pass | channel 15 of 15 items, top 16 of 16 | ccp_channel_eco3, ccp_top_route9 |
| Gate-level simulation | pass | channel 22 of 22 items, top 20 of 20 | ccp_channel_eco3, ccp_top_route9 |
| Mutants | 85% of 30, 70% of 20 | channel 27 of 30, 18 of 20; top 29 of 30, 18 of 20 | ccp_channel_eco3, ccp_top_route9 |
| Coverage | 90% lines and branches | channel 99.7% / 99.4%, top 99.7% / 99.0% | ccp_channel_eco3, ccp_top_route9 |
| Channel setup, slow corner | met | +0.265 ns; recovery and the idle output met | ccp_channel_eco3 |
| Channel hold, all corners | met | met (+0.106 ns, fast shift) | ccp_channel_eco3 |
| Channel clocks | pass | pass | ccp_channel_eco3 |
| Channel pin slew and capacitance | within Liberty | pass | ccp_channel_eco3 |
| Channel DRC, LVS | clean | DRC deck with the extra rules 0 violations, LVS clean | ccp_channel_eco3 |
| Channel static IR drop | 2.0% | 0.062% | ccp_channel_eco3 |
| Channel power, workload | | 34.9 mW | ccp_channel_eco3 |
| Channel utilization | 52% | 54.7% (528,273 um2 cells, 381,980 um2 macros) | ccp_channel_eco3, check-utilization |
| Top power, whole chip at the workload | | 145.9 mW (each channel counted with its own run's 34.92 mW) | ccp_top_route9 |
| Top setup, slow corner | met | core_clk +0.013 ns (u_ch2's cfg_rdata into the bridge); scan_out[0] output -0.113 ns (2 of 76 output endpoints, 0.138 ns in all) | ccp_top_route9 |
| Top hold | met | met at every corner and mode (+0.022 ns slow shift, +0.058 ns fast shift, +0.143 ns fast func) | ccp_top_route9 |
| Top clocks, pin slew, capacitance | pass | pass | ccp_top_route9 |
| Top routing, LVS, levels | clean | router 0 violations, routing, LVS and levels pass | ccp_top_route9 |
| Top DRC | clean | the kit's main rules: 0 violations (the channels as black boxes, passed in their own run); extra rules not run at the top | ccp_top_route9 |
| Top static IR drop | 1.0% | 0.12% | ccp_top_route9 |
| Core and ADC clock insertion through the hierarchy | at most 5.1 ns | core_clk 4.12 ns, adc_dclk 3.09 ns at most, slow corner | check-clocks |
| Skew within a channel | 0.6 ns | 0.66 ns slow (miss), 0.39 ns typical | check-clocks |
| Skew across levels | 0.8 ns | 1.08 ns slow (miss), 0.62 ns typical, 0.39 ns fast | check-clocks |
| ADC port register skew | 0.5 ns | 0.25 ns slow | check-clocks |
| ctl_clk to core_clk at the bridge | 0.8 ns | 0.40 ns slow, 0.15 ns fast | check-clocks |
| Hold buffers | under 10% per level | channel 6.00%, top 3.48% | check-hold-area |
| Flat timing, slow, typical and fast, both modes | met | func setup -0.80 ns slow (scan_in[0] through the top's hold buffers into a channel's reset synchronizer); func hold -0.015 ns slow and typical, -0.045 ns fast (scan_out[18]); shift hold -1.30 ns slow, -0.85 ns typical, -0.60 ns fast (core_clk to adc_dclk inside the channels); every driver with loads annotated | check-flat-timing |
| Scan shift | every chain | all 20 chains shift, 15,545 of 15,545 scan flops | check-scan |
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
failed`. `make signoff` builds the channel (synthesis to routing, the
routed-database ECO stage `make channel-eco`, GDS and its three timing
views), the top on those views (routed twice: `make
top-shift-measure` reads the shift-mode alignment of the first route with
extracted parasitics and swaps delay cells in the tree's database, from
which global and detailed route run again), the hand-off set, then runs the
sign-off command at both levels and the project's checks; make -k carries on
past a failing level or check and ends with an error if any failed. On this
machine the channel took 45 minutes from synthesis to its views
(ccp_channel_route7, rebuilt) and its ECO stage 19 minutes
(ccp_channel_eco2), the top 25 minutes from synthesis to its final stage
(ccp_top_route8, rebuilt); each level's sign-off run took 15 to 25 minutes,
most of it in DRC and LVS.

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
balancing and alignment scripts, the top's shift-mode alignment measured on
its first route; routed GDS of both levels; the channel's sign-off
(SIGNOFF PASS, ccp_channel_eco3), with its routed-database ECO stage in
make signoff; the top's setup on its core_clk paths, its hold at every
corner and mode, routing, LVS, levels, clocks, pin slew, capacitance and
fanout; the timing views of the channel written one corner per session;
the hold-cell budget of both levels; the ADC port and bridge skews; the
channel's utilization.

Open, each in signoff/pending with its figure:

- Top: scan_out[0]'s output budget in func (-0.113 ns; the end of u_ch0's
  adc_dclk chain, whose arc from the channel's adc_dclk pin is 3.00 ns).
- Skew within a channel at the slow corner (0.66 ns against 0.6) and across
  levels (1.08 ns against 0.8; check-clocks).
- Flat timing: func setup -0.80 ns slow from scan_in[0] into u_ch0's reset
  synchronizer through the top's hold buffers; func hold -0.045 ns fast
  from u_ts_reset/ts_sync to scan_out[18], whose budget the flat run takes
  against the clock latency of an SRAM inside u_ch2; and shift hold down
  to -1.30 ns slow inside the channels, where the top's shift tree brings
  each channel's adc_dclk pin about 2.4 ns after its core_clk pin, while
  the channel's shift constraints take both pins at once; the top's shift
  alignment (shift_align.tcl) aligns the top's own registers, not the
  channel pins.

The flow's estimates and extractions now carry sign-off's capacitance at
each corner (flow/rc.tcl, flow/spef_corner.tcl): with the platform's
nominal figures the channel's flow ended 0.49 ns better than sign-off read
the same path (runs/ccp_channel_route7.rst). The top's tree is aligned on
the channel's register arrivals, with clock wires estimated on the upper
metals, which took the read-back path from -0.61 to +0.077 ns and the top's
hold cells from 11.04% to 3.65% together with a hold margin of 0.2 ns at
the channels' input pins alone (runs/ccp_top_route8.rst). The channel's
last misses (setup -0.40 ns on the pedestal setting's fanout, which the
global-route estimate read 0.2 ns better, and one clock net's pin slew)
were repaired on the routed database with its extraction: four clock
buffers beside far loads and six cells resized, then the whole channel
routed again along its guides, which took setup to +0.265 ns at sign-off
(runs/ccp_channel_eco.rst). Five trials that changed the RTL or the flow
before routing had each moved the worst path elsewhere (route8 to route12).

Not run: the kit's extra DRC rules at the top (they run in the channel's
whole run; at the top, extra0 and extra4 outran the command's 180-minute
time-out on ccp_top_route6, and a run with them was cut off by a machine
stop), and the kit's density rules at either level (decks.density is not
set; the flow places filler cells but draws no metal fill).

Weaknesses found and listed: the RTL benches start from zeros, so only the
gate-level runs, which start from random states, see power-on effects (one
such effect was found and the top bench now asserts its resets after
power-on); the channel-level bench covers no withdrawn readout word, which
the top bench covers (C7). Flat timing carries the channel's four clock-to-clock
exceptions of func mode into the flat run; its 1,133 drivers without
parasitics drive no pin, and 883 nets are partly annotated (the boundary
nets, whose two halves come from the two levels' SPEF). The budget of
scan_out[0] is inconsistent across levels: the channel's budget for its
scan_out[0] (4.0 ns from its own mean adc_dclk arrival) leaves no allowance
for the top's spine (1.35 ns) and buffers (0.3 ns), against the top's
half-period budget measured from its own mean adc_dclk arrival (0.79 ns),
which is why the top misses it by 0.113 ns. The top has no routed-database
ECO stage: a trial that rerouted only the touched nets failed
(runs/ccp_top_route5.rst), so the top's shift alignment routes the top a
second time. Mutants that survive, with the reason each is not
caught at the ports (equivalent under the reset synchronizers' latency,
ranges the ring cannot reach, or timing only): channel ccp_reader.sv:109,
u_reader.u_head_sync.stage2 reset, ccp_release.sv:29,
ccp_cluster_finder.sv:257 and ccp_marker.sv:386; top ccp_counters.sv:17, ccp_pass.sv:288 inside u_ch3 (caught at
the channel level, where the loop and window bounds are measured) and
ccp_sync.sv:13 (u_ch1.u_run_sync.stage2 never reset). The top bench's
workload run at an adc_dclk of 24 ns (outside the specification's 125 MHz)
catches u_ch2.u_reader.head_binary[2] inverted, which survived in the first
whole run of ccp_top_route8. The
specification states no reset latency in adc_dclk edges, which the channel
bench now fixes at two; its slow_adc run drives adc_dclk at 24 ns, outside
the 125 MHz that the specification names, to make the passes wait for their
words. A session of this flow once stopped with the machine (the top's whole
run of ccp_top_route4 did not finish), so ccp_top_route4's DRC and record
are not known.
