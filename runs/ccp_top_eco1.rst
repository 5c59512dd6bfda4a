ccp_top_eco1: revision 1.1 as an ECO on release 1.0's routed top
================================================================

Revision 1.1 reads ID 0x4343_5002 and shows the readout FIFO's full state
in STATUS bit 2 (rdo_full). It was built by ``make top-eco1`` on release
1.0's routed top, the database of the clean build of commit f56690a
(runs/release_1.0.rst), with release 1.0's channel views, and signed off by
``signoff run signoff/ccp_top_eco1.toml -j 8 --record`` on 2026-12-24
(21:58 to 23:00 UTC). The run ends SIGNOFF PASS with 31 checks, the
[frozen] table and the ECO goals included.

Netlist patch
-------------

eco_cones.py compares release 1.0's synthesized top with the synthesis of
the patched RTL (same settings, hierarchical, ABC area script). Only the
register file and the top module differ. Resynthesis of the register file
restructures the cones of 47 register inputs, so a structural comparison
alone would have copied all of them. Simulation on 4,096 random values at
every register output and input port finds three whose function changed::

   eco_cones: 47 endpoints restructured, 3 changed, 39 cells added, 35 cells removed, 106 nets touched
   eco_cones: changed u_bridge/core_response_held\[0\]$_DFF_PN0_/D
   eco_cones: changed u_bridge/core_response_held\[1\]$_DFF_PN0_/D
   eco_cones: changed u_bridge/core_response_held\[2\]$_DFF_PN0_/D

The new cones take every net that already exists in the routed database,
found by structure or by value, and read it behind the repeaters that fed
the old cone. The equivalence check of the sign-off run proves the result
against the patched synthesis (6 of 6 items), so a false match by value
would have failed there.

ECO stage
---------

The stage (flow/ccp_top/eco.tcl) loads release 1.0's 6_final.odb, applies
the patch, places the new cells at the median of their connections within
100 um of the old cone, removes fill around them and legalizes them with
every other cell locked. Its own lines::

   [INFO FLW-0060] eco: 39 cells added, 35 removed
   [INFO FLW-0063] eco: u_regfile/eco1_755_/A2, 4879 um from its driver, repeater 1 at 4243 1658
   ...
   [INFO FLW-0064] eco: 4 repeaters
   [INFO FLW-0061] eco: 2211 fill cells removed around the new cells
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   [INFO FLW-0065] eco: 0 cells from the setup repair
   [INFO FLW-0062] eco: 110 nets to route again

Detailed routing of the 110 nets converged from 1,215 violations to 0 in
five passes, antenna repair found one net and routed it again, and 2,180
fill cells went back in. The stage, the final report, GDS and the corner
extractions took 13 minutes on 4 threads.

Three trials came before this database, each checked by a partial sign-off
run:

.. list-table::
   :header-rows: 1

   * - Trial
     - Sign-off finding
     - Cause and fix
   * - 1
     - fifo_room 7.9 ns of slew and 804 fF at the slow corner, setup
       -6.86 ns, fanout 10 on four register-file buffers
     - the new gate read fifo_room 4.9 mm from its driver, and the patch
       loaded buffers that were already at the kit's limit of 8. Repeaters
       every 1,000 um on a new cell's input, and the patch counts the loads
       of each net it picks.
   * - 2
     - fanout misses unchanged; setup -0.12 ns, counter_channel[0] to
       core_response_held[2]
     - the load count left out the old cones' cells, many of which stay;
       the cone's last gate, an a21oi_1, drove the wire to the bridge with
       0.87 ns of slew where the old root was an a21oi_2. Loads now count
       in full, and repair_timing sizes the new cells only, with every other
       cell and net dont_touch (4 cells sized up).
   * - 3
     - slack, electrical, equivalence and frozen pass
     - this database

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - cells_added
     - at most 45
     - 43 (39 patch gates, 4 repeaters)
   * - cells_removed
     - at most 35
     - 35 (33 gates and 2 repeaters of the old cones, listed under except)
   * - cells_resized
     - no goal
     - 0 (the setup repair sized new cells only)
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 350
     - 277

Ports, pins, pin order, outline and clock tree are unchanged. The 167 nets
rerouted beyond the 110 that the patch touched are neighbours that the
detailed router ripped up.

Timing before and after
-----------------------

Worst slack in ns, release 1.0 (the recorded ccp_top run of the clean build)
against revision 1.1 (this run):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, 1.0
     - Setup, 1.1
     - Hold, 1.0
     - Hold, 1.1
   * - func slow
     - 0.202
     - 0.141
     - 0.231
     - 0.233
   * - func typical
     - 2.205
     - 2.205
     - 0.134
     - 0.135
   * - func fast
     - 2.909
     - 2.909
     - 0.074
     - 0.074
   * - shift slow
     - 4.064
     - 4.066
     - 0.231
     - 0.233
   * - shift typical
     - 5.396
     - 5.397
     - 0.128
     - 0.129
   * - shift fast
     - 6.118
     - 6.119
     - 0.007
     - 0.006

The worst setup path is release 1.0's, u_ch1's cfg_rdata[13] into the
bridge's core_response_held[13], and lost 0.061 ns. None of its cells
changed. Its nets' capacitance grew with the new wires beside them in the
strip: the channel output buffer's load from 375 to 385 fF, the register
file's _634_ from 51.3 to 54.9 fF and _639_ from 138.9 to 141.4 fF. The new
cones' own worst setup path, counter_channel[0] to core_response_held[2],
is not among the worst.

Other checks
------------

The same sign-off run passed the bench on the patched RTL (17 of 17
items, 11 runs with the new rdo_full), gate-level simulation on the
synthesis and on the ECO's final netlist (22 of 22), equivalence (6 of 6),
coverage (99.7% of lines, 99.0% of branches) and mutants (29 of 30, 17 of
20 in control logic, the survivors of release 1.0). DRC with the kit's main
rules found nothing in 3,499 s, the channels as black boxes. LVS passed
(12 of 12 items). Static IR drop is 0.081% (0.966 mV), power 146.3 mW, the
standard-cell area 193,437 um2 in 10,480 placed cells (release 1.0:
193,299 um2, 10,471 cells).

The project's checks ran on the ECO database with release 1.0's channel
(make eco1-checks pieces, outputs in build/checks_eco1):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - eco1-check-clocks
     - PASS. core_clk skew within the channel 0.460 ns, across levels
       0.758 / 0.424 / 0.286 ns at slow / typical / fast (release 1.0:
       0.760 / 0.424 / 0.286), shift pin window 0.090 ns, insertion at most
       4.162 ns
   * - eco1-check-hold-area
     - PASS. top 463 hold cells, 7,261 um2 of 193,437 um2 (3.75%)
   * - eco1-hold-report
     - PASS. top hold 0.233 / 0.135 / 0.074 ns in func and 0.233 / 0.129 /
       0.006 ns in shift at slow / typical / fast
   * - eco1-check-scan
     - PASS. 15,545 flops in the 20 chains, flushed through the ECO netlist
   * - eco1-check-xprop
     - PASS. 11 control outputs known after reset, on the patched RTL
   * - eco1-check-constraints
     - PASS. the configuration reads release 1.0's two constraint files
   * - eco1-check-flat-timing
     - PASS at all 12 points. func setup +0.096 ns slow (inside u_ch3, as
       in release 1.0), hold +0.233 ns slow and +0.072 ns fast shift
   * - eco1-compare-views
     - PASS. 12 rows; hold with views equals flat hold except at the
       rdo_data[8] output in shift (views 0.006 ns, flat 0.072 ns, the
       reference-pin weakness of release 1.0)

Not run: the kit's extra DRC rules and the density rules, as for release
1.0 (README, What is closed and open). The mutant draw of the sign-off run
places none of its 50 mutants in the changed logic. Three mutants made by
hand in scratch copies (the inverter of rdo_full removed, the bit at
position 3, used[5] in place of used[6]) each fail the top bench's rdo_full
run. These are not sign-off results.

compare_views.py first refused the ECO's report (``compare: FAIL
.../ccp_top_eco1/report.json is the report of ccp_top_eco1, not of
ccp_top``). It now takes the configuration's name in --design, with ccp_top
as the default.

Antenna diode
-------------

scripts/check_antenna.py (the kit's antenna deck with no credit for a diode
that only a higher metal joins, on the whole GDS) found six markers in
release 1.0's top and in this ECO's GDS alike: Ant.b_Metal5, Ant.b_TopMetal1
and Ant.b_TopMetal2 on the two gate fingers of hold3728, the delay cell
behind the axi_araddr[3] input, at a cumulative ratio of 201.9 through
Metal5 against 200, with no diode on the net (runs/release_build2.rst).
signoff's antenna check, which reads the router's view, passes it.

eco.tcl now puts an sg13g2_antennanp beside each pin in ECO1_DIODE_PINS
(hold3728/A), legalized with the new cells, and routes the net again::

   [INFO FLW-0066] eco: diode eco1_diode_1 on axi_araddr[3] beside hold3728/A
   [INFO FLW-0067] eco: 1 antenna diodes
   [INFO FLW-0062] eco: 111 nets to route again

This ECO was built from a copy of release 1.0's build (the databases whose
DEF the clean build of e9e5dbb reproduced byte for byte) by ``make
top-eco1-route top-eco1-final`` on the synthesis and patch above, and
signed off by ``signoff run signoff/ccp_top_eco1.toml -j 6`` (run
ccp_top_eco1_diode, 04:18 to 05:10 UTC on 2026-12-25, not recorded):
SIGNOFF PASS with 32 checks, the record among them (17 of 17 within 2% of
the figures recorded above).

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the diode (recorded run)
     - With the diode (ccp_top_eco1_diode)
   * - setup, slow func
     - +0.141 ns
     - +0.140 ns
   * - hold, fast shift (rdo_data[8] output)
     - +0.006 ns
     - +0.006 ns
   * - cells added, removed, resized, moved
     - 43, 35, 0, 0
     - 43, 35, 0, 0
   * - nets rerouted
     - 277
     - 279
   * - placed cells, standard-cell area
     - 10,480, 193,437 um2
     - 10,481, 193,442 um2
   * - DRC (main rules), LVS
     - 0, pass
     - 0 (3,158 s), pass
   * - IR drop, power
     - 0.081%, 146.3 mW
     - 0.081%, 146.3 mW
   * - strict antenna check
     - FAIL, 6 markers at hold3728 (3,019 s)
     - PASS, 0 markers (3,169 s)

The [frozen] cell counts leave antenna diodes out, as they leave out fill:
cells_added stays 43 with the diode, and with the one that antenna repair
adds in both builds.

The project's checks on this database (``make eco1-checks`` with
ECO1_SIGNOFF on this run, 05:14 to 06:11 UTC) all pass: clocks (core_clk
skew 0.460 ns within the channel, 0.758 / 0.424 / 0.286 ns across levels,
shift pin window 0.090 ns, ctl_clk to core_clk at the bridge 0.362 ns),
hold area (3.75%), hold report, scan, xprop, constraints, flat timing at
all 12 points (func setup +0.096 ns slow, hold +0.071 ns fast shift) and
compare-views (12 rows; views 0.006 ns against flat 0.071 ns at
rdo_data[8] in shift, as before).

``signoff run signoff/ccp_top_eco1.toml -j 8 --release`` on the same
database (05:16 to 06:10 UTC, beside the checks): SIGNOFF PASS with 32
checks, record 17 of 17 against the figures recorded without the diode,
setup +0.140 ns, hold +0.006 ns, DRC 3,290 s.

runs/ccp_top_eco1.png and runs/ccp_top_eco1_strip.png (``make
top-eco1-pictures``) are drawn from this database, the ECO's cells (names
starting eco1\_) in red; the diode stands at the west edge beside
hold3728.

Release run
-----------

``make release-top-eco1`` (signoff run --release, -j 8) ran on the same
databases from 23:03 to 23:57 UTC and ended SIGNOFF PASS with 32 checks,
the record among them (17 of 17 figures within 2% of runs/signoff.csv);
DRC took 3,252 s.

Hand-off set
------------

``make views`` on the same build wrote the hand-off set of release 1.1:
the channel's files from release 1.0's database and the top's 11 files
from the ECO database, with the manifest naming release-1.0 and
release-1.1, and the hold-buffer report of eco1-hold-report beside them.

Release 1.1 build
-----------------

The clean build of commit 49f1887 (runs/release_1.1.rst) ran the ECO
inside make signoff, from an empty folder, and produced the database of
ccp_top_eco1_diode again (MD5 of 6_final.def 177492bd7844; the GDS equals
it but for its date records, by scripts/gds_digest.py). Its recorded run
(10:11 to 11:07 UTC on 2026-12-25) ended SIGNOFF PASS with 31 checks,
[frozen] and the goals among them: setup +0.140 ns, hold +0.006 ns, 43
cells added, 35 removed, 0 resized, 0 moved, 279 nets rerouted, DRC (main
rules) 0 in 3,302 s, LVS clean in 2,190 s, IR 0.081%, 146.3 mW. The
record replaced the ECO's rows in runs/signoff.csv that the run without
the diode had written (setup 0.141298 to 0.139905 ns, hold 0.005771 to
0.005789 ns, cell area 193,437 to 193,442 um2, wire length). eco1-checks
in the same make signoff passed with no mark. ``make release-top-eco1`` on the same build (11:07 to 12:01 UTC) ended SIGNOFF PASS with 32 checks, record 17 of 17, DRC 3,178 s.
