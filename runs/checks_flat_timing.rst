Flat timing across the hierarchy
================================

scripts/check_flat_timing.py runs scripts/check_flat_timing.tcl in sta, one
session per mode and corner. Each session reads the corner's standard-cell
and SRAM Liberty, the channel's and the top's final netlists, links ccp_top,
reads the channel's SPEF four times (``-path u_ch0`` to ``u_ch3``) and the
top's SPEF, then the top's SDC of the mode with propagated clocks. Setup and
hold are reported in func and shift at the slow, typical and fast corners.
Four more sessions give typical-corner hold of each level alone, the top
with the channel's Liberty view. Any negative slack fails
(``make check-flat-timing``).

The inputs are sign-off's: build/signoff/NAME/layout/final.v and
build/signoff/NAME/parasitics/CORNER.spef, with the corner named
slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C (or slow, typ, fast).
A missing netlist or SPEF fails before any session. A session fails when it
stops, when its report lacks the slack or annotation lines, or when it
prints an error or a warning that names a line of a SPEF, SDC or netlist,
since that means the parasitics or constraints belong to another netlist.
The count of drivers without parasitics is printed. Unconnected SRAM
outputs (A_DOUT) always appear there.

Current build
-------------

Nothing is routed, so the check fails at once::

   flat: FAIL missing /work/main/build/signoff/ccp_channel/layout/final.v

Trial on placement netlists
---------------------------

To see the sessions work end to end, the script was run on netlists written
by openroad from the trial channel's 4_cts database and the top's 3_place
database, with stand-in SPEF files written by a scratch script under
build/checks/trial (1 fF and 1 ohm a net, the same file for every corner).
These figures say nothing about the design, because the top has no clock
tree and the parasitics are invented. They show that the sessions link the
hierarchy, that the top's SDC finds its pins in the linked netlist
(u_ctl_div/u_root/X among them), and that a negative slack fails::

   flat: flat func slow: 988 drivers without parasitics, 803 partly annotated
   flat: flat  func  slow setup worst slack    0.267 ns  ok
   flat: flat  func  slow hold  worst slack   -1.764 ns  MISS
   flat: flat  shift fast hold  worst slack   -0.936 ns  MISS
   flat: ccp_channel alone func  typ  hold  worst slack   -0.602 ns  MISS
   flat: ccp_top alone func  typ  hold  worst slack   -7.668 ns  MISS
   flat: FAIL 10 slack misses

.. list-table::
   :header-rows: 1

   * - Inputs
     - Sessions
     - Exit
   * - sign-off outputs (not yet built)
     - none
     - 1
   * - trial netlists with stand-in SPEF
     - 10, with 10 hold misses
     - 1
   * - stand-in channel SPEF with ``$`` left unescaped
     - first session stopped at the syntax error
     - 1
   * - stand-in channel SPEF whose capacitance nodes name no pin
     - first session completed, then failed on its warnings
     - 1

With the unescaped ``$``, sta stopped at
``Error: 1670 ... slow.spef line 18, syntax error`` and the script gave
``flat: FAIL flat func slow: the timing session stopped or its report is
incomplete``. With capacitance nodes that name no pin, sta went on and
reported slack, and the script failed with
``flat: FAIL flat func slow: Warning 1656: ... slow.spef line 22, pin
nosuchpin not found.`` The channel alone on the trial 4_cts database has
0.048 ns of hold slack at the typical corner with openroad's placement
estimates, so the -0.602 ns above comes from the stand-in parasitics.

Channel exceptions and annotation classes
-----------------------------------------

The sessions of the first routed pair (ccp_channel_route7 in
ccp_top_route8) missed func setup by 2.11 ns and func hold by 0.27 ns at
the slow corner, on synchronizer first stages inside the channels: the top's
SDC has no adc_dclk to core_clk exception, since the top has no such path of
its own, and the flat session read only the top's SDC. The flat session now
also applies each clock-to-clock exception of the channel's SDC of the mode
(``set_max_delay`` and ``set_false_path`` lines with ``-from [get_clocks ...]
-to [get_clocks ...]``; four in func, none in shift), since the clock names
are the same at both levels. The channel's port budgets and reset-port
bounds are not carried over, so paths through the channel's pins are timed
whole.

The 1,133 drivers without parasitics were listed with
``report_parasitic_annotation -report_unannotated`` on the typical corner
(func): 544 clock-tree dummy loads (clkload*) inside the channels, 444 unused
SRAM data outputs, tie cells, four unread AXI address inputs and the like.
Each session now counts, for every such driver, the pins its net reaches,
and fails when a driver with loads has no parasitics, since that means a
SPEF that misses nets. On the routed pair all 1,133 drive no pin. The 883
partly annotated drivers are the nets that cross a channel's edge, which
each SPEF covers up to the channel's pin.

Bad input: the three channel SPEF files with one net's section (``*D_NET
*14953``) removed, under /tmp, everything else as built::

   flat: FAIL flat func slow: 4 drivers with loads have no parasitics (.../flat_func_slow.log)

exit 1, at the first session (one driver for each channel copy).

On ccp_channel_eco3 in ccp_top_route9
-------------------------------------

``make check-flat-timing`` on the sign-off netlists and SPEF of both whole
runs: 1,127 drivers without parasitics, none with loads. func setup -0.800
ns slow (scan_in[0] into u_ch0/u_adc_cross_reset_sync.stage2/SCD), +0.981
typical, +1.939 fast; func hold -0.015 ns slow and typical, -0.045 ns fast
(u_ts_reset/ts_sync to scan_out[18], whose output budget the flat run takes
against the latency of u_ch2/u_wave0's clock pin); shift setup met, shift
hold -1.303 ns slow, -0.848 typical, -0.600 fast (u_ring_writer's
u_release_request.u_sync.stage1 in u_ch0 and u_ch3). The channel alone
holds +0.209 ns typical and the top alone +0.155 ns (func) and +0.053 ns
(shift) typical.

On ccp_channel_eco4 in ccp_top_route11
--------------------------------------

``make check-flat-timing`` on the sign-off netlists and SPEF of both whole
runs::

   flat: flat  func  slow setup worst slack    0.067 ns  ok
   flat: flat  func  fast hold  worst slack    0.076 ns  ok
   flat: flat  shift slow hold  worst slack    0.064 ns  ok
   flat: flat  shift typ  hold  worst slack    0.104 ns  ok
   flat: flat  shift fast hold  worst slack    0.076 ns  ok
   flat: PASS

Every one of the twelve figures is met, with 1,127 drivers without
parasitics, none with loads. The scan data ports have no func path any
more (test_mode gates them), and the channels' pins are held within 0.3 ns
of each other in shift, which the channel's own sign-off now assumes. On
the route10 top of the same session the func sessions met too (setup
+0.067 ns slow, hold +0.067 ns fast), and shift hold missed by 0.486 ns at
scan_out[18] before the session was stopped; route11 fixed that port's
clock.
