check-antenna: bad inputs
=========================

scripts/check_antenna.py runs the kit's antenna deck, written at run time
with no credit for a diode that only a higher metal joins, on a whole GDS,
and fails on any marker. Its self-test (``make check-antenna-selftest``,
also a CI step) draws four layouts of a 0.13 x 1.0 um gate whose poly is
taken to Metal1. Results of a run on 2026-12-25:

.. list-table::
   :header-rows: 1

   * - Layout
     - Drawn
     - Result
   * - probe_long
     - 2 mm Metal1 wire, no diode
     - FAIL, 7 markers (Ant.b, Metal1 to TopMetal2)
   * - probe_short
     - 1 um wire, no diode
     - PASS, 0 markers
   * - probe_diode_metal1
     - 2 mm wire onto a 0.36 um2 diode
     - PASS, 0 markers
   * - probe_diode_metal2
     - 2 mm wire, the diode joined by Via1 and Metal2 only
     - FAIL, 7 markers

The run ends ``antenna: self-test PASS (no diode and a diode joined only
above fail; a short wire and a diode on Metal1 pass)``.

The kit's deck as shipped, on probe_diode_metal2, gives no marker: it
credits the net with the diode that Metal2 joins, which is what the
project's copy takes away.

The first CI trial of the self-test failed with ``antenna: FAIL klayout
wrote no report``: the deck writes its report relative to the layout's
folder, and the output folder was given relative to the checkout. The
script now makes the folder absolute.

On real layouts (runs/release_build2.rst): the channel's GDS passes, release
1.0's top fails with 6 markers on the axi_araddr[3] net, and the ECO's GDS
with the diode on that net passes (runs/ccp_top_eco1.rst).
