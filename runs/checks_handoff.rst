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

The set was written from the databases that the ``make signoff`` started at
22:55 UTC built in build/ (channel 6_final at 00:43 UTC, top 6_final at
02:00 UTC). These databases had no run name yet. The manifest's
run column therefore holds the make defaults, ccp_channel_eco3 and
ccp_top_route9, which name the earlier databases, and a set for release must
be written with ``CHANNEL_RUN`` and ``TOP_RUN`` set to the new names.

::

   make views HANDOFF=/var/cache/ccp-h1/handoff

::

   handoff: ccp_channel: 11 of 11 files, 157.7 MB, run ccp_channel_eco3
   handoff: ccp_top: 11 of 11 files, 198.4 MB, run ccp_top_route9
   handoff: manifest /var/cache/ccp-h1/handoff/manifest.csv, 22 files

The run took 66 s, almost all of it in the four openroad sessions that write
the top's abstract and Liberty views (2 threads each). ``make signoff`` had
written the set into build/handoff four minutes after the top's final stage,
with the same targets. Both manifests agree in every row except
ccp_channel.shift.sdc, which had been changed in the work tree between the
two runs. The set copies the constraints as they stand when ``make views``
runs, not as the database was built with them.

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

Copies of the full set under /var/cache/ccp-h1/bad (hard links, the
original untouched), each run with the same make defaults:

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

exit 1. Its path parser was run on the setup.rpt and hold.rpt of the top's
sign-off of the new databases while that run was still going, and found a
worst path with its endpoint and startpoint in each of the twelve. The comparison
itself was run on scratch reports from a small netlist timed in sta, which
show the table, a sign-off report without a typical corner (written as "no
typ corner in the sign-off report"), and failures on a missing figure, a
missing report, a missing session log, a report of another level and a
worst path that does not give the figure.
