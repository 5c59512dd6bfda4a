ccp_channel placement trials against the smoother's detours
===========================================================

Two trials tried to keep the smoother's logic out of the pin channel under
the macro stack (ccp_channel_route2). Both ran in build/ccp_channel/flow2 from
the RTL with the packed marker arrays, on 8 threads, up to global route.

Soft blockage over the pin channel
----------------------------------

A soft placement blockage over the whole u_wave1/u_wave2 pin channel (x 10 to
713 um, y 424 to 544 um), with the output registers moved to their pins after
global placement. The smoother's logic then sat north of u_template, and 112
vertical overflows appeared over u_template and the gap below it, on Metal2
and Metal4:

::

   Metal2          221420         97369           43.97%             0 /  1 / 64
   Metal4          267503         41667           15.58%             0 /  1 / 48
   Total          1106668        264891           23.94%             0 /  2 / 112

Fence for the smoother's registers
----------------------------------

An inclusive region in the east column (x 725 to 1,106 um, y 350 to 850 um)
for the 493 stage registers of u_smoother, used by global placement only.
Placement passed the floorplan check once the read gates were left out, but
the clock-tree stage ended at -1.43 ns (TNS -30.07) against -0.03 ns without
the fence, and global route overflowed again. The worst path after the tree
ran through twelve single-fanout rebuffer cells in u_pass:

::

   u_finder.u_pass/scaled_q[58]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.95   10.38   -1.43 (VIOLATED)
        1    0.003    0.032    0.097    4.613 v u_finder.u_pass/rebuffer16185/X (sg13g2_buf_1)

Both trials were dropped. The next run keeps the placement free and blocks
Metal2 to Metal4 over the SRAMs at global route instead, so that repair sees
the detours.
