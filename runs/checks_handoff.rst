Hand-off set and its manifest
=============================

``make views`` now writes, for each level, GDS, LEF, Liberty at the slow,
typical and fast corners, the final netlist, SPEF at each corner and the
constraints of both modes into build/handoff/LEVEL, then
scripts/handoff_manifest.py writes build/handoff/manifest.csv (level, file,
kind, corner, mode, bytes, SHA-256 and the database's run name). The targets
moved from the two level files into flow/handoff.mk. The earlier set held one
SPEF per level, at the extraction's nominal capacitance, and no manifest.

Each corner's SPEF is written by flow/spef_corner.tcl from 6_final.spef, so
the set does not depend on which corner copies the final stage left. The
top's slow and fast Liberty views are written by flow/ccp_top/timing_view.tcl,
which falls back to the nominal SPEF when the corner copy of top-final is
missing. top-handoff therefore stops when 6_final.slow.spef or
6_final.fast.spef of the top is missing.

Databases
---------

``make views`` was run with HANDOFF under /var/cache/ccp-h1 on two pairs of
databases built by the ``make signoff`` that started at 22:55 UTC: first on
ccp_channel_eco4 in ccp_top_route10, with the run names left at the make
defaults of that time (ccp_channel_eco3, ccp_top_route9, which named the
earlier databases), then on ccp_channel_eco4 in ccp_top_route11 with the
defaults set to those two names::

   make views HANDOFF=/var/cache/ccp-h1/handoff

::

   handoff: ccp_channel: 11 of 11 files, 157.7 MB, run ccp_channel_eco4
   handoff: ccp_top: 11 of 11 files, 198.6 MB, run ccp_top_route11
   handoff: manifest /var/cache/ccp-h1/handoff/manifest.csv, 22 files

The run took 90 s, almost all of it in the four openroad sessions that write
the top's abstract and Liberty views (2 threads each). ``make signoff`` had
written build/handoff from the same databases with the same targets. Every
size and SHA-256 of the two manifests agree, the top's Liberty views and
LEF included, and only the run column differed: build/handoff/manifest.csv
held ccp_channel_eco3 and ccp_top_route9, since it was written before the
defaults were changed. ``make views`` was run again on the same databases
and now names ccp_channel_eco4 for 11 files and ccp_top_route11 for 11. On ccp_top_route10 the two manifests also
differed in ccp_channel.shift.sdc, which had been changed in the work tree
between the two runs. The set copies the constraints as they stand when
``make views`` runs, not as the database was built with them.

The slow and fast SPEF copies of the channel are byte for byte the
6_final.slow.spef and 6_final.fast.spef that channel-final wrote. The
typical copy differs from 6_final.spef in its C_UNIT line alone (``1.0 PF``
for ``1 PF``). The top's three Liberty views differ in every timing value
and name their corner (``library (ccp_top_slow)`` and so on).

Bad inputs
----------

Before the top existed, ``make -k views`` wrote the channel's folder and
stopped at the top::

   top-handoff: no .../ccp_top/base/6_final.slow.spef (make top-final)

and the manifest on the channel's folder alone gave
``handoff: FAIL missing folder .../ccp_top``, exit 1.

Copies of the set of ccp_channel_eco4 and ccp_top_route11 under
/var/cache/ccp-h1/bad (hard links, the original untouched):

.. list-table::
   :header-rows: 1

   * - Change to the set
     - Output
     - Exit
   * - ccp_channel_typ.lib removed
     - ``handoff: FAIL ccp_channel: missing ccp_channel_typ.lib``
     - 1
   * - ccp_top.lef emptied, a stray empty file added in ccp_top
     - ``handoff: FAIL ccp_top: unexpected file empty``,
       ``handoff: FAIL ccp_top: empty ccp_top.lef``
     - 1
   * - ccp_top_typ.lib replaced by the slow view
     - ``handoff: FAIL ccp_top: ccp_top_typ.lib names ccp_top_slow, not ccp_top_typ``
     - 1

In each case no manifest was written, and a manifest left by an earlier run
is removed.

Comparison of abstract and flat timing
--------------------------------------

scripts/compare_views.py (``make compare-views``) reads the top's sign-off
report and the flat sessions of check-flat-timing. With neither in build/
it failed::

   compare: FAIL missing /work/main/build/signoff/ccp_top/report.json
   compare: FAIL missing /work/main/build/checks/flat/flat_func_slow.log
   ...
   compare: FAIL missing /work/main/build/checks/flat/flat_shift_fast.log

exit 1. On the sign-off run of ccp_top_route11 (SIGNOFF PASS) and the flat
sessions of ccp_channel_eco4 in ccp_top_route11 it wrote its 12 rows and
exited 0, for example::

   compare: slow func  setup views    0.048  flat    0.067   +0.019  views at u_bridge/core_response_held[10]$_DFF_PN0_/D from u_ch1; flat at u_ch0/u_smoother.smooth[35]$_DFF_PN0_/D from ...
   compare: typ  func  setup views    2.270  flat    1.976   -0.294  views at u_ch2/adc_data[8] from adc_data_ch2[8]; flat at u_ch2/u_adc_port.port_data[8]$_DFF_PN0_/D from adc_data_ch2[8]
   compare: slow shift hold  views    0.064  flat    0.064   +0.000  views at u_rdo_read/u_published_sync/stage1[6]$_DFF_PN0_/D from ...

The flat sessions ran while the top's sign-off of ccp_top_route11 was under
way, and that command empties its folder when it starts. Every hold figure
of the flat run equals the sign-off's to 0.001 ns at the same endpoint,
where ccp_top_route10's sign-off had read func hold 0.238 ns and shift hold
-0.483 ns at the slow corner, so the flat run read ccp_top_route11's netlist
and SPEF.

Bad inputs on the same reports: a copy of report.json without the typical
corner's figures, beside timing folders of the slow and fast corners only,
gave the four typical rows as "no typ corner in the sign-off report" and
exit 0. A copy without hold_slack_shift_fast_1p32V_m40C_ns gave
``compare: FAIL .../report.json: no figure hold_slack_shift_fast_1p32V_m40C_ns``,
exit 1. Scratch reports from a small netlist timed in sta also gave exit 1 on
a missing report, a missing session log, a report of another level and a
worst path that does not give the figure.
