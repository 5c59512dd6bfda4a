Sieradz-CCP integration notes
=============================

ccp_top is handed to chip integration as one hard block. Inside it, the
channel partition ccp_channel is hardened once and placed four times
(u_ch0 to u_ch3) along the south edge. These notes give what the top and the
surrounding chip need from each level: clocks, port budgets, pins, power,
the checks left out and the hand-off set. The behaviour behind the ports is
given in the Sieradz-CCP specification and the Sieradz-CCP interface
reference.

Release 2.0
-----------

Release 2.0 is built from the RTL and flow of commit 40948df, both levels
from RTL to GDS. It is not an ECO. The RTL has revision 1.1's function, with
the ID reading 0x4343_5003 and STATUS bit 2 reading rdo_full (the interface
reference, section Registers), and, as the specification's section RTL
freeze gives, the repairs of reset assertion and a synchronous reset for the
ctl_clk_out divider. Both levels carry spare-cell groups, 20 groups of 580
cells in the channel and 16 groups of 464 cells at the top, as the
specification's section Spare cells gives. Ports, pins, outlines, clocks and
power grid are those of release 1.0.

The figures of these notes are release 2.0's unless they name another
release. They come from one ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone with an empty build folder. "release-2.0 channel" and
"release-2.0 top" are its recorded sign-off runs of the two levels, both
SIGNOFF PASS, and "release-2.0 checks" are the project's own checks in the
same make signoff. The release runs (``signoff run --release``) of both
levels passed on the same build.

.. list-table:: Release 2.0, worst figures
   :header-rows: 1

   * - Figure
     - ccp_channel
     - ccp_top
     - Run
   * - setup, func, slow / fast
     - +0.055 ns (u_finder.u_marker, s2_remainder[0] to s3_remainder[4]) /
       +2.337 ns
     - +0.101 ns (u_ch2 rec_valid to rec_ready) / +2.954 ns
     - release-2.0 channel, release-2.0 top
   * - hold, slow / fast
     - +0.233 ns / +0.054 ns in shift at the scan_out[0] output, +0.082 ns
       in func
     - +0.303 ns / +0.038 ns in shift in the bridge, +0.085 ns in func
     - same
   * - static IR drop, VDD
     - 0.0975%
     - 0.096%
     - same
   * - power at the workload
     - 35.65 mW
     - 151.04 mW for the whole block
     - same
   * - hold cells in the standard-cell area
     - 6.30%
     - 2.79%
     - release-2.0 checks
   * - core_clk skew, slow / typical / fast
     - 0.472 / 0.292 / 0.222 ns within the channel
     - 0.734 / 0.460 / 0.317 ns across levels
     - release-2.0 checks
   * - shift pin window, worst channel, slow / typical / fast
     - 0.044 / 0.029 / 0.024 ns
     -
     - release-2.0 checks
   * - ctl_clk to core_clk at the bridge, slow / typical / fast
     -
     - 0.420 / 0.216 / 0.114 ns
     - release-2.0 checks

Releases 1.0 and 1.1 stay buildable from their own commits, f56690a and
49f1887. In a clean clone with an empty build folder, ``git checkout
f56690a`` (or 49f1887), then ``make signoff SIGNOFF_FLAGS=--record`` and
``make release-runs``, rebuild that release's databases, sign-off runs and
hand-off set. At 49f1887 the top of release 1.1 is a functional ECO
(ccp_top_eco1) on release 1.0's routed top, and the channel is release
1.0's. Release 1.1's figures are in its build record (runs/release_1.1.rst)
and hold for release 1.1 alone.

Release 1.0's top breaks the kit's antenna rule on the axi_araddr[3] input
net (a cumulative ratio of 201.9 through Metal5 against 200 in its GDS,
which signoff's antenna check passes), so a chip that takes release 1.0
needs a diode on that net on its side. Release 1.1 carries that diode, and a
stricter copy of the kit's deck finds no antenna marker in a GDS equal to
release 1.1's but for its date records (ccp_top_eco1_diode).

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
     - port core_clk
     - 40.000
   * - ccp_channel
     - shift
     - scan_adc_clk (scan_clk as it reaches adc_dclk)
     - port adc_dclk
     - 40.000

ctl_clk_out runs while core_rst_n is released. The divider has a
synchronous reset, which core_rst_n reaches through three core_clk
registers, so after core_rst_n is asserted ctl_clk_out runs on with whole
phases for up to three core_clk edges and then stays low. It rises again on
the fifth rising core_clk edge after core_rst_n is released, or one edge
later when the release falls inside the setup or hold window of the first
edge. No phase of ctl_clk_out is shorter than one core_clk period. After
power-up it is low from the third rising core_clk edge with core_rst_n
asserted. Whatever ctl_clk_out clocks, the control processor included,
must not be needed to end core_rst_n, because the clock is stopped until then.
Releases 1.0 and 1.1 reset the divider asynchronously, so in those releases
an assertion of core_rst_n can end a high phase of ctl_clk_out at once, 0 to
7.5 ns after it began.

The ctl_clk definition sits on the output of the buffer after the divider
register, because a generated clock on the register output stops the tree
builder. In shift, test_mode selects scan_clk in u_core_clk_mux,
u_adc_clk_mux, u_link_clk_mux and u_ctl_clk_mux, so the channel sees scan_clk
on both of its clock ports. The channel's shift constraints name it scan_clk
at core_clk and scan_adc_clk at adc_dclk, so that the pin window below can
stand as the source latency of one clock. Both modes hold test_mode and scan_en by case
analysis. The flow itself leaves scan_en free so that paths between scan
flops get hold repair in the same run.

Crossings between adc_dclk, core_clk and link_clk, and the reset inputs, are
bounded by set_max_delay 7.5 ns with -ignore_clock_latency and carry no hold
check. ctl_clk and core_clk are timed against each other.

Clock arrivals
~~~~~~~~~~~~~~

The top's constraints put no source latency on its clock ports, so a clock
edge at the top's pin is time zero, and each budget counts from that pin or
from the mean arrival at the registers behind it. The channel's func
constraints do the same at the channel's own pins. Inside the top, the
channel clock pins are reached as below in func, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Pin
     - Expected
     - Measured
     - Run
   * - u_chN/adc_dclk
     - about 1.2 ns after the top's adc_dclk pin, as the channel's adc_data
       budget assumes (Port budgets)
     - 0.95 to 1.31 ns (u_ch1 to u_ch3)
     - release-2.0 checks (check-clocks)
   * - u_chN/core_clk
     - about 2.0 ns, early by the channel's own insertion, so that the top's
       registers and the channel's registers arrive together
     - 1.67 to 1.80 ns (u_ch0 to u_ch2)
     - release-2.0 checks (check-clocks)
   * - channel core_clk registers, from the channel's pin
     - about 1.5 ns
     - 1.769 to 2.241 ns
     - release 2.0 (ccp_channel_clock_slow.txt of its views)
   * - latest register through the hierarchy
     - at most 5.1 ns (the specification's)
     - core_clk 4.172 ns (the top's u_regfile), adc_dclk 2.989 ns (u_ch0
       and u_ch3)
     - release-2.0 checks (check-clocks)

The top's tree takes each channel's core_clk pin as a sink that already
carries the midpoint of the channel's register range above, which the
channel's views record in ccp_channel_clock_slow.txt. A new channel database
therefore moves the top's tree, and the top is built again on its views.

In shift, scan_clk enters at the top's scan_clk pin and reaches every tree
through the clock muxes. The top guarantees that scan_clk reaches each
channel's adc_dclk pin within 0.3 ns of its core_clk pin, in either order,
and the channel's shift constraints carry that window as a source latency
of -0.3 to +0.3 ns on scan_adc_clk, so the channel's own sign-off times
every path between its two trees across it. Each channel's core_clk pin is
driven through a mux and a buffer of its own (clock_shift_mux_N), both of
whose inputs hang on the pin's spine: the func input takes the delay that
aligns the pin in func, and the shift input takes delay cells until the
pin lands on the channel's adc_dclk pin. A root mux alone could not hold
the window, because the adc_dclk spines reach the channels between 0.95 and
1.31 ns at the slow corner (table above). In shift the channels' adc_dclk
pins land the channel's own insertion ahead of the top's core_clk
registers, as the core_clk pins do in func.

.. list-table:: Shift-mode window at the channel pins, adc_dclk pin against core_clk pin, worst channel
   :header-rows: 1

   * - Corner
     - Window (ns)
     - Measured (ns)
     - Run
   * - slow
     - 0.3
     - 0.044 (u_ch1)
     - release-2.0 checks (check-clocks)
   * - typical
     - 0.3
     - 0.029 (u_ch3)
     - same
   * - fast
     - 0.3
     - 0.024 (u_ch2)
     - same

In ccp_top_route12 the same figures were 0.122, 0.074 and 0.063 ns (u_ch3).
In ccp_top_route10, before the top's own adc_dclk registers had a shift mux
of their own, the same figures were 0.074, 0.044 and 0.034 ns. Before any of
this, in ccp_top_route9, the shift tree reached each channel's adc_dclk pin
about 2.4 ns after its core_clk pin.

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

Every scan data port of the top passes an AND gate with test_mode, so in
func the scan budgets above reach no register.

In shift every port of both levels other than the clocks, the mode pins and
the asynchronous resets has 0.0 / 8.0 ns on scan_clk; the resets keep their
7.5 ns bound with no hold check, as in func. Inputs are driven by sg13g2_buf_4 and outputs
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
is faster and both figures move later, which only adds to the hold margin.
At the fast corner the adc_data inputs, which pass the port registers' hold
delay cells, are the top's worst setup paths in func (+2.954 ns with the
views, +2.735 ns flat). ts_sync is launched on adc_dclk
beside the spine and takes the same window. In release 2.0 the spine
reaches u_ch1 and u_ch2 at 0.95 ns (Clock arrivals), so their latest data
can arrive 3.6 - 0.95 + 0.3 = 2.95 ns after their adc_dclk pin, later than
the 2.70 ns that the channel's own sign-off assumes. The top's sign-off and
the flat timing check time these paths whole, and both pass them (Abstract
timing against flat timing).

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
pins are spread evenly with 40 um kept free at each corner. Every channel pin
is 0.2 x 1.0 um. Signals inside the channel route on Metal2 to Metal5, and
Metal1 carries the cell rails.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Place
   * - south
     - adc_data_ch0 to adc_data_ch3
     - Metal2
     - each bit straight under the adc_data pin of its channel
   * - south
     - adc_dclk, adc_rst_n
     - Metal2
     - adc_dclk at the middle of the channel span, adc_rst_n 20 um east of it
   * - west
     - axi_*, ctl_clk_out, ts_reset, core_rst_n, test_mode, scan_clk,
       scan_en, scan_in[16..19], scan_out[16..19]
     - Metal3
     - downward from 15 um below the north-west corner, 0.84 um apart
   * - north
     - scan_in[0..15], scan_out[0..15]
     - Metal2
     - straight above the scan pins of the channel that holds the chain
   * - north
     - core_clk
     - Metal2
     - over the middle of the channel span
   * - north
     - link_clk, link_rst_n, rdo_ready, rdo_valid, rdo_data
     - Metal2
     - 4.8 um apart, from 150 um east of the notch's west edge

Top pins are 0.2 x 0.8 um. At 0.6 um an unconnected pin alone broke the
0.144 um2 minimum area of Metal2 and Metal3 (sign-off DRC of
ccp_top_route3). The top routes signals on Metal2 to Metal5.

Power
-----

Both levels have one supply, VDD, and one ground, VSS. The channel's supply
pins are its TopMetal1 straps (3.0 um wide at a pitch of 50.16 um). Metal1
rails join them through via stacks. Over each SRAM, Metal5 straps cross the
macro's supply pins VDD!, VDDARRAY! and VSS!, which run upright on Metal4,
and join the TopMetal1 straps above.

The top's supply pins are its TopMetal2 straps (2.2 um wide at a pitch of
75.6 um, VDD and VSS in pairs 6 um apart). Its TopMetal1 straps (2.2 um at
75.6 um) stay off the channels, whose own TopMetal1 straps the TopMetal2
straps join from above. The top's SRAMs take Metal5 straps across their
Metal4 supply pins as in the channel.

Of the 3% static drop per rail, 2.0% is given to the channel and 1.0% to the
top, since the drops of the two levels add.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Static IR drop allowed
     - Static IR drop measured
     - Power at the workload
     - Run
   * - ccp_channel
     - TopMetal1
     - 2.0%
     - 0.0975%
     - 35.65 mW
     - release-2.0 channel
   * - ccp_top
     - TopMetal2
     - 1.0%
     - 0.096%
     - 151.04 mW for the whole block, each channel counted with its own
       run's 35.65 mW
     - release-2.0 top

Hold buffers
------------

make hold-report writes the hold-buffer report of both levels from their
final databases into build/checks/hold_report, and make views copies it
into build/handoff. Hold cells take 33,975 um2 of the channel's 538,859 um2
of standard-cell area (6.30%) and 5,521 um2 of the top's 197,931 um2
(2.79%), within the specification's 10% at each level (release-2.0 checks).
In the channel, 510 of the 2,085 hold cells (8,328 um2) are the delay cells
ahead of the adc_data port registers, which are counted in, and none is on a
clock path. At the top, 64 of the 350 hold cells (953 um2) are delay cells
on clock paths, also counted as hold cells. Spare cells count in the
standard-cell area (580 cells and 7,911 um2 in the channel, 464 cells and
6,329 um2 at the top) and are never hold cells, their delay cells included.

Hold slack is read with the extracted parasitics in func and shift at the
slow, typical and fast corners, the typical SPEF derived from the nominal
extraction at a capacitance scale of 1.0, since the flow writes none.

.. list-table:: Worst hold slack (ns), release-2.0 checks (make hold-report in make signoff)
   :header-rows: 1

   * - Level and mode
     - slow
     - typical
     - fast
   * - ccp_channel func
     - 0.233
     - 0.144
     - 0.082
   * - ccp_channel shift
     - 0.233
     - 0.144
     - 0.054
   * - ccp_top func
     - 0.303
     - 0.169
     - 0.085
   * - ccp_top shift
     - 0.303
     - 0.136
     - 0.038

The adc_data port registers keep 1.502 ns of hold margin at the slow corner
and 0.356 ns at the fast one in func. The channel's 0.054 ns in shift at
the fast corner is the output budget of scan_out[0]. Its other fast-corner
figures are the cfg_wdata[13] input budget into u_template (0.082 ns in
func) and, in shift, a path between registers from u_release to
u_ring_writer (0.078 ns, release-2.0 channel). The top's 0.038 ns in shift
at the fast corner is a path between registers of the bridge, from
ctl_request[42] to core_request_strobe_ok, and its worst output budget
there is 0.068 ns at axi_rdata[9] (release-2.0 top).

Checks not run
--------------

The sign-off runs of both levels leave out the following checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Reason
   * - the kit's extra DRC rules
     - ccp_top
     - extra0 and extra4 ran past the sign-off command's 180-minute time-out
       on ccp_top_route6, and a whole run of ccp_top_route8 with them was
       cut off by a machine stop, so the top's configuration leaves them
       out. The top runs the kit's main rules (590 rules, 0 violations, the
       channels as black boxes, release-2.0 top). The channel runs them
       with the extra rules (862 rules, 0 violations, release-2.0 channel).
       ``make top-drc-extra`` runs the extra rules on the top apart. On a
       GDS equal to release 2.0's, its sets 1, 2, 3 and 5 ended with four
       M2.d markers at channel Via2 pads that the black-boxed GDS keeps
       without their wire (0.901 to 2.061 um2 on the whole GDS), and sets
       0 and 4 had not ended after 4 h 51 min (runs/release_2.0.rst).
   * - the kit's density rules
     - ccp_channel and ccp_top
     - the flow places filler cells but draws no metal fill, so metal
       density is not met at either level and is not checked. Metal fill
       and the density check are left to chip integration.
   * - antenna ratios in the GDS
     - ccp_channel and ccp_top
     - signoff's antenna check reads the router's view, which has no
       antenna figures for the channel's pins. Releases 1.0 and 1.1 were
       checked with a stricter copy of the kit's deck, outside make signoff
       (channel 0 markers, release 1.0's top 6 markers on axi_araddr[3],
       revision 1.1's top with the diode 0 markers; runs/release_build2.rst,
       runs/ccp_top_eco1.rst). From revision 2.0 on, make signoff runs the
       kit's deck as shipped on each level's whole GDS and holds every net
       of the router's view 10% below its limit (runs/checks_antenna.rst).
       In release 2.0 the deck finds 0 markers in the GDS of either level,
       and no net of either level lies within the margin (release-2.0
       checks).

Sign-off does not judge flat timing of the whole hierarchy, the channel's
Liberty views against its layout, or whether the budgets of the two levels
match. The project's own flat timing check covers the first, the comparison
under Hand-off set covers the second for the top's paths, and the budgets
are derived under Port budgets.

Hand-off set
------------

``make views`` writes the hand-off set of both levels from their final
databases into build/handoff, one folder a level (build/handoff/ccp_channel
and build/handoff/ccp_top), with the manifest build/handoff/manifest.csv.
For LEVEL in ccp_channel and ccp_top, each folder contains:

.. list-table::
   :header-rows: 1

   * - File
     - Kind
     - Corner
     - Mode
     - Made by
   * - LEVEL.gds
     - gds
     - 
     - 
     - the flow's final stage (6_final.gds). The top's GDS holds the
       channel's layout in each of u_ch0 to u_ch3.
   * - LEVEL.lef
     - lef
     - 
     - 
     - write_abstract_lef on the final database. The channel's obstruction
       covers its whole outline on every layer that it uses.
   * - LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib
     - liberty
     - slow, typ, fast
     - func
     - write_timing_model, one corner a session
   * - LEVEL.v
     - netlist
     - 
     - 
     - the flow's final netlist (6_final.v). The top's netlist holds
       ccp_channel as a cell.
   * - LEVEL_slow.spef, LEVEL_typ.spef, LEVEL_fast.spef
     - spef
     - slow, typ, fast
     - 
     - the final extraction (6_final.spef), with its capacitance scaled for
       the corner
   * - LEVEL.func.sdc, LEVEL.shift.sdc
     - sdc
     - 
     - func, shift
     - the constraints of the level

The corners are slow (slow_1p08V_125C with maximum RC), typ (typ_1p20V_25C,
nominal RC) and fast (fast_1p32V_m40C with minimum RC, the SRAMs at
fast_1p32V_m55C). The flow extracts at nominal RC. Each corner's SPEF is a
copy whose C_UNIT scales every capacitance by 1.12 (slow), 1.0 (typ) or 0.88
(fast), the factors between sign-off's extraction at maximum or minimum RC
and nominal. Resistance is the nominal extraction's at every corner. The
channel's SPEF ends at its pins and the top's SPEF at the channel pins, so a
flat analysis reads the channel's SPEF once for each instance (``read_spef
-path u_ch0`` and so on) and then the top's.

The Liberty views are written from the func constraints without the input
driver, because a timing model counts that driver into every arc, and with
propagated clocks and the corner's SPEF. They model func only. Timing in
shift is given by the netlist, SPEF and shift constraints. The channel's LEF
and Liberty views come from build/ccp_channel/views, which ``make
channel-views`` writes from the newest channel database. A view written
before the channel's clock tree exists has ideal clocks, and figures taken
from it are estimates. The top's LEF and Liberty views are written by ``make
views`` itself, on the channel's views. The top's slow and fast views need
the corner copies of the top's SPEF that ``make top-final`` writes, and
``make views`` stops without them.

Manifest
~~~~~~~~

build/handoff/manifest.csv has one row per file, with the columns below.
scripts/handoff_manifest.py writes it after both folders are complete. It
fails, prints a FAIL line for each fault and writes no manifest when a file
is missing or empty, when a folder holds a file that the set does not name,
or when a Liberty view, SPEF or LEF names another design or corner than its
file name.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - level
     - ccp_channel or ccp_top
   * - file
     - path under build/handoff
   * - kind
     - gds, lef, liberty, netlist, spef or sdc
   * - corner
     - slow, typ or fast, empty for a file that serves every corner
   * - mode
     - func or shift, empty for a file that serves both modes
   * - bytes
     - file size
   * - sha256
     - SHA-256 of the file
   * - run
     - the database that the file was made from

Rebuilding
~~~~~~~~~~

``make signoff`` builds both levels from RTL to GDS, runs sign-off and the
project's checks at both levels, and writes the hand-off set last. At
commit 40948df it builds release 2.0. ``make views`` writes the set again
from the databases in build/, with the database names for the manifest from
CHANNEL_RUN and TOP_RUN (by default release-2.0). The hold-buffer report of
the same two databases (make hold-report) is copied beside the level folders
when it exists. Releases 1.0 and 1.1 are rebuilt from their own commits
(f56690a and 49f1887) as given under Release 2.0.

HANDOFF moves the set to another folder, and HANDOFF_THREADS (2) sets the
threads of the openroad sessions that write the top's views. Each run of
``make views`` removes the level folders first, so no file of an earlier set
remains.

Abstract timing against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off times the top with each channel as its Liberty view, so
paths inside the channels are left out and every path through a channel pin
takes the view's arcs. The project's flat timing check (``make
check-flat-timing``) times the whole hierarchy with both levels' sign-off
netlists and SPEF in each mode at each corner. ``make compare-views`` sets
the two side by side: for each corner and mode it takes the worst setup and
hold slack of the top's sign-off (report.json in build/signoff/ccp_top, and
the worst path in timing/MODE/CORNER/setup.rpt and hold.rpt there) and of the
flat sessions (build/checks/flat), with the worst endpoint of each. It
prints the table and writes it as reStructuredText to
build/checks/compare_views.rst (COMPARE_OUT). It fails when a figure, report
or session log is missing, or when a report's worst path does not give the
figure. A corner that the sign-off report does not time is marked as such in
the table.

The table is filled from ``make compare-views`` on one pair of databases,
named in its caption, and a negative difference means that flat timing is
worse than timing with the views.

.. list-table:: Worst slack in ns, with views against flat (make compare-views, release-2.0 top and release-2.0 checks)
   :header-rows: 1

   * - Corner
     - Mode
     - Check
     - With views (ns)
     - Worst endpoint with views
     - Flat (ns)
     - Worst endpoint flat
     - Flat less views (ns)
   * - slow
     - func
     - setup
     - 0.101
     - ``u_ch2/rec_ready`` from ``u_ch2``
     - 0.056
     - ``u_ch3/u_finder.u_marker/s3_remainder[4]$_DFF_P_/D`` from ``u_ch3/u_finder.u_marker/s2_remainder[0]$_SDFF_PN0_``
     - -0.045
   * - slow
     - func
     - hold
     - 0.303
     - ``u_counters/g_count[9].value[26]$_DFF_PN0_/SCD`` from ``u_regfile/channel_idle_held[1]$_DFF_PN0_``
     - 0.235
     - ``u_ch0/u_reader.g_entry[2].stored[29]$_DFF_PN0_/SCD`` from ``u_ch0/u_reader.g_entry[0].stored[29]$_DFF_PN0_``
     - -0.068
   * - slow
     - shift
     - setup
     - 4.448
     - ``u_link_ready_reset_sync/stage1$_DFF_PN0_/RESET_B`` from ``core_rst_n``
     - 4.814
     - ``u_link_ready_reset_sync/stage1$_DFF_PN0_/RESET_B`` from ``core_rst_n``
     - +0.366
   * - slow
     - shift
     - hold
     - 0.303
     - ``u_counters/g_count[9].value[26]$_DFF_PN0_/SCD`` from ``u_regfile/channel_idle_held[1]$_DFF_PN0_``
     - 0.235
     - ``u_ch0/u_reader.g_entry[2].stored[29]$_DFF_PN0_/SCD`` from ``u_ch0/u_reader.g_entry[0].stored[29]$_DFF_PN0_``
     - -0.068
   * - typ
     - func
     - setup
     - 2.236
     - ``u_ch1/adc_data[36]`` from ``adc_data_ch1[36]``
     - 1.933
     - ``u_ch1/u_adc_port.port_data[36]$_DFF_PN0_/D`` from ``adc_data_ch1[36]``
     - -0.303
   * - typ
     - func
     - hold
     - 0.169
     - ``u_counters/g_count[9].value[26]$_DFF_PN0_/SCD`` from ``u_regfile/channel_idle_held[1]$_DFF_PN0_``
     - 0.161
     - ``u_ch0/u_reader.g_entry[2].stored[7]$_DFF_PN0_/SCD`` from ``u_ch0/u_reader.g_entry[1].stored[7]$_DFF_PN0_``
     - -0.008
   * - typ
     - shift
     - setup
     - 5.599
     - ``u_link_ready_reset_sync/stage1$_DFF_PN0_/RESET_B`` from ``core_rst_n``
     - 5.812
     - ``u_link_ready_reset_sync/stage1$_DFF_PN0_/RESET_B`` from ``core_rst_n``
     - +0.213
   * - typ
     - shift
     - hold
     - 0.136
     - ``u_bridge/core_request_strobe_ok$_DFF_PN0_/D`` from ``u_bridge/ctl_request[42]$_DFF_PN0_``
     - 0.136
     - ``u_bridge/core_request_strobe_ok$_DFF_PN0_/D`` from ``u_bridge/ctl_request[42]$_DFF_PN0_``
     - +0.000
   * - fast
     - func
     - setup
     - 2.954
     - ``u_ch1/adc_data[36]`` from ``adc_data_ch1[36]``
     - 2.735
     - ``u_ch1/u_adc_port.port_data[36]$_DFF_PN0_/D`` from ``adc_data_ch1[36]``
     - -0.219
   * - fast
     - func
     - hold
     - 0.085
     - ``u_bridge/core_response_held[19]$_DFF_PN0_/SCD`` from ``u_bridge/core_request_write_data[10]$_DFF_PN0_``
     - 0.079
     - ``u_counters/event_held[8]$_DFF_PN0_/D`` from ``u_ch0/u_finder.u_record.evt_cluster$_DFF_PN0_``
     - -0.006
   * - fast
     - shift
     - setup
     - 6.228
     - ``u_link_ready_reset_sync/stage1$_DFF_PN0_/RESET_B`` from ``core_rst_n``
     - 6.357
     - ``u_link_ready_reset_sync/stage1$_DFF_PN0_/RESET_B`` from ``core_rst_n``
     - +0.129
   * - fast
     - shift
     - hold
     - 0.038
     - ``u_bridge/core_request_strobe_ok$_DFF_PN0_/D`` from ``u_bridge/ctl_request[42]$_DFF_PN0_``
     - 0.032
     - ``u_counters/g_count[2].value[20]$_DFF_PN0_/SCD`` from ``scan_in[16]``
     - -0.006

Setup at the slow corner in func ends at u_ch2's rec_ready pin with the
views (+0.101 ns) and inside u_ch3 flat (+0.056 ns, the channel's own worst
path in u_finder.u_marker, which its sign-off reads at +0.055 ns). At the
typical and fast corners in func the views read the adc_data inputs 0.22 to
0.30 ns better than flat timing: with the views the path ends at the
channel's adc_data pin, against the setup arc of the view, while flat timing
ends it at the port register inside the channel. In shift both read the same
reset path, and flat timing is 0.13 to 0.37 ns better. Hold agrees to the
last digit (1 ps) in shift at the typical corner, where both end in the
top's bridge. At the slow corner, and in func at the typical corner, flat
timing reads 0.068 and 0.008 ns less, at paths inside u_ch0's reader that
the views leave out and that the channel's own sign-off times. At the fast
corner in func flat timing ends at a path from u_ch0's evt_cluster into
u_counters, 0.006 ns below the views. In shift at the fast corner flat
timing ends at the scan_in[16] input budget (0.032 ns). The top's shift
constraints take the port budgets from the scan_clk register pin nearest the
mean arrival (at_mean_arrival), and in the flat run that mean includes the
channels' registers, so flat timing chooses another reference pin than the
top's sign-off, which sees each channel as its view. The top's sign-off
figure is the one that counts for that port.
