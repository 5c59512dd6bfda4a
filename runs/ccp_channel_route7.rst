ccp_channel with sign-off's parasitics in the flow
=================================================

ccp_channel_route6 ended its flow at -0.12 ns of setup, and sign-off read
-0.60 ns on the same path (u_reader.current_q[1] to current_time[27]). The
flow had estimated and extracted with the platform's nominal capacitance and
2 ohm a via cut, while sign-off reads the slow corner with max RC: its slow
SPEF carries the extracted capacitance times 1.12 (fast times 0.88), and it
takes 20 ohm a cut on Via1 to Via4, as the technology LEF gives. Timing the
flow's routed database once with the flow's SPEF and once with sign-off's
slow SPEF gave -0.12 and -0.60 ns; every net's capacitance differed by the
factor 1.12.

Changes in this run:

* flow/rc.tcl (LAYER_PARASITICS_FILE) gives each corner of the flow's
  estimates sign-off's capacitance and the technology's via resistance;
  the channel's own scripts (shift hold, timing views and reports) read it.
* flow/spef_corner.tcl writes 6_final.slow.spef and 6_final.fast.spef from
  the extraction, so each timing view and report reads its corner's
  capacitance; the slow view also writes ccp_channel_clock_slow.txt, the
  arrival range of the core_clk registers (1.724 to 2.379 ns, mean 2.019).
* ccp_reader: the start-time adjustment subtracts Q from the low six bits and
  takes the upper bits' decrement on a borrow (specification, RTL freeze).

Built with the pinned thread counts from synthesis on:

::

   make channel-synth channel-floorplan channel-place channel-cts channel-grt channel-route channel-final channel-views
   signoff run signoff/ccp_channel.toml --record -j 6 --out build/signoff/ccp_channel

The tree stage met setup against the margin of 0.15 ns; global route read
-0.87 ns before its repair and -0.19 ns after it (30 endpoints), with no
overflow. The first sign-off run of this database ended FAIL only because the
pending row for the channel's slew and capacitance no longer had anything
under it (electrical passed); the row was removed and the run repeated,
which ended SIGNOFF OPEN with 27 checks passed.

.. list-table:: Sign-off figures, slow corner unless named
   :header-rows: 1

   * - Figure
     - ccp_channel_route6
     - ccp_channel_route7
   * - setup, func
     - -0.60 ns, 23 endpoints, 5.73 ns in all (u_reader.current_time)
     - -0.40 ns, 6 endpoints, 1.04 ns in all (u_settings.pedestal[1] to u_smoother.sample[86])
   * - recovery
     - -0.056 ns, 13 endpoints
     - met
   * - idle output
     - -0.066 ns
     - met
   * - hold, all corners and modes
     - met (+0.036 ns)
     - met (+0.105 ns, fast shift)
   * - pins over the slew and capacitance limits
     - 4 and 1
     - none (electrical passes)
   * - clock-pin slew at typical
     - 212 ps on 1 pin
     - 330 ps on 8 pins of clknet_4_0_0_adc_dclk_regs (u_adc_port.port_data[3]); its driver stands 400 um from its loads
   * - cell area, utilization, power, IR drop
     - 515,794 um2, 53.9%, 34.5 mW, 0.123%
     - 527,967 um2, 54.7%, 34.9 mW, 0.064%
   * - DRC, LVS, antenna, gatesim, equiv, rtl, crossings, mutants, coverage
     - pass
     - pass (gatesim 22 of 22, mutants 27 of 30 and 18 of 20, coverage 99.7% / 99.4%)

The pedestal path runs from the channel settings to the eight subtractors
in the smoother's box, with the register's Q at 222 fF and 1.40 ns of slew;
the clock net has one adc port register on a level-4 net whose driver the
tree builder put 400 um from its loads. Both are taken up in the flow after
this run; this database is the one that ccp_top_route8 uses.
