Sieradz-CCP integration notes
=============================

ccp_top is handed to chip integration as one hard block. Inside it, the
channel partition ccp_channel is hardened once and placed four times
(u_ch0 to u_ch3) along the south edge. These notes give what the top and the
surrounding chip need from each level: clocks, port budgets, pins, power and
the channel's views. The behaviour behind the ports is given in the
Sieradz-CCP specification and the Sieradz-CCP interface reference.

Clocks
------

Every clock is defined on a port, except ctl_clk, which the top divides from
core_clk. The constraints of each level come in two files, one for the func
mode and one for the shift mode.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Clock
     - Defined on
     - Period (ns)
   * - ccp_top
     - func
     - core_clk
     - port core_clk
     - 7.519
   * - ccp_top
     - func
     - ctl_clk
     - u_ctl_div/u_root/X, divided by 2 from core_clk
     - 15.038
   * - ccp_top
     - func
     - ctl_clk_out
     - port ctl_clk_out, forwarded from ctl_clk
     - 15.038
   * - ccp_top
     - func
     - adc_dclk
     - port adc_dclk
     - 8.000
   * - ccp_top
     - func
     - link_clk
     - port link_clk
     - 12.500
   * - ccp_top
     - shift
     - scan_clk
     - port scan_clk
     - 40.000
   * - ccp_channel
     - func
     - core_clk
     - port core_clk
     - 7.519
   * - ccp_channel
     - func
     - adc_dclk
     - port adc_dclk
     - 8.000
   * - ccp_channel
     - shift
     - scan_clk
     - ports core_clk and adc_dclk
     - 40.000

The ctl_clk definition sits on the output of the buffer after the divider
register, because a generated clock on the register output stops the tree
builder. In shift, test_mode selects scan_clk in u_core_clk_mux,
u_adc_clk_mux, u_link_clk_mux and u_ctl_clk_mux, so the channel sees scan_clk
on both of its clock ports. Both modes hold test_mode and scan_en by case
analysis. The flow itself leaves scan_en free so that paths between scan
flops get hold repair in the same run.

Crossings between adc_dclk, core_clk and link_clk, and the reset inputs, are
bounded by set_max_delay 7.5 ns with -ignore_clock_latency and carry no hold
check. ctl_clk and core_clk are timed against each other.

Port budgets
------------

The top's budgets are the specification's. adc_data counts from the adc_dclk
pin, and the AXI budgets count from ctl_clk_out. The others count from the
mean clock arrival at the registers of their clock.

.. list-table:: ccp_top, func
   :header-rows: 1

   * - Ports
     - Clock
     - Input min / max (ns)
     - Output min / max (ns)
   * - adc_data_ch0 to adc_data_ch3
     - adc_dclk, at the pin
     - 0.8 / 3.6
     -
   * - axi_*
     - ctl_clk_out
     - 0.0 / 7.5
     - 0.0 / 6.0
   * - rdo_ready, rdo_data, rdo_valid
     - link_clk
     - 0.0 / 5.6
     - 0.0 / 5.0
   * - ts_reset
     - core_clk
     - 0.0 / 3.4
     -
   * - scan_in, scan_out
     - the clock of the chain
     - 0.0 / half a period
     - 0.0 / half a period

In shift every port of both levels other than the clocks and the mode pins
has 0.0 / 8.0 ns on scan_clk. Inputs are driven by sg13g2_buf_4 and outputs
carry 20 fF at both levels.

The channel's budgets follow from the top's as below.

.. list-table:: ccp_channel, func
   :header-rows: 1

   * - Ports
     - Clock
     - Input min / max (ns)
     - Output min / max (ns)
   * - adc_data, ts_sync
     - adc_dclk, at the pin
     - -0.40 / 2.70
     -
   * - run, rec_ready, cfg_addr, cfg_wdata, cfg_write, cfg_select
     - core_clk
     - 0.00 / 3.76
     -
   * - idle, rec_data, rec_valid, cfg_rdata, evt_window, evt_drop, evt_cluster
     - core_clk
     -
     - 0.00 / 3.76
   * - scan_in[0], scan_out[0]
     - adc_dclk
     - 0.00 / 4.00
     - 0.00 / 4.00
   * - scan_in[1..3], scan_out[1..3]
     - core_clk
     - 0.00 / 3.76
     - 0.00 / 3.76

adc_data is valid 0.8 to 3.6 ns after adc_dclk rises at the top's pins. The
top's spine reaches each channel's adc_dclk pin about 1.2 ns after its own
pin at the slow corner. The data wires from the top's pins, which lie under
their channel, to the channel's south pins cross the 40 um south margin and
add 0.0 to 0.3 ns. Counted from the channel's own adc_dclk pin, the data
therefore arrives between 0.8 - 1.2 + 0.0 = -0.4 ns and
3.6 - 1.2 + 0.3 = 2.7 ns. The early figure uses the slow corner's insertion,
because hold at the port registers binds there. At the fast corner the spine
is faster and both figures move later, which only adds to the hold margin
and leaves more than 5 ns of setup margin. ts_sync is launched on adc_dclk
beside the spine and takes the same window.

On core_clk, the top's tree treats each channel's core_clk pin as a sink
that already carries the channel's own insertion, so the top's registers and
the channel's registers arrive together. A channel budget counted from the
mean arrival of its own registers is then the time left at the top. Half of
the period, 3.76 ns, is given to the top for its clock-to-output, up to about
2 mm of buffered wire in the north strip to the relays or the arbiter, and
its setup time. The channel keeps 7.519 - 3.76 - 0.226 = 3.53 ns between its
pin and its register, which suits ports that are registered next to the
pins. The early budgets are 0, because both sides launch from registers at
the same mean arrival. The scan ports in func use half of the period of
their chain's clock in the same way.

Pins
----

.. list-table:: Channel pins
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - south, within 200 um of the middle
     - adc_data[79:0], adc_dclk, ts_sync
     - Metal4
   * - north, west to east
     - test_mode, scan_en, scan_in, scan_out, adc_rst_n, core_rst_n,
       cfg_select, cfg_write, cfg_addr, cfg_wdata, core_clk, cfg_rdata,
       run, idle, evt_*, rec_valid, rec_ready, rec_data
     - Metal4

South pins stand 4.8 um apart with adc_dclk in the middle of the bus. North
pins are spread evenly with 40 um kept free at each corner. Signals inside
the channel route on Metal2 to Metal5.

Power
-----

The channel's supply pins are its TopMetal1 straps (VDD and VSS, 3.0 um wide
at a pitch of 50.16 um). Metal1 rails join them through via stacks. Over each
SRAM, Metal5 straps cross the macro's supply pins VDD!, VDDARRAY! and VSS!,
which run upright on Metal4, and join the TopMetal1 straps above. The top
joins the channel's TopMetal1 straps from its own TopMetal2 straps. Of the
3% static drop per rail, 2.0% is given to the channel and 1.0% to the top.

Channel views
-------------

The channel's LEF is written from its newest database with
write_abstract_lef, so the top can start from the floorplan and follow the
channel stage by stage. Its Liberty views are written in one session for
each corner (slow, typ, fast), from the functional constraints without the
input driver, because a timing model counts that driver into every arc. A
view written before the channel's clock tree exists has ideal clocks, and
figures taken from it are estimates.
