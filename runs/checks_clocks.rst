Clock insertion and skew
========================

scripts/check_clocks.py runs scripts/check_clocks.tcl in openroad once per
level and corner (slow, typical, fast), on the latest database after the
clock tree, with the level's func constraints, propagated clocks, and
extracted parasitics where the stage has a SPEF, else placement estimates.
Each figure is the late arrival of the rising edge at the clock pins of
standard-cell flops (SRAM clock pins left out). Insertion is the latest
arrival, and skew is the latest minus the earliest arrival of the set.

.. list-table::
   :header-rows: 1

   * - Figure
     - Registers
     - Limit (ns)
   * - core_clk and adc_dclk insertion, each level
     - every flop of the clock
     - 5.1
   * - insertion through the hierarchy
     - arrival at u_chN/core_clk or u_chN/adc_dclk in the top plus the
       channel's latest arrival
     - 5.1
   * - core_clk skew within a channel
     - every core_clk flop of the channel
     - 0.6
   * - core_clk skew across levels
     - the top's core_clk flops and every channel flop shifted by its pin
       arrival
     - 0.8
   * - adc_dclk skew at the port registers
     - the 80 flops reached from adc_data through delay cells
     - 0.5
   * - ctl_clk to core_clk at the bridge
     - u_bridge flops, latest of one clock minus earliest of the other
     - 0.8

Current build
-------------

build/ccp_channel/flow and build/ccp_top/flow hold no database after the
clock tree, so ``make check-clocks`` fails::

   clocks: MISS ccp_channel has no database with a clock tree in .../ccp_channel/base (6_final, 6_1_fill, 5_3_fillcell, 5_2_route, 5_1_grt, 4_cts)
   clocks: MISS ccp_top has no database with a clock tree in .../ccp_top/base (6_final, 6_1_fill, 5_3_fillcell, 5_2_route, 5_1_grt, 4_cts)
   clocks: FAIL 2 misses: ccp_channel tree, ccp_top tree

On the trial channel build at 1,148 x 1,561 um (build/ccp_channel/flow_1148x1561,
4_cts, placement estimates), with the top still missing::

   clocks: slow channel core_clk insertion                2.458 ns (limit 5.1 ns)  ok
   clocks: slow channel core_clk skew (3298 flops)        0.416 ns (limit 0.6 ns)  ok
   clocks: slow channel adc_dclk insertion                1.554 ns (limit 5.1 ns)  ok
   clocks: slow channel adc_dclk port skew (80 flops)     0.109 ns (limit 0.5 ns)  ok
   clocks: FAIL 1 misses: ccp_top tree

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion
     - core_clk skew
     - adc_dclk insertion
     - adc port skew
   * - slow
     - 2.458
     - 0.416
     - 1.554
     - 0.109
   * - typical
     - 1.689
     - 0.295
     - 1.085
     - 0.097
   * - fast
     - 1.251
     - 0.235
     - 0.828
     - 0.089

The trial's 4_cts database was rebuilt while this check was written. The
earlier one gave 2.583, 0.460, 1.745 and 0.167 ns at the slow corner, and
the bad input below was derived from it. The channel's core_clk insertion at
the slow corner (2.46 ns) is already above the 1.5 ns that the clock budget
gives the channel, so the top has 2.6 ns left to each channel pin, against
the 2.0 ns planned.

Bad input
---------

A copy of the trial 4_cts database with four sg13g2_dlygate4sd3_1 cells
ahead of the clock pin of u_adc_port.port_data[0] was written by a scratch
script under build/checks/bad and is not kept::

   clocks: slow channel adc_dclk insertion                3.997 ns (limit 5.1 ns)  ok
   clocks: slow channel adc_dclk port skew (80 flops)     2.536 ns (limit 0.5 ns)  MISS
   clocks: typ channel adc_dclk port skew (80 flops)      1.655 ns (limit 0.5 ns)  MISS
   clocks: fast channel adc_dclk port skew (80 flops)     1.177 ns (limit 0.5 ns)  MISS
   clocks: FAIL 4 misses: ccp_top tree, slow channel adc_dclk port skew (80 flops), ...

The figures across levels, at the bridge and for the top's own insertion
have not been measured, since the top has no tree. The script's top session
was only run on the top's 3_place database, outside the check, to see that
it finds 975 core_clk flops, 81 core_clk and 80 ctl_clk flops in u_bridge and
the four channel clock pins. Skew is judged on late arrivals, so on-chip
derates widen neither side.

Channel arrivals without the driving cell
-----------------------------------------

The channel's session read the channel's SDC with its set_driving_cell on
the clock ports, so every channel arrival carried the input driver's delay,
which the top's arrival at the channel pin already holds. The session now
reads the channel's SDC as the timing views do (``::ccp_timing_view``, no
driving cell). On ccp_channel_route7 in ccp_top_route8 (check-clocks, slow
corner): channel core_clk insertion 2.379 ns (from 2.636), adc_dclk 1.662
ns (from 2.034), channel pins' register insertion 3.75 to 4.00 ns core_clk
and 2.64 to 3.01 ns adc_dclk, skew across levels 1.012 ns (from 1.270;
limit 0.8); the skew within the channel, 0.655 ns, does not move. The
check's verdict and its handling of a bad input are unchanged.

On ccp_channel_eco3 in ccp_top_route9
-------------------------------------

``make check-clocks`` on the databases of the signed-off channel and the top
built on its views: slow corner, channel core_clk insertion 2.367 ns and
skew 0.656 ns (miss, 0.391 ns typical), adc_dclk port skew 0.246 ns, top
ctl_clk to core_clk at the bridge 0.403 ns, insertion through the hierarchy
at most 4.123 ns (u_ch2 core_clk) and 3.085 ns (u_ch0 adc_dclk), core_clk
skew across levels 1.077 ns slow (miss), 0.618 ns typical, 0.391 ns fast.

Earliest and latest registers, and the shift pin window
-------------------------------------------------------

Each set now prints its five earliest and five latest registers with the
buffers, delay cells and clock gates on their clock paths, and the top gets a
shift-mode session in which each channel's adc_dclk pin is judged against its
core_clk pin (limit 0.3 ns, the window of the channel's shift constraints).
A set of fewer than ten registers (the top's six adc_dclk registers) first
stopped the session with ``TypeError in method 'sta_to_db_pin'``, and the
shift session with ``invoked "return" outside of a proc``; both are fixed.

On ccp_channel_eco4 in ccp_top_route10 (make check-clocks), slow corner::

   clocks: ccp_channel slow core_clk       1.753 ns u_finder.u_workbuf/g_slot[5].stored[15]$_DFF_P_ (9 buffers, 0 delay cells, 1 clock gates, 0 other)
   clocks: ccp_channel slow core_clk       2.381 ns u_release.release_hold[8]$_DFF_PN0_ (12 buffers, 0 delay cells, 1 clock gates, 0 other)
   clocks: ccp_top slow core_clk       3.390 ns u_rdo_write/write_pointer[6]$_DFF_PN0_ (13 buffers, 1 delay cells, 1 clock gates, 1 other)
   clocks: ccp_top slow core_clk       4.048 ns u_bridge/core_response_held[28]$_DFF_PN0_ (14 buffers, 2 delay cells, 1 clock gates, 1 other)
   clocks: slow channel core_clk skew (3129 flops)        0.628 ns (limit 0.6 ns)  MISS
   clocks: slow core_clk skew across levels               0.823 ns (limit 0.8 ns)  MISS
   clocks: slow shift u_ch3 adc_dclk from core_clk pin    0.074 ns (limit 0.3 ns)  ok

The diagnosis of the channel's spread is in runs/ccp_channel_skew.rst and
the figures of every corner in runs/ccp_top_route10.rst. A bad input for the
shift window was not run separately; the window figure comes from the same
pin arrivals whose misses the check has failed on before.
