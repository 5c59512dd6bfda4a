ccp_top placement with fenced groups
====================================

The top was placed on the L-shaped die (``make -f flow/ccp_top.mk top-floorplan
top-place``, NUM_CORES 4) with its functional blocks held in areas of the
floorplan: the AXI slave, bridge, register file and counters at the west end
of the north strip, the arbiter, drift conversion, packer and readout above
the notch, and the adc_dclk side of the timestamp reset in the south margin.

The first attempt made these areas inclusive regions. Neither global nor
detailed placement honours an inclusive region, and most members were placed
elsewhere (2,810 of 3,058 control instances outside their area). Exclusive
regions with a group each, which the placer does honour, stopped global
placement at once:

::

   [INFO GPL-0014] Region name: control.
   [INFO GPL-0015] Region area:                170884.218 um^2
   [INFO GPL-0017] Fixed instances area:       789274.886 um^2
   [INFO GPL-0019] Utilization:                    -9.426 %
   [WARNING GPL-0302] Target density 0.4500 is too low for the available free area.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

Every region, including the 2,866 um2 one in the south margin, is charged the
same 789,275 um2 of fixed area, which is about the area of the notch between
the core's bounding box and its outline. The placer subtracts the outside of
a polygon core from each region as though it lay inside it, so no exclusive
region can be used on this die. A rectangular die would avoid it, but the
outline is L-shaped so that the ADC reference block can take the notch, and
the die was kept.

The groups are therefore moved after global placement (flow/ccp_top/groups.tcl,
the POST_GLOBAL_PLACE_TCL hook). Each group is found by instance name, its
members keep their order in x and in y and are spread evenly over their area,
and detailed placement legalizes them. The record relays got an area of their
own at the east end of the strip in the run that followed (ccp_top_place2).

.. list-table:: Group members inside their area after detailed placement
   :header-rows: 1

   * - Group
     - Inclusive region
     - Exclusive region
     - Moved after global placement
   * - control
     - 248 of 3,058
     - GPL-0304
     - 3,014 of 3,045
   * - readout
     - 581 of 1,588
     - GPL-0304
     - 1,739 of 1,743
   * - margin
     - 0 of 10
     - GPL-0304
     - 10 of 10

The members left outside were pushed by legalization just past an edge of
their area (for example u_axi_slave cells into the west margin beside u_ch0).
Buffers that repair_design adds after the move are not counted; they follow
their nets. The counts come from a scratch openroad session on 3_place.odb,
not from a check of the flow.
