Hold-buffer report
==================

``make hold-report`` runs scripts/hold_report.py on the final database
(6_final.odb) of each level and writes hold_report.rst and hold_report.csv
to HOLD_REPORT_OUT (build/handoff by default), with the session logs in
hold_report_logs beside them. The hold cells are counted by the
classification of scripts/check_hold_area.py, which the report imports. The
ADC port-register delay cells are the hold cells found by walking from the
adc_data pins to the D pins of the u_adc_port registers. At the top the walk
ends at the channels' adc_data pins. Delay cells on clock paths are shown
apart as well. Hold slack is read by scripts/hold_report.tcl in openroad
(two threads), one session for each level, mode and corner, with that
corner's Liberty files, the channel's timing view at the top, the extracted
SPEF and the level's constraints of the mode. A missing database, Liberty
file or SPEF, a session that stops, a line that cannot be read, or an
error or warning on a SPEF or SDC line leaves a figure unread, and the
report then fails.

The flow writes no typical SPEF. The report derives it from 6_final.spef
with flow/spef_corner.tcl at that script's typical capacitance scale (1.0),
so it is the nominal extraction, and writes it into hold_report_logs.

Run on the rebuilt databases
----------------------------

Databases: build/ccp_channel/flow/results/ihp-sg13g2/ccp_channel/base/6_final.odb
(written 2026-12-24 00:43 UTC) and
build/ccp_top/flow/results/ihp-sg13g2/ccp_top/base/6_final.odb (written
02:00 UTC), with the channel views of 00:47 UTC, run as
``make hold-report HOLD_REPORT_OUT=/var/cache/ccp-h3``::

   hold_report: ccp_channel hold cells 2021, 32984 um2 of 528938 um2 standard-cell area (34125 cells): 6.24% (limit under 10.0%)  PASS
   hold_report: ccp_channel of these, adc port-register delay cells 512 (8361 um2), clock-path delay cells 0 (0 um2)
   hold_report: ccp_top hold cells 435, 6809 um2 of 191702 um2 standard-cell area (10349 cells): 3.55% (limit under 10.0%)  PASS
   hold_report: ccp_top of these, adc port-register delay cells 0 (0 um2), clock-path delay cells 187 (2760 um2)
   hold_report: ccp_channel shift fast hold worst slack   0.025 ns (0 endpoints below 0, 259 drivers without parasitics, adc_data to the port registers 1.158 ns)  PASS
   hold_report: ccp_top shift slow hold worst slack  -0.483 ns (1 endpoints below 0, 91 drivers without parasitics)  FAIL
   hold_report: FAIL 3 misses, 0 figures or inputs not read

.. list-table:: Hold cells
   :header-rows: 1

   * - Level
     - Standard cells (um2)
     - Hold cells (um2)
     - ADC port delay (um2)
     - Clock paths (um2)
     - Share
   * - ccp_channel
     - 528,938
     - 32,984 (2,021 cells)
     - 8,361 (512 cells)
     - 0
     - 6.24%
   * - ccp_top
     - 191,702
     - 6,809 (435 cells)
     - 0
     - 2,760 (187 cells)
     - 3.55%

.. list-table:: Worst hold slack (ns)
   :header-rows: 1

   * - Level
     - Mode
     - Slow
     - Typical
     - Fast
   * - ccp_channel
     - func
     - 0.324
     - 0.204
     - 0.124
   * - ccp_channel
     - shift
     - 0.324
     - 0.185
     - 0.025
   * - ccp_top
     - func
     - 0.238
     - 0.129
     - 0.067
   * - ccp_top
     - shift
     - -0.483
     - -0.329
     - -0.267

Both levels are within the hold-cell budget. The channel's 512 delay cells
on adc_data come to about 6.4 cells a bit and 8,361 um2,
about twice the plan's 4,000 um2. Hold at the port registers has 1.18 ns of
margin at the slow corner and 0.22 ns at the fast corner in func, so the
fast corner binds on this database.

The top misses hold in shift at one endpoint, scan_out[18], at every
corner. Its chain ends at u_ts_reset/ts_sync, whose clock arrives at
1.98 ns at the slow corner, while the port's budget counts from the mean
scan_clk arrival, taken at u_bridge/ctl_request_toggle (3.97 ns).

The working copy of constraints/ccp_channel.shift.sdc was changed at
02:12 UTC, before this run (scan_clk on core_clk and a clock of its own,
scan_adc_clk, on adc_dclk). The report lists each SDC it read with its
sha256 (09feea5621b1 for this one). An earlier run at 01:05 UTC on the same
channel database read the committed file (aedf426e85e1) and gave shift
slack of 0.324, 0.204 and 0.047 ns. The func figures were the same in both
runs.

Bad input
---------

The channel results folder was replaced by a scratch folder under
/var/cache/ccp-h3/bad that links the same 6_final.odb, once with no SPEF
at all and once with the slow SPEF alone. Both runs exit 1::

   hold_report: NOT READ ccp_channel slow: no extracted parasitics /var/cache/ccp-h3/bad/no_spef/6_final.slow.spef
   hold_report: NOT READ ccp_channel typ: no extracted parasitics /var/cache/ccp-h3/bad/no_spef/6_final.typ.spef
   hold_report: NOT READ ccp_channel fast: no extracted parasitics /var/cache/ccp-h3/bad/no_spef/6_final.fast.spef
   hold_report: FAIL 3 misses, 9 figures or inputs not read

   hold_report: NOT READ ccp_channel typ: no extracted parasitics /var/cache/ccp-h3/bad/slow_only/6_final.typ.spef
   hold_report: NOT READ ccp_channel fast: no extracted parasitics /var/cache/ccp-h3/bad/slow_only/6_final.fast.spef
   hold_report: FAIL 3 misses, 6 figures or inputs not read

Before the databases existed, the target failed at once on the missing
databases (14 figures or inputs not read).

Not checked
-----------

Drivers without parasitics are counted, but their count does not fail the
report. A scratch session at the slow corner found that all 259 in the
channel and all 91 at the top drive no pin (unused SRAM outputs, spare
inverters and buffers, and four unused AXI address inputs). The report
reads the flow's databases and its own SPEF copies, not sign-off's outputs,
so its slow and fast figures are no substitute for sign-off's. The script
was first run end to end on the channel's 4_cts and pre-ECO 5_route
databases, with placement estimates and the pre-ECO extraction, before the
final databases existed.

On ccp_channel_eco4 in ccp_top_route11
--------------------------------------

``make hold-report`` on the databases of this build (the top's 6_final.odb
of the route11 build), excerpt::

   hold_report: ccp_channel hold cells 2021, 32984 um2 of 528938 um2 standard-cell area (34125 cells): 6.24% (limit under 10.0%)  PASS
   hold_report: ccp_channel of these, adc port-register delay cells 512 (8361 um2), clock-path delay cells 0 (0 um2)
   hold_report: ccp_top hold cells 405, 6341 um2 of 190590 um2 standard-cell area (10300 cells): 3.33% (limit under 10.0%)  PASS
   hold_report: ccp_top of these, adc port-register delay cells 0 (0 um2), clock-path delay cells 177 (2618 um2)
   hold_report: ccp_channel shift fast hold worst slack   0.025 ns (0 endpoints below 0, 259 drivers without parasitics, adc_data to the port registers 1.158 ns)  PASS
   hold_report: ccp_top shift slow hold worst slack   0.064 ns (0 endpoints below 0, 91 drivers without parasitics)  PASS
   hold_report: PASS

.. list-table:: Worst hold slack (ns), extraction at each corner (typical derived at a scale of 1.0)
   :header-rows: 1

   * - Level and mode
     - slow
     - typical
     - fast
   * - ccp_channel func
     - 0.324
     - 0.204
     - 0.124
   * - ccp_channel shift
     - 0.324
     - 0.185
     - 0.025
   * - ccp_top func
     - 0.259
     - 0.142
     - 0.076
   * - ccp_top shift
     - 0.064
     - 0.104
     - 0.076

The route10 top of the same session missed shift hold at scan_out[18]
(-0.483 / -0.329 / -0.267 ns), which route11 fixed.

Release 1.0
-----------

``make hold-report`` inside the release build's make signoff (commit
f56690a, runs/release_1.0.rst), excerpt of build/handoff/hold_report.rst:

.. list-table:: Hold cells
   :header-rows: 1

   * - Level
     - Standard cells, um2 (cells)
     - Hold cells, um2 (cells)
     - of which ADC port delay
     - of which on clock paths
     - Hold share (%)
     - Budget
   * - ccp_channel
     - 529,545 (34,183)
     - 33,229 (2,038)
     - 8,344 (511)
     - 174 (12)
     - 6.27
     - PASS
   * - ccp_top
     - 193,299 (10,471)
     - 7,261 (463)
     - 0 (0)
     - 2,820 (191)
     - 3.76
     - PASS

.. list-table:: Worst hold slack (ns); adc_data is the channel's adc_data pins to its port registers, slow / typical / fast
   :header-rows: 1

   * - Level
     - Mode
     - Slow
     - Typical
     - Fast
     - adc_data
     - Hold
   * - ccp_channel
     - func
     - 0.331
     - 0.179
     - 0.091
     - 1.122 / 0.514 / 0.198
     - PASS
   * - ccp_channel
     - shift
     - 0.331
     - 0.167
     - 0.015
     - 3.337 / 1.915 / 1.146
     - PASS
   * - ccp_top
     - func
     - 0.231
     - 0.134
     - 0.074
     -
     - PASS
   * - ccp_top
     - shift
     - 0.231
     - 0.128
     - 0.007
     -
     - PASS

The figures at the typical and fast corners in shift end at the output
budgets of scan_out[0] (channel) and rdo_data[8] (top); the others end
between registers. Result: PASS.
