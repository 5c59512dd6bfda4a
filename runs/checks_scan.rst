Scan shift simulation
=====================

scripts/check_scan.py writes each level's netlist with openroad
(write_verilog) from its latest database from 3_place on, since the
channel's chains are stitched after global placement. Cell models come from
the kit's typical Liberty through Yosys read_liberty, whose flops update
with non-blocking assignments, so registers behind clock gates and tree
buffers sample the old value. read_liberty leaves sg13g2_slgcp_1 without a
function, so the script writes its model (a latch on GATE or SCE, open while
CLK is low). SRAMs use the kit's models. Icarus runs
tb/ccp_channel_scan_tb.sv or tb/ccp_top_scan_tb.sv with test_mode and
scan_en at 1, scan_clk on both clock ports of the channel, or on scan_clk
alone at the top, where test_mode selects it at every clock root, and the
resets released.

Each chain takes its own pseudo-random stream on every falling edge for as
many cycles as one netlist has scan flops, plus 256. A chain is found when
scan_out repeats scan_in exactly L edges later over the whole run after the
first L, which is both the unload of the first L bits loaded and the chain
length. A chain that never does fails, and so does a level whose chain
lengths do not add up to its scan flops (``make check-scan``).

Current build
-------------

Channel, build/ccp_channel/flow 3_place (1 min 40 s)::

   scan: chain  0 length   467, 3554 bits unloaded as loaded  ok
   scan: chain  1 length  1099, 2922 bits unloaded as loaded  ok
   scan: chain  2 length  1099, 2922 bits unloaded as loaded  ok
   scan: chain  3 length  1100, 2921 bits unloaded as loaded  ok
   scan: ccp_channel 3765 flops in chains of 3765 scan flops in the netlist
   scan: PASS ccp_channel

The trial channel's 4_cts database, with its clock tree, gave the same four
lengths and passed (2 min).

Top, build/ccp_top/flow 3_place with four copies of that channel netlist
(10 min)::

   scan: MISS ccp_top.v holds no scan flops, so its flops were never replaced by scan flops
   scan: chain  0 length   467, 3554 bits unloaded as loaded  ok
   scan: chain 15 length  1100, 2921 bits unloaded as loaded  ok
   scan: chain 16 MISS scan_out[16] does not return the pattern of scan_in[16] within 4021 cycles (last bits 00000000000000000000000000000000); the chain is not stitched, broken or too long
   scan: ccp_top 15060 flops in chains of 15060 scan flops in the netlist
   scan: FAIL 4 of 20 chains do not shift, 1 netlists without scan flops

Chains 0 to 15 pass through the channels and shift. The top's own 1,161
flops (sg13g2_dfrbpq_1 and _2) are not replaced by scan flops and
scan_out[19:16] stay tied low, so chains 16 to 19 do not exist yet.

Bad input
---------

A copy of the channel's 3_place database in which the SCD pin of the 500th
flop of chain 2 (u_smoother.word_data[52]) was connected to its own Q was
written by a scratch script under build/checks/bad and is not kept::

   scan: chain  2 MISS scan_out[2] does not return the pattern of scan_in[2] within 4021 cycles (last bits xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx); the chain is not stitched, broken or too long
   scan: ccp_channel 2666 flops in chains of 3765 scan flops in the netlist
   scan: FAIL 1 of 4 chains do not shift, 0 netlists without scan flops

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains that shift
     - Flops in chains
     - Exit
   * - channel 3_place
     - 4 of 4
     - 3,765 of 3,765
     - 0
   * - channel trial 4_cts
     - 4 of 4
     - 3,765 of 3,765
     - 0
   * - top 3_place with the channel
     - 16 of 20
     - 15,060 of 15,060 (the top has none)
     - 1
   * - channel with chain 2 cut
     - 3 of 4
     - 2,666 of 3,765
     - 1

The run shifts only. Capture, the clock-domain order of each chain and the
rule that no chain ends on a synchronizer's first stage are not checked
here. The bound on the run's length assumes that no chain crosses between
the top and a channel; a longer chain fails as not found.
