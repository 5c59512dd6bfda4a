ccp_channel working-buffer depth
================================

WORKBUF_DEPTH was set from the synthesized cell count. The requirement
estimates about 18,000 cells a channel and accepts a depth of 8 to 16.

.. list-table::
   :header-rows: 1

   * - Depth
     - Synthesized cells
     - Source
   * - 12
     - 27,403 (standard cells 405,776 um2)
     - ORFS synthesis, ccp_channel_synth1
   * - 8
     - 23,886 (standard cells 360,691 um2)
     - ORFS synthesis in the CI trial of commit b95722c

Every depth lies above 18,000, so the smallest, 8, comes nearest and was
chosen. Yosys estimates of the cluster finder alone (flattened, typical
Liberty, template macro excluded) gave 13,710, 15,644 and 17,407 cells at
depths 8, 12 and 16, so each extra buffer word costs about 460 cells. The
channel bench passes at depth 8 with loop_cycles 8 and window_cycles 192
(run lead_chbench8), the same bounds as at depth 12.

Placed cells were taken from the placed database of the same netlist, not
from a factor: at depth 8 the placed standard-cell area is 449,209 um2
(55.4% of the 1,060 x 1,440 um outline with the macros), 1.25 times the
synthesized area. Adding the clock tree and hold cells measured on the
depth-12 trial tree (about 46,000 um2 with smaller clock buffers) gives about
495,000 um2, and with 381,980 um2 of macros at 52% an outline of
1,686,000 um2. At an aspect of 1.37 that is 1,110.72 x 1,519.56 um (a whole
number of 0.48 um sites and 3.78 um rows), now the flow's default.

Not yet checked: the utilization of the new outline after the clock tree.
