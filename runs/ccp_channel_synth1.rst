ccp_channel first synthesis
===========================

The first synthesis of the full channel RTL at WORKBUF_DEPTH 12 (default),
run with ``make channel-synth`` at 133 MHz (ABC_CLOCK_PERIOD_IN_PS 7519,
ABC_AREA 1, hierarchical synthesis with a keep size of 2000, slow Liberty).
The file list came from the channel's hierarchy (22 files).

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Area (um2)
   * - standard cells as synthesized
     - 27,403
     - 405,776
   * - of which ABC buffers
     - 2,422
     - 34,668
   * - of which registers (sg13g2_dfrbpq_1)
     - 3,765
     - 184,443
   * - of which clock gates (sg13g2_slgcp_1, from the RTL)
     - 55
     -
   * - macros (3 x 2P 256x32, 1 x 1P 256x64)
     - 4
     - 381,980

The largest modules are u_finder.u_workbuf (10,503 cells, 147,000 um2),
u_finder.u_marker (4,855 cells, 59,600 um2) and the eight multipliers of
u_finder.u_pass (604 cells each).

Placed area from synthesized area
---------------------------------

The placed standard-cell area was taken from the placed database of the
same netlist (ccp_channel_place2) rather than from factors:

.. list-table::
   :header-rows: 1

   * - Step
     - Area (um2)
     - Change
   * - synthesized, ABC buffers removed
     - 371,108
     -
   * - scan flops in place of plain flops (3,765 x 14.5 um2)
     - 425,757
     - +54,649
   * - one tie cell per unreset register pin (3,154 sg13g2_tiehi)
     - 448,649
     - +22,892
   * - global placement, repair_design and setup repair
     - 506,584
     - +57,935

The steps still to come are estimated: the clock tree (about 530 buffers for
3,765 sinks at 8 a leaf, 10,000 um2), hold repair on the ADC port registers,
the SRAM data and address pins and the chains (about 24,000 um2), and timing
repair after the tree (about 8,000 um2). The final standard-cell area is
therefore estimated at 550,000 um2, 1.36 times the synthesized area with its
buffers and 1.48 times without them.

At 52% of the core, (550,000 + 381,980) / 0.52 = 1,792,000 um2, which is
1,148 x 1,561 um at an aspect of 1.36 (with the 4.8 and 3.78 um core margins
the die is nearly the same). The planned 1,060 x 1,440 um holds it at 59%
after placement. At WORKBUF_DEPTH 8 the working buffer loses about a third of
its 147,000 um2, which gives about 490,000 um2 of cells and
1,110 x 1,511 um.

The clock tree and hold repair of ccp_channel_route1 took 70,000 um2 in
place of the 34,000 um2 estimated here, mostly in sg13g2_buf_16 clock
buffers. With that tree the final area is nearer 575,000 um2, and 52% needs
about 1,163 x 1,582 um. Smaller clock buffers would bring it back toward the
figure above.

Not checked
-----------

The finder's RTL was still being written, so these figures hold for the RTL
of this run only. No equivalence or gate-level simulation was run on the
netlist.
