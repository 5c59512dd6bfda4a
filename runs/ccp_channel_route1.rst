ccp_channel clock tree and global route on the derived outline
==============================================================

The place3 database (1,148 x 1,561 um) was taken through the clock tree
(``make channel-cts``) and global route (``make channel-grt``), both with
``CHANNEL_WORK=build/ccp_channel/flow_1148x1561``. After the tree,
post_cts.tcl reads the constraints again with ``::clock_tree_built`` set, so
that the port budgets count from the registers' mean arrival, and repairs
setup and hold at both corners (HOLD_SLACK_MARGIN 0.03).

Clock tree
----------

::

   [INFO RSZ-0040] Inserted 47 buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 292 hold buffers.
   tns max -0.04
   wns max -0.02
   worst slack min 0.03

.. list-table:: Slow corner, propagated clocks, placement parasitics
   :header-rows: 1

   * - Item
     - place3
     - after the tree
   * - core_clk WNS / TNS (ns)
     - 0.00 / 0.00
     - -0.02 / -0.04
   * - adc_dclk WNS (ns)
     - 2.18
     - 2.13
   * - core_clk to adc_dclk (ns)
     - 2.32
     - 0.08
   * - worst hold (ns)
     - -0.63
     - 0.04
   * - standard-cell area (um2)
     - 498,808
     - 570,856
   * - utilization
     - 49.9%
     - 54.0%

The tree took 1,382 cells and 57,943 um2, mostly sg13g2_buf_16, which the
builder chose as root and sink buffer. Hold repair took 670 cells and
12,508 um2. Both are above the estimate of ccp_channel_synth1 (10,000 and
24,000 um2 together), so the outline derived there is about 2 points short of
52%. Restricting the tree to smaller buffers (CTS_BUF_LIST) is the first
lever. The core_clk to adc_dclk path is the run input into u_run_sync.stage1,
whose 3.76 ns budget now starts at the registers' mean arrival and so takes
up most of the 7.5 ns bound.

Global route
------------

The first global route stopped with GRT-0116:

::

   Metal2          238719        106227           44.50%             0 /  1 / 80
   Metal3          297565        116315           39.09%             3 /  0 / 50
   Metal4          240433         38890           16.17%             0 /  2 / 80
   Metal5          296076         25610            8.65%             2 /  0 / 195
   Total          1072793        287042           26.76%             5 /  3 / 405

The overflow lay at the east end of the pin channel between u_wave1 and
u_wave2 (x 500 to 700 um, y 300 to 500 um), on the wave outputs and the
smoother nets that the placer had put beside them. Metal4 and Metal5 were
barely used, so global_route.tcl (PRE_GLOBAL_ROUTE_TCL) gives them an
adjustment of 0.15 in place of the placer's uniform 0.3.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Wire length (um)
   * - A
     - layer adjustment 0.3 on Metal2 to Metal5
     - 405
     - 2,716,581
   * - B
     - 0.15 on Metal4 and Metal5 at global route
     - 21
     - 2,665,713
   * - C
     - B and a 40% partial blockage over the wave1 and wave2 pin channel
     - 9,307
     - 3,402,043
   * - D
     - B and a soft blockage over the east 130 um of that channel
     - 94
     - 2,790,972

Run C pushed the smoother out of the channel but stretched every wave output
net across the macros. Run D kept the passing logic out of the channel's
mouth, and the overflow moved to its edges. Both blockages were dropped
again. Run B still stops with GRT-0116 on 21 overflows, 17 of them on Metal5,
all in 20 tiles at x 612 to 691 um and y 417 to 518 um, where the channel
meets the east column. Two ways remain untried: a wider channel or a shorter
run of wave outputs toward the east column (the output registers stand at
their pins along the whole 700 um), and the tracks of the SRAM grid's Metal5
straps over the macros' east ends.

The database left in build/ccp_channel/flow_1148x1561 is a fresh run of B's
settings (floorplan to global route).

Not run
-------

Detailed route, extraction and sign-off timing. Hold was checked by the flow
at both corners but reported here at the slow corner only. The shift mode was
not timed after the tree.
