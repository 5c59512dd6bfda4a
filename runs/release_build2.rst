Clean build of commit e9e5dbb (release 1.0 and ECO 1)
======================================================

A clean clone of commit e9e5dbb, with build/ a link to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record`` from 00:40 UTC on 2026-12-25, with
no hand step between stages. ``make release-channel`` was started on the
same build by hand once the channel's recorded run had ended. The build was
stopped at 05:29, after flat timing and the comparison of views on release
1.0's databases, as the ECO's sign-off run began: the ECO's sign-off run
(about an hour), its checks (about 45 minutes on release 1.0's build) and
the hand-off set would have ended well over six hours after the start,
past the time available, and the ECO's database was already known to equal
the one signed off before (see below). make signoff now runs the ECO and
its sign-off run beside the top's sign-off run.

What it shows: release 1.0 rebuilds from an empty folder byte for byte, and
so does the ECO's database of commit e9e5dbb. The one make signoff that runs
through the ECO's sign-off run, its checks and the hand-off set, followed by
the release run of the ECO configuration, has not been run.

Times
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Start to end (UTC)
   * - channel synthesis to detailed placement
     - 00:40 to 00:50
   * - channel tree and shift hold
     - 00:50 to 00:56
   * - channel global route
     - 00:56 to 01:17
   * - channel detailed route and fill
     - 01:17 to 02:16
   * - channel ECO stage
     - 02:16 to 03:00
   * - channel GDS, report, views
     - 03:00 to 03:05
   * - channel ``signoff run --record`` (-j 4), beside the top's flow
     - 03:05 to 03:39
   * - channel ``signoff run --release`` (-j 4, by hand), beside the top's flow
     - 03:39 to 03:57
   * - top synthesis to the tree and its hold passes
     - 03:05 to 03:13
   * - top's three routes with two measurements, GDS, report
     - 03:13 to 04:20
   * - top ``signoff run --record`` (-j 8), beside the checks and the ECO
     - 04:20 to 05:11
   * - ECO 1 (make top-eco1)
     - 04:31 to 04:50
   * - flat timing and compare-views
     - 05:11 to 05:28

The channel took 2 h 25 min to its views, against 2 h 02 min in release
1.0's build, and the top 75 minutes against 61: the machine also ran the
antenna checks below and a CI trial.

Databases against release 1.0's
-------------------------------

The final DEF of each level equals that of release 1.0's build (MD5 of
6_final.def): channel b45f5a36550c, top 70db8507af3c. The ECO's final DEF
equals that of the ECO signed off on release 1.0's build (460f9374d42e);
its patch file differs in the paths it names only.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ccp_channel, recorded
     - SIGNOFF PASS, 29 checks
     - setup +0.098 ns, hold +0.015 ns, IR 0.064%, 35.0 mW, DRC with the
       extra rules 2,022 s; runs/signoff.csv unchanged by the record
   * - ccp_channel, release
     - SIGNOFF PASS, 30 checks
     - record 17 of 17
   * - ccp_top, recorded
     - SIGNOFF PASS, 30 checks
     - setup +0.202 ns, hold +0.007 ns (fast shift, rdo_data[8] output),
       IR 0.080%, 146.3 mW, 193,299 um2; DRC 3,090 s; runs/signoff.csv
       unchanged by the record

Project checks
--------------

On this build, by make signoff: check-xprop, check-hold-area (6.27%,
3.76%), check-clocks (core_clk skew 0.460 ns within the channel and 0.760 /
0.424 / 0.286 ns across levels at slow / typical / fast; bridge 0.348 ns;
ADC port skew 0.255 ns), check-scan, check-utilization (54.7%),
check-constraints, hold-report, check-flat-timing and compare-views, each
PASS.

Antenna check
-------------

scripts/check_antenna.py runs the kit's antenna deck with no credit for a
diode that only a higher metal joins, on the whole GDS of a level (the
channels' layout included at the top). It is not part of make signoff. On
this build's GDS, started by hand:

.. list-table::
   :header-rows: 1

   * - GDS
     - Result
     - Time
   * - ccp_channel
     - PASS, 0 markers
     - 1,144 s
   * - ccp_top (release 1.0)
     - FAIL, 6 markers: Ant.b_Metal5, Ant.b_TopMetal1 and Ant.b_TopMetal2
       on the two gate fingers of hold3728, the delay cell behind the
       axi_araddr[3] input; cumulative ratio through Metal5 201.9 against
       200, no diode on the net
     - 3,078 s

The same six markers stand in the GDS of ECO 1 as signed off on release
1.0's build (a run of the check on that GDS, 3,019 s), since the ECO did not
touch that net. signoff's antenna check, which reads the router's view,
passes both. The check's self-test (a 2 mm Metal1 wire on a gate fails, a
1 um wire passes) runs in CI. ECO 1 now puts a diode on the net
(runs/ccp_top_eco1.rst, Antenna diode).

Not run on this build
---------------------

The ECO configuration's sign-off run, eco1-checks, make views and the
release run of the ECO configuration. make signoff was stopped before them.
