ccp_channel first routed run and its sign-off
=============================================

The channel was taken from synthesis to GDS with the pin channel between
u_wave1 and u_wave2 widened from 80 to 120 um (u_wave2 at y 544, u_template
at y 721), then signed off in both modes:

::

   make channel-synth channel-floorplan channel-place channel-cts channel-grt channel-route channel-final
   signoff run signoff/ccp_channel.toml --out build/signoff/ccp_channel

All flow steps ran on 8 threads. The RTL was that of commit 0e83baa.

Route
-----

Global route ended with no overflow, where the 80 um channel had left 31.
Detailed route took 14 minutes and ended with no violation and no antenna
fault:

::

   Metal2          221420         96820           43.73%             0 /  0 /  0
   Metal3          275266        105918           38.48%             0 /  0 /  0
   Total          1106668        272074           24.58%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

The run passed lock, design, size, bench, structure, crossings, coverage,
mutants, constrained, exceptions and sdc, and also DRC, LVS, routing,
antenna, grid, IR, power, placement, macros, parasitics, corners, gatesim and
equivalence, whose pending rows it asked to remove.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells, standard-cell area
     - 32,696, 505,261 um2
   * - utilization
     - 53.3%
   * - wire length, DRC count
     - 2,009,449 um, 0
   * - power (workload), IR drop
     - 34.8 mW, 0.064%
   * - setup slack, func, slow / typical / fast
     - -4.34 / 0.84 / 2.08 ns
   * - hold slack, func, slow / fast
     - -0.005 / -0.028 ns
   * - setup slack, shift, slow
     - 6.76 ns
   * - recovery, func, slow
     - -0.55 ns
   * - clock skew, port skew, clock slew at typical
     - 1.44 ns, 0.61 ns, 284 ps

The misses:

::

   setup/func/slow_1p08V_125C fail | -4.3428 ns (at least 0), u_smoother.before1[41]$_DFF_PN0_/Q to u_smoother.smooth[56]$_DFF_PN0_/D; 143 of 7523 endpoints miss, by 68.41 ns in all
   recovery/func/slow_1p08V_125C fail | -0.55238 ns (at least 0), u_adc_reset_sync.stage2$_DFF_PN0_/Q to u_adc_port.port_data[59]$_DFF_PN0_/RESET_B
   slew/func/typ_1p20V_25C fail | 283.98 ps (at most 150), u_smoother.smooth[57]$_DFF_PN0_/CLK; 49 of 3596 pins over
   port_buffers fail | 4 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], scan_out[1], scan_out[2]
   registers fail | 20 of 3609 registers' next states differ from the RTL: u_finder.u_marker.s1_height[1][0], ...

Cause
-----

The setup, slew and capacitance misses are all in the smoother. Its stage
registers sit north of u_template, by the finder, while part of the logic
between them was placed in the pin channel, under the macro stack. The placer
counts such a net at its straight length, but Metal2 to Metal4 are blocked
over the SRAMs, so the router takes it east round the stack:

::

   _0962_ hpwl 369.635 {'Metal2': 121, 'Metal3': 295, 'Metal5': 645, 'Metal4': 247}
   _2958_ hpwl 434.479 {'Metal3': 98, 'Metal2': 7, 'Metal4': 463, 'Metal5': 868}

A 370 um net became 1,300 um, driven by an sg13g2_inv_1 (0.27 pF, 2.2 ns).
The global route estimate had read -0.48 ns after its repair, so the detour
was not seen there. The register mismatch is a naming one: synthesis renamed
the bits of the unpacked arrays s1_height and s2_peak in ccp_marker, so the
check paired the wrong bits (equivalence of the final and synthesized netlists
passed). The scan ports of chains 1 and 2 met their first and last flops
directly, because the scan ports are unused until stitching.

Fixes that followed
-------------------

- s1_height and s2_peak are packed arrays (channel bench passes).
- scan_stitch.tcl puts a buffer at every scan port.
- The global route blocks Metal2 to Metal4 over the SRAMs (global_route.tcl),
  so the estimate and the repair at global route follow the detour. A fence
  for the smoother was tried first (ccp_channel_fence).
- A routed-database ECO stage (make channel-eco) repairs setup and hold with
  the extracted parasitics. Its first trial read no parasitics, because
  extract_parasitics alone does not annotate the timer, and was stopped.
- SETUP_SLACK_MARGIN 0.15 ns in the channel flow, for the extraction and the
  max RC corner.

The database is kept in build/ccp_channel/flow1_save and the sign-off report
in build/signoff_ccp_channel_run1.
