Revision 2.0 trial build
========================

The first build of revision 2.0 ran stage by stage in the working tree on
2026-12-25, to find what the spare groups, the folded RTL and the new flow
steps break before a clean ``make signoff``. The channel was built with the
revision 2.0 flow. The top was built as a trial on release 1.1's channel
views (build of 49f1887), since the new channel's views were not ready, so
its timing figures show where the flow stands and are not revision 2.0's.

Spare cells
-----------

Three faults of the first spare-cell script stopped the channel after
placement, and each restarted it from the floorplan:

* The registers' clock pins were tied low. On the placed channel,
  ``signoff run --early`` failed constrained with "40 registers are clocked
  in no mode", and structure failed with 40 undriven clock pins.
  Case analysis on the tied pins cleared the per-mode items but not the
  registers item. The registers' clock pins now join core_clk (the
  specification, section Spare cells). The early run then passed constrained
  (19 of 19), and structure and equiv passed on the placed database (6 of 6
  each).
* global_connect skips do-not-touch cells (ODB-0383, 1,001 warnings in the
  channel's power-grid step), so 540 spare cells had no supply. The script
  now joins VDD and VSS itself, and the same step reads 0 warnings and 0
  spare cells without supply.
* The clock pin is of type CLOCK in the kit's LEF, and the script tied only
  SIGNAL pins, so the clock pins stayed open. Both types are now handled.

The scan stitch left out 40 spare registers in the channel and 32 at the top,
and the placed databases kept all 580 and 464 spare cells, FIRM.

Trial top
---------

The trial top went through the three routes, the skew gate and a sign-off run
of every layout and timing check except drc and lvs, with a configuration
that named release 1.1's channel views.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - third route, sign-off subset
     - 18 checks pass; slack fails: func setup -0.075 ns slow,
       u_ch2/rec_valid through u_arbiter to u_ch3/rec_ready; shift hold
       -0.079 ns fast, u_rdo_read/link_ready to u_link_ready_sync/stage1
   * - fourth route, with the fast-corner register measurement and the
       setup buffers
     - slack passes (setup +0.303 ns, hold +0.066 ns); clocks fails:
       154.6 ps typical at spare_6_sdfrbp_1_0/CLK against 150
   * - fifth route, far clock loads buffered
     - slack passes (setup +0.237 ns, hold +0.085 ns); clocks fails:
       150.1 ps typical at spare_5_sdfrbp_1_1/CLK, a near load of the
       same leaf net
   * - skew gate
     - 0.667, 0.611 and 0.659 ns slow (gate 0.75 ns)
   * - antenna margin
     - 11 diodes, then 2, then no gate pin within 10% of its limit;
       check-antenna-margin-top passes

The setup miss came from a nor3_2 in the arbiter that drove 80 fF with
0.82 ns of slew after routing. The global-route estimates had not shown it,
and the top has no repair after routing. The shift hold miss was at the fast
corner, which the top's post-route measurement did not read. Both are now
measured on each routed top (setup_measure.tcl, and shift_ports.tcl with
register pins), and the fixes go into the tree's database before the next
route, like the shift alignment's swaps.

The clock slew miss was a leaf net that the tree builder ran along 1.2 mm
of the north strip to the spare registers of three groups. A buffer at each
cluster of loads more than 150 um from the driver left a near spare register
on the long wire, at 150.1 ps. Clock nets whose register pins read more than
0.16 ns at the slow corner now get a buffer at every cluster of their
register loads, so that the long wire drives buffer inputs alone. The sixth
route of the trial applied that rule before SRAM clock pins were excluded
from it, and buffered u_rdo_fifo's and u_t2d's clock pins at 0.176 ns, so it
is no test of the committed rule.

Channel
-------

The channel's port measurement found no output within 0.1 ns of a shift
hold miss at either corner. The ECO stage added 18 antenna diodes for gate
pins within the 10% margin before routing again, and 4 more in one round
after it, and then no gate pin lay within the margin
(check-antenna-margin-channel: PASS, worst net at 0.849 of its limit).
check-utilization passes at 55.7% with the spare cells and 55.2% without
(35,158 cells, 580 of them spare, 7,911 um2).

The sign-off run of the finished channel fails slack. Func setup at the slow
corner misses by -2.199 ns from u_reader.current_time[6] to
u_reader.current_time[31], 37 endpoints, -23.05 ns in all. The path is the
reader's 32-bit time count, about 30 gates whose nets carry 40 to 80 fF
each. The stages show where it went wrong:

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision 2.0 trial
     - Release 1.1 build
   * - placement, worst setup
     - -0.04 ns
     - -0.02 ns
   * - after the tree: setup repair, then hold repair
     - -0.013 ns, then -1.14 ns after 1,187 hold buffers
     - 0.00 ns after 681 hold buffers
   * - ECO stage on the routed channel, before and after
     - -4.13 ns, -2.20 ns
     - met
   * - time-count gates (_7530_ to _7937_), y range
     - 450 to 488 um placed, 329 to 484 um after global route, 295 to 484 um
       final
     - 495 to 582 um final

The count's registers lie at y 435 to 503 um up to global route, while the
legalization after each repair step pushes its gates up to 150 um south. Spare groups
5 (x 1008, y 514) and 19 (x 838, y 495) stand in the same rows of the east
column, beside the reader as planned, and the hold repair put in 1.7 times
the buffers of release 1.1. Neither cause is proven. Cell density, by cell centre, in the
east column around the reader reads:

.. list-table::
   :header-rows: 1

   * - Box (um)
     - Revision 2.0 trial, placed / global route
     - Release 1.1, placed / global route
   * - x 700 to 1,106, y 250 to 650 (reader and smoothing)
     - 0.64 / 0.75 (2,373 um2 of spare cells in it)
     - 0.61 / 0.70
   * - x 950 to 1,106, y 400 to 530 (the time count)
     - 0.85 / 0.97
     - 0.80 / 0.96
   * - x 100 to 1,000, y 900 to 1,400 (north band)
     - 0.42 / 0.47
     - 0.40 / 0.46

The reader's part of the east column was already the densest region of
release 1.1, and revision 2.0 adds 5 points there, of which the six spare
groups in the box give 1.5 and the repair steps the rest.

A second channel was taken through the tree with the east column's groups
moved off the reader's rows (anchors 780 300, 780 580, 1030 200, 960 740,
870 700 and 1030 700 in place of 860 350, 860 500, 1030 300, 1030 520, 870
640 and 1030 640). The tree step still ended at -1.05 ns after 1,264 hold
buffers, so the groups beside the reader are not the cause. The same placed
database with the 40 spare registers' clock pins disconnected took 627 hold
buffers in the tree step (1,254 endpoints), against 1,264 with them on
core_clk and 681 in release 1.1, and ended at -0.80 ns. The spare registers
on the tree thus double the hold repair, and something else costs setup
after the tree as well. Both need a look at the tree's skew and at the
failing paths of the tree step before the next build.

The sign-off run of the trial channel otherwise passes 28 checks, DRC with
the extra rules and LVS among them (hold +0.056 ns, power 36.05 mW). record
fails too, since runs/signoff.csv still holds release 1.1's channel (wire
length 2.2187e+06 against 2.1632e+06 um); a recorded clean build replaces
those rows.

Not run
-------

No clean ``make signoff`` of revision 2.0 has run, the top has not been
built on the revision 2.0 channel, and neither drc nor lvs has run on a
revision 2.0 top. The top's DRC with the extra rules has not run, nor has
the kit's antenna deck on a revision 2.0 GDS.
