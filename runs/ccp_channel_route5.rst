ccp_channel with the smoother's box from the foot of u_wave0
============================================================

The whole channel flow of ccp_channel_route4 was first run again on a new
machine from the committed files (synthesis to views on 8 threads, 53
minutes). Its routed database, timed with the flow's own extraction at the
slow corner in func (make channel-timing CHANNEL_STAGE=6_final), read
-1.29 ns on u_reader.current_time[16], the endpoint that sign-off had read
at -1.92 ns on ccp_channel_route4.

What the path showed
--------------------

The last cell of the path, a NOR2 of size 1 (_6640_ at x 1,051, y 386 um),
drives 151 fF into the D pin of u_reader.current_time[16] at y 559 um, 173 um
away. The net's global-route guides run west on Metal5 to x 742 um, north on
Metal2 at the macro edge and back east on Metal3: about 600 um of detour.
Of all signal nets, 37 had guides longer than twice their half perimeter
plus 200 um. The layout picture showed why: the smoother's box (x 725 to
1,106 um, y 261 to 597 um, members at 0.38) had filled solid once the
reader and the ring writer were placed into the same column, while the
column beside u_wave0 (y 121 to 257 um) stayed empty.

Trials
------

Each trial started from the floorplan of the rerun and ran to global route
on 4 threads; exp2 was routed on 6.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Global route: area, wire length, detoured nets
     - Routed, flow's extraction, slow func
   * - rerun of ccp_channel_route4
     - none
     - 879,146 um2, 2,646,129 um, 37
     - setup -1.29 ns (u_reader.current_time[16]), hold -0.04 ns
   * - exp1
     - SLEW_MARGIN 40, CAP_MARGIN 40, setup margin 0.3
     - 887,832 um2, 2,672,323 um, 34
     - stopped in detailed route, once exp2 had been read
   * - exp2 (ccp_channel_route5)
     - the box from the foot of u_wave0 at 0.27, a buffer beside each
       chain's last register (below)
     - 879,776 um2, 2,593,360 um, 25; the current_time nets no longer among
       them
     - setup -0.09 ns (u_smoother.before1[31]), recovery met, idle output
       -0.06 ns, hold -0.15 ns (template DIN)

The scan-out buffer: every chain ends in the south and its scan_out pin
stands on the north edge, so the chain's last register drove the 1.5 mm
wire alone (219 fF and 1.27 ns on u_adc_port.port_data[55], and scan_out[0]
of the top missed its output budget by 0.44 ns in ccp_top_route4).
scan_stitch.tcl now puts a sg13g2_buf_4 beside the last register.

The detoured nets left in exp2 (stage_data, threshold) join the north band
to the south band round the macro stack; the floorplan gives them no
shorter way.

Sign-off of ccp_channel_route5
------------------------------

::

   signoff run signoff/ccp_channel.toml --record --out build/signoff/ccp_channel

The first run ended SIGNOFF FAIL only because the pending row for clocks no
longer had a miss under it; with the row removed the run was repeated.

.. list-table:: Sign-off figures, slow corner unless named
   :header-rows: 1

   * - Figure
     - ccp_channel_route4
     - ccp_channel_route5
   * - setup slack, func
     - -1.92 ns, 45 endpoints (u_reader.current_time)
     - -0.55 ns, 22 endpoints (u_settings.pedestal[2] to u_smoother.before1[31])
   * - setup TNS, func
     - -28.25 ns
     - -4.65 ns
   * - recovery
     - -0.22 ns
     - -0.19 ns, 14 endpoints (u_release.follow)
   * - idle output
     - -0.50 ns
     - -0.33 ns
   * - hold, worst of all corners and modes
     - -0.049 ns (fast shift, template address)
     - -0.136 ns (slow shift, template DIN[14] from cfg_wdata[14])
   * - clocks
     - 166 ps clock-pin slew at typical, 7 pins
     - pass
   * - pins over the slew limit, slow
     - 46 (worst 3.18 ns)
     - 43 (worst 3.81 ns at u_trigger.level[10])
   * - cell area, power
     - 497,394 um2, 34.2 mW
     - 497,950 um2, 34.1 mW
   * - DRC, LVS, antenna, IR, gatesim, equiv, rtl, crossings, mutants
     - pass
     - pass (gatesim 22 of 22; mutants 27 of 30 and 18 of 20)

Open after this run: setup in the smoother's first stage from the pedestal
registers in the north band, recovery on the release logic, the idle output,
hold at the template SRAM's data pins from cfg_wdata at every corner, and
the slew and capacitance of the trigger's level registers and the pedestal
registers, whose nets still cross from the north band.
