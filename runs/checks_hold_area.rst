Hold-buffer area
================

scripts/check_hold_area.py reads the latest database after hold repair of
each level (6_final back to 4_cts, since the flow repairs hold with the clock
tree) and sums the area of hold cells against the standard-cell area. Hold
cells are instances whose name starts with ``hold`` and every
sg13g2_dlygate cell. Fill, decap, tap and endcap cells, SRAMs and the
channel blocks are left out of the standard-cell area. For the channel it
also prints utilization, cells, taps and macros over the core. The limit is
the specification's, under 10% at each level (``make check-hold-area``).

Current build
-------------

Neither level has a database after the clock tree under build/ccp_channel/flow
or build/ccp_top/flow, so the check fails::

   hold_area: ccp_channel MISS no database after hold repair in .../ccp_channel/base (6_final, 6_1_fill, 5_3_fillcell, 5_2_route, 5_1_grt, 4_cts)
   hold_area: ccp_top MISS no database after hold repair in .../ccp_top/base (6_final, 6_1_fill, 5_3_fillcell, 5_2_route, 5_1_grt, 4_cts)
   hold_area: FAIL 2 levels missing or over the hold-buffer limit

The trial channel build at 1,148 x 1,561 um (build/ccp_channel/flow_1148x1561)
has a 4_cts database after the repair that follows the tree::

   hold_area: ccp_channel hold cells 616, 10059 um2 of 570856 um2 standard-cell area (36078 cells): 1.76% (limit under 10.0%)  ok
   hold_area: ccp_channel utilization 54.0% (cells 570856, taps 0, macros 381980 um2 over a core of 1763796 um2)

That database was rebuilt while this check was written. The earlier one
gave 623 hold cells, 10,173 um2 of 572,142 um2 (1.78%), and the bad input
below was derived from it.

Bad input
---------

A copy of the earlier 4_cts database with 3,600 more sg13g2_dlygate4sd3_1 cells
named ``hold_extra_*`` was written by a scratch script under build/checks/bad
and is not kept::

   hold_area: ccp_channel hold cells 4223, 68960 um2 of 630929 um2 standard-cell area (39693 cells): 10.93% (limit under 10.0%)  MISS
   hold_area: FAIL 1 levels missing or over the hold-buffer limit

.. list-table::
   :header-rows: 1

   * - Database
     - Hold cells
     - Hold area
     - Exit
   * - build/ccp_channel/flow, build/ccp_top/flow
     - none after the tree
     - not measured
     - 1
   * - channel trial 4_cts
     - 616
     - 1.76%
     - 0 for the channel alone
   * - trial 4_cts with 3,600 delay cells added
     - 4,223
     - 10.93%
     - 1

Hold repair after global and detailed routing still adds cells, so the
4_cts figure is a lower bound. The top has not been measured.
