Sieradz-CCP integration notes
=============================

ccp_top is handed to chip integration as one hard block. Inside it, the
channel partition ccp_channel is hardened once and placed four times
(u_ch0 to u_ch3) along the south edge. These notes give what the top and the
surrounding chip need from each level: clocks, port budgets, pins, power,
the checks left out and the hand-off set. The behaviour behind the ports is
given in the Sieradz-CCP specification and the Sieradz-CCP interface
reference.

Revision 1.1
------------

Revision 1.1 (release 1.1) is handed over with the same ports, pins,
outline, clock tree and channel as release 1.0. It differs in the ID value
(0x4343_5002) and STATUS bit 2 (rdo_full), given in the interface
reference, section Registers. Its top is release 1.0's routed top with 43
cells added and 35 removed, none moved, and one antenna diode
(ccp_top_eco1). The figures below are release 1.0's unless a table names
release 1.1. For the top in release 1.1 (the clean build of release 1.1,
runs/release_1.1.rst): setup +0.140 ns at the slow corner, hold +0.006 ns
(fast, shift, rdo_data[8] output budget) and +0.074 ns between registers,
static IR drop 0.081%, power 146.3 mW, hold cells 3.75% of 193,442 um2,
core_clk skew across levels 0.758 / 0.424 / 0.286 ns at slow / typical /
fast and a shift pin window of 0.090 ns (the ECO configuration's sign-off
run and the project's checks on the ECO database).

The antenna diode (sg13g2_antennanp) sits on the axi_araddr[3] input net,
beside the delay cell hold3728. Without it that net reaches a cumulative
antenna ratio of 201.9 through Metal5 against the kit's 200 in the top's
GDS, with no diode on the net (the project's antenna check,
scripts/check_antenna.py; signoff's antenna check passes the net). Release
1.0's top has the violation; a chip that takes release 1.0 needs a diode
on that port's net on its side. Release 1.1's GDS has no antenna marker
(the check ran on the GDS of run ccp_top_eco1_diode, which equals release
1.1's but for its date records).

Release 1.1 is built at commit 49f1887, where revision 1.1 is a functional
ECO on release 1.0's routed top and the channel is release 1.0's. The RTL
and bench changes are patches in eco/eco1 at that commit, applied to a
copy. ``make top-eco1`` synthesizes the patched RTL, copies into the routed
database the cones of the three registers whose next state changed (39
gates), sweeps 35 dead gates, adds 4 repeaters on the 4.9 mm fifo_room wire
and the antenna diode, places the new cells with every other cell locked
and routes 111 nets again (runs/ccp_top_eco1.rst). Its sign-off
configuration, signoff/ccp_top_eco1.toml at that commit, includes the top's
locked limits, freezes ports, pins, pin order, outline, clock tree and
placement against release 1.0's routed top, and sets goals on the ECO's
figures. Release 1.1's set is rebuilt there by ``make signoff
SIGNOFF_FLAGS=--record``, which writes it last, and ``make release-runs``.
From revision 2.0 on, revision 1.1's function is part of the RTL, and the
ECO's files are no longer in the tree.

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
     - 1.05 to 1.48 ns (u_ch2 to u_ch0)
     - release 1.0, check-clocks
   * - u_chN/core_clk
     - about 2.0 ns, early by the channel's own insertion, so that the top's
       registers and the channel's registers arrive together
     - 1.70 to 1.80 ns (u_ch3 to u_ch1)
     - release 1.0, check-clocks
   * - channel core_clk registers, from the channel's pin
     - about 1.5 ns
     - 1.906 to 2.366 ns
     - release 1.0 (ccp_channel_clock_slow.txt of its views)
   * - latest register through the hierarchy
     - at most 5.1 ns (the specification's)
     - core_clk 4.162 ns (u_ch1), adc_dclk 3.178 ns (u_ch0)
     - release 1.0, check-clocks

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
the window, because the adc_dclk spines differ by up to 0.55 ns from
channel to channel. In shift the channels' adc_dclk pins land the channel's
own insertion ahead of the top's core_clk registers, as the core_clk pins
do in func.

.. list-table:: Shift-mode window at the channel pins, adc_dclk pin minus core_clk pin, worst channel
   :header-rows: 1

   * - Corner
     - Window (ns)
     - Measured (ns)
     - Run
   * - slow
     - 0.3
     - 0.091 (u_ch1)
     - check-clocks, release 1.0
   * - typical
     - 0.3
     - 0.059 (u_ch1)
     - same
   * - fast
     - 0.3
     - 0.060 (u_ch1)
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
     - 0.064%
     - 35.0 mW
     - release 1.0 (ccp_channel)
   * - ccp_top
     - TopMetal2
     - 1.0%
     - 0.080%
     - 146.3 mW for the whole block, each channel counted with its own
       run's 35.0 mW
     - release 1.0 (ccp_top)

Hold buffers
------------

make hold-report writes the hold-buffer report of both levels into
build/handoff from their final databases. In release 1.0, hold cells take
33,229 um2 of the channel's 529,545 um2 of standard-cell area (6.27%) and
7,261 um2 of the top's 193,299 um2 (3.76%), within the specification's 10%
at each level. In the channel, 511 of the 2,038 hold cells (8,344 um2) are
the delay cells ahead of the adc_data port registers, which are counted in,
and 12 (174 um2) are the clock-gate balance's delay cells. At the top, 191
of the 463 hold cells (2,820 um2) are delay cells of
the clock and shift alignment and the leaf-group lifts, also counted as
hold cells.

Hold slack is read with the extracted parasitics in func and shift at the
slow, typical and fast corners, the typical SPEF derived from the nominal
extraction at a capacitance scale of 1.0, since the flow writes none.

.. list-table:: Worst hold slack (ns), release 1.0 (make hold-report in make signoff)
   :header-rows: 1

   * - Level and mode
     - slow
     - typical
     - fast
   * - ccp_channel func
     - 0.331
     - 0.179
     - 0.091
   * - ccp_channel shift
     - 0.331
     - 0.167
     - 0.015
   * - ccp_top func
     - 0.231
     - 0.134
     - 0.074
   * - ccp_top shift
     - 0.231
     - 0.128
     - 0.007

The adc_data port registers keep 1.12 ns of hold margin at the slow corner
and 0.20 ns at the fast one. The channel's 0.015 ns in shift at the fast
corner is the output budget of scan_out[0]; between registers the
channel's worst shift hold is 0.075 ns (release 1.0 channel sign-off). The
top's 0.007 ns in shift at the fast corner is the output budget of
rdo_data[8]; between registers the top's worst hold is 0.074 ns in both
modes (release 1.0 top sign-off).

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
       cut off by a machine stop. The top runs the kit's main rules (0
       violations in release 1.0, the channels as black boxes). The
       channel runs the extra rules (0 violations in release 1.0).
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

``make signoff`` at the head of the repository builds both levels of
revision 2.0 from RTL to GDS, runs sign-off and the project's checks at both
levels, and writes the hand-off set last. ``make views`` writes the set again
from the databases in build/, with the database names for the manifest from
CHANNEL_RUN and TOP_RUN (by default release-2.0). The hold-buffer report of
the same two databases (make hold-report) is copied beside the level folders
when it exists. Releases 1.0 and 1.1 are rebuilt from their own commits
(f56690a and 49f1887), where ``make signoff`` and ``make views`` behave as
those releases' notes above describe.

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

.. list-table:: Worst slack in ns, with views against flat (make compare-views, release 1.0)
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
     - 0.202
     - ``u_bridge/core_response_held[13]$_DFF_PN0_/D`` from ``u_ch1``
     - 0.096
     - ``u_ch3/u_finder.u_marker/s1_edge[2]$_DFF_P_/D`` from ``u_ch3/u_finder.u_marker/test_pointer[0]$_DFFE_PN0P_``
     - -0.106
   * - slow
     - func
     - hold
     - 0.231
     - ``u_bridge/core_request_write_data[4]$_DFF_PN0_/SCD`` from ``u_bridge/core_request_write_data[19]$_DFF_PN0_``
     - 0.231
     - ``u_bridge/core_request_write_data[4]$_DFF_PN0_/SCD`` from ``u_bridge/core_request_write_data[19]$_DFF_PN0_``
     - +0.000
   * - slow
     - shift
     - setup
     - 4.064
     - ``u_ts_adc_reset_sync/stage2$_DFF_PN0_/RESET_B`` from ``adc_rst_n``
     - 4.329
     - ``u_ts_adc_reset_sync/stage2$_DFF_PN0_/RESET_B`` from ``adc_rst_n``
     - +0.265
   * - slow
     - shift
     - hold
     - 0.231
     - ``u_bridge/core_request_write_data[4]$_DFF_PN0_/SCD`` from ``u_bridge/core_request_write_data[19]$_DFF_PN0_``
     - 0.231
     - ``u_bridge/core_request_write_data[4]$_DFF_PN0_/SCD`` from ``u_bridge/core_request_write_data[19]$_DFF_PN0_``
     - +0.000
   * - typ
     - func
     - setup
     - 2.205
     - ``u_ch2/adc_data[21]`` from ``adc_data_ch2[21]``
     - 1.921
     - ``u_ch2/u_adc_port.port_data[21]$_DFF_PN0_/D`` from ``adc_data_ch2[21]``
     - -0.284
   * - typ
     - func
     - hold
     - 0.134
     - ``u_bridge/core_request_write_data[4]$_DFF_PN0_/SCD`` from ``u_bridge/core_request_write_data[19]$_DFF_PN0_``
     - 0.134
     - ``u_bridge/core_request_write_data[4]$_DFF_PN0_/SCD`` from ``u_bridge/core_request_write_data[19]$_DFF_PN0_``
     - +0.000
   * - typ
     - shift
     - setup
     - 5.396
     - ``u_ts_adc_reset_sync/stage2$_DFF_PN0_/RESET_B`` from ``adc_rst_n``
     - 5.545
     - ``u_ts_adc_reset_sync/stage2$_DFF_PN0_/RESET_B`` from ``adc_rst_n``
     - +0.149
   * - typ
     - shift
     - hold
     - 0.128
     - ``rdo_data[8]`` from ``u_rdo_read/rdo_data[8]$_DFF_PN0_``
     - 0.134
     - ``u_bridge/core_request_write_data[4]$_DFF_PN0_/SCD`` from ``u_bridge/core_request_write_data[19]$_DFF_PN0_``
     - +0.006
   * - fast
     - func
     - setup
     - 2.909
     - ``u_ch2/adc_data[21]`` from ``adc_data_ch2[21]``
     - 2.707
     - ``u_ch2/u_adc_port.port_data[21]$_DFF_PN0_/D`` from ``adc_data_ch2[21]``
     - -0.202
   * - fast
     - func
     - hold
     - 0.074
     - ``u_bridge/core_request_write_data[4]$_DFF_PN0_/SCD`` from ``u_bridge/core_request_write_data[19]$_DFF_PN0_``
     - 0.074
     - ``u_bridge/core_request_write_data[4]$_DFF_PN0_/SCD`` from ``u_bridge/core_request_write_data[19]$_DFF_PN0_``
     - +0.000
   * - fast
     - shift
     - setup
     - 6.118
     - ``u_ts_adc_reset_sync/stage2$_DFF_PN0_/RESET_B`` from ``adc_rst_n``
     - 6.214
     - ``u_ts_adc_reset_sync/stage2$_DFF_PN0_/RESET_B`` from ``adc_rst_n``
     - +0.096
   * - fast
     - shift
     - hold
     - 0.007
     - ``rdo_data[8]`` from ``u_rdo_read/rdo_data[8]$_DFF_PN0_``
     - 0.072
     - ``rdo_data[8]`` from ``u_rdo_read/rdo_data[8]$_DFF_PN0_``
     - +0.065

Hold agrees to the last digit (1 ps) at every corner in func and at the
slow corner in shift, where both end at the top's bridge. In shift at the
typical and fast corners the views end at the rdo_data[8] output budget
(0.128 and 0.007 ns) and flat timing reads 0.006 and 0.065 ns more: the
top's shift constraints take the output budget from the scan_clk register
pin nearest the mean arrival (at_mean_arrival), and in the flat run that
mean includes the channels' 14,000 or so internal registers, so flat
timing chooses another reference pin than the top's sign-off, which sees
each channel as its view. The top's sign-off figure is the one that
counts for this port. Setup at the slow corner in func ends at the top's
bridge with the views (+0.202 ns) and inside u_ch3 flat (+0.096 ns, the
channel's own worst path, which its sign-off reads at +0.098 ns). At the
typical and fast corners in func the views read the adc_data inputs 0.20
to 0.28 ns better than flat timing: with the views the path ends at the
channel's adc_data pin, against the setup arc of the view, while flat
timing ends it at the port register inside the channel. In shift both read
the same reset path, and flat timing is 0.10 to 0.27 ns better.
