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
has been started on the whole of each level, in both modes, with --record.
The channel (ccp_channel_route6) ends SIGNOFF OPEN: DRC, LVS, IR, gate-level
simulation, equivalence and 21 other checks pass and hold is met at every
corner, while setup (-0.60 ns on the reader's time counter), recovery and
the idle output (within 0.07 ns), one clock pin's slew and five pins' slew
and capacitance stay open. The top's whole run on ccp_top_route6 ended
SIGNOFF OPEN (26 checks pass; slack, drc and levels open; its DRC extra
rules extra0 and extra4 reached the command's 180-minute time-out, so the
top's configuration now sets patience = 8), and runs/signoff.csv holds its
top figures. The whole run on ccp_top_route7, the top that the committed
flow builds, had not ended when this README was written: the extra rules
extra0 and extra4 of its DRC deck were still running, so the top has no
verdict and no recorded figures. Of its checks, 26 passed (clocks,
electrical, routing, LVS, IR, power, gate-level simulation, equivalence,
mutants, coverage and the rest) and slack is open: setup on the channels'
read-back path into the bridge (-0.61 ns), scan_out[0] in func (-0.13 ns)
and hold of 0.033 ns at the channels' scan inputs; drc, levels, goals and
record were not yet judged, and levels stays open while the channel's run is
OPEN. The RTL is frozen (see the specification, section RTL freeze).
signoff/pending lists each open item with its figure.

## Targets and results

Figures come from the runs named in the last column; records are in runs/
(runs.rst has the table of runs). Sign-off figures are those of `signoff run`
on the databases that `make signoff` builds from the commit carrying this
README (ccp_channel_route6, and ccp_top_route7 on its views); the project's
checks ran on the same databases. The top's figures are read from the log
of its unfinished run; the ccp_top rows of runs/signoff.csv come from the
whole run on ccp_top_route6 (power 142.4 mW).

| Target | Required | Measured | Run |
|---|---|---|---|
| Subtract-retest loop | at most 8 cycles | 8 | channel sign-off, bench_max_loop_cycles (ccp_channel_route6) |
| Window with 16 subtractions | at most 192 cycles | 192 | same, bench_max_window_cycles |
| Benches on RTL | pass | channel 15 of 15 items, top 15 of 15 | ccp_channel_route6, ccp_top_route7 |
| Gate-level simulation | pass | channel 22 of 22 items, top 18 of 18 | ccp_channel_route6, ccp_top_route7 |
| Mutants | 85% of 30, 70% of 20 | channel 27 of 30, 18 of 20; top 29 of 30, 18 of 20 | ccp_channel_route6, ccp_top_route7 |
| Coverage | 90% lines and branches | channel 99.7% / 99.4%, top 99.7% / 99.0% | ccp_channel_route6, ccp_top_route7 |
| Channel setup, slow corner | met | -0.60 ns (23 endpoints, u_reader.current_time); recovery -0.056 ns, idle output -0.066 ns | ccp_channel_route6 |
| Channel hold, all corners | met | met (+0.036 ns) | ccp_channel_route6 |
| Channel clocks | pass | clock-pin slew 212 ps at typical on 1 pin against 150 ps | ccp_channel_route6 |
| Channel pin slew and capacitance | within Liberty | 4 pins over the slew limit at the slow corner (worst 2.95 ns, u_trigger.level[9]), 1 over capacitance | ccp_channel_route6 |
| Channel DRC, LVS | clean | DRC deck 0 violations, LVS clean | ccp_channel_route6 |
| Channel static IR drop | 2.0% | 0.123% | ccp_channel_route6 |
| Channel power, workload | | 34.5 mW | ccp_channel_route6 |
| Channel utilization | 52% | 53.9% (515,794 um2 cells, 381,980 um2 macros) | ccp_channel_route6, check-utilization |
| Top power, whole chip at the workload | | the power check passed; its figure is written only at the end of the run, which had not come | ccp_top_route7 |
| Top setup, slow corner | met | -0.61 ns (8 endpoints, the channels' cfg_rdata into the bridge); scan_out[0] output -0.13 ns | ccp_top_route7 |
| Top hold | met | -0.004 ns fast func (1 endpoint), -0.033 ns fast shift (scan_in[7] into u_ch1/scan_in[3], 3 endpoints); slow and typical met | ccp_top_route7 |
| Top clocks, pin slew, capacitance | pass | pass | ccp_top_route7 |
| Top routing, LVS | clean | router 0 violations, routing and LVS pass | ccp_top_route7 |
| Top DRC | clean | main deck and extra rules extra1, extra2, extra3 and extra5: 0 violations; extra0 and extra4 unfinished | ccp_top_route7 |
| Top static IR drop | 1.0% | 0.12% (VDD), 0.08% (VSS) | ccp_top_route7 |
| Core and ADC clock insertion through the hierarchy | at most 5.1 ns | core_clk 4.22 ns, adc_dclk 3.31 ns at most, slow corner | check-clocks |
| Skew within a channel | 0.6 ns | 0.52 ns slow, 0.32 ns typical, 0.21 ns fast | check-clocks |
| Skew across levels | 0.8 ns | 1.37 ns slow, 0.87 ns typical (misses), 0.60 ns fast | check-clocks |
| ADC port register skew | 0.5 ns | 0.20 ns slow | check-clocks |
| ctl_clk to core_clk at the bridge | 0.8 ns | 0.57 ns slow, 0.26 ns fast | check-clocks |
| Hold buffers | under 10% per level | channel 5.44%, top 11.04% (miss; 4.89% at a hold margin of 0.1 ns in ccp_top_route6) | check-hold-area |
| Flat timing, slow, typical and fast, both modes | met | func setup -2.89 ns slow (a channel-internal crossing timed without the channel's exceptions; next -0.97 ns), hold -0.24 ns slow; shift setup met, hold -0.78 ns slow; 1,116 drivers unannotated | check-flat-timing |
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
failed`. `make signoff` builds the channel (synthesis to GDS and its three
timing views), the top on those views (routed twice: `make
top-shift-measure` reads the shift-mode alignment of the first route with
extracted parasitics and swaps delay cells in the tree's database, from
which global and detailed route run again), the hand-off set, then runs the
sign-off command at both levels and the project's checks; make -k carries on
past a failing level or check and ends with an error if any failed. On this
machine the channel took about 50 minutes from placement to GDS
(ccp_channel_route5) and the top 27 minutes from synthesis to fill
(ccp_top_route5); the top's sign-off run is the longest step, most of it in
DRC.

Stages of a level can be rerun alone (`make channel-cts`, `make top-route`
and so on); each writes the database of its stage under build/.
`make channel-eco` repairs setup and hold on the routed channel with
extracted parasitics; it is not part of `make signoff`: on ccp_channel_route3
its incremental detailed route stopped on the routed jogs at block and SRAM
pins (DRT-1010), and on ccp_channel_route4 its incremental global route
overflowed and the detailed router read 394,588 violations after its first
pass (runs/ccp_channel_route4.rst). `make channel-picture` and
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
its first route; routed GDS of both levels; the channel's DRC, LVS, IR,
power, clocks, crossings, equivalence and register checks; the top's
routing, LVS, clocks, pin slew, capacitance and fanout, and its shift-mode
hold at the slow corner; the timing views of the channel written one corner
per session; skew within a channel; the channel's utilization.

Open, each in signoff/pending with its figure:

- Channel setup (-0.60 ns, 23 endpoints) on the reader's time counter,
  recovery on the smoother's read registers (-0.056 ns), which the core reset
  reaches through a chain of buffers that the placement repair built, and
  the idle output (-0.066 ns). The smoother's box from the foot of u_wave0
  (runs/ccp_channel_route5.rst) took the reader's detoured nets from
  -1.92 ns to -0.55 ns; the slew, capacitance and hold margins of
  ccp_channel_route6 fixed hold and all but five of the electrical misses.
- Channel clock-pin slew on one ring-writer register (212 ps at typical) and
  pin slew and capacitance on four trigger nets and one register output.
- Top setup on the read-back path from the channels through the register
  file's read multiplexer into the bridge, which stands at the west end
  beside the AXI slave (median x 56 um, while u_ch2 and u_ch3 lie 2.4 to
  4.5 mm east) (-0.61 ns, 8 endpoints), scan_out[0] in func
  (-0.13 ns), and hold at the channels' scan inputs from the scan_in ports
  at the fast corner (-0.033 ns).
- The top's DRC: the main deck and the extra rules extra1, extra2, extra3
  and extra5 found nothing in ccp_top_route7 (the Metal2 minimum-area shape
  and the NWell spacing faults of earlier runs are gone); extra0 and extra4
  had not finished when this README was written; those of ccp_top_route6
  reached the 180-minute time-out. Until they finish the top is not judged.
- The top's hold cells, 11.04% of its standard-cell area against 10%, since
  the hold margin went from 0.1 to 0.2 ns (check-hold-area).
- Skew across levels against 0.8 ns (check-clocks) and flat timing, whose
  netlist still has drivers without parasitics.
- levels: the channel's own run is OPEN.

Weaknesses found and listed: the RTL benches start from zeros, so only the
gate-level runs, which start from random states, see power-on effects (one
such effect was found and the top bench now asserts its resets after
power-on); the channel-level bench covers no withdrawn readout word, which
the top bench covers (C7). Flat timing leaves 1,116 drivers unannotated and
times the channels' own clock crossings without the channel's exceptions
(its worst func setup path, -2.89 ns, ends on u_ch0/u_reader.g_entry at a
required time of 2,378.9 ns, a crossing that the channel's constraints
bound), so its figures are not sign-off's. Neither routed-database ECO stage
completes: the channel's (make channel-eco, not in make signoff) and a top
trial (runs/ccp_top_route5.rst); the top's shift alignment therefore routes
the top a second time. Mutants that survive, with the reason each is not
caught at the ports (equivalent under the reset synchronizers' latency,
ranges the ring cannot reach, or timing only): channel ccp_reader.sv:109,
u_reader.u_head_sync.stage2 reset, ccp_release.sv:29,
ccp_cluster_finder.sv:257 and ccp_marker.sv:386; top ccp_counters.sv:17,
u_ch1.u_run_sync.stage2 reset, and ccp_pass.sv:288 inside u_ch3 (caught at
the channel level, where the loop and window bounds are measured). The
specification states no reset latency in adc_dclk edges, which the channel
bench now fixes at two; its slow_adc run drives adc_dclk at 24 ns, outside
the 125 MHz that the specification names, to make the passes wait for their
words. A session of this flow once stopped with the machine (the top's whole
run of ccp_top_route4 did not finish), so ccp_top_route4's DRC and record
are not known.
