Sieradz-CCP constraints reference
=================================

Each level of Sieradz-CCP is signed off in two modes, func and shift, and
each pair of level and mode is constrained by one SDC file in constraints/
(for example ccp_channel.func.sdc). Every file sources the sign-off helper
/opt/signoff/sdc.tcl, whose at_mean_arrival gives the clock words for a port
budget that counts from the mean clock arrival at the registers of that
clock. This reference lists every clock, case analysis, exception, latency,
uncertainty and port budget of the four files with its reason. The behaviour
behind the ports is given in the Sieradz-CCP specification, and the budgets
are derived in the Sieradz-CCP integration notes.

The flow of each level reads flow.sdc in its own folder (flow/ccp_channel
and flow/ccp_top). That file sources the level's func constraints and then
removes the case analysis on scan_en, so that the flow's hold repair also
covers the paths between scan flops. Sign-off reads the constraints files
alone.

Settings common to every file
-----------------------------

Every file sets 5% early and late derates on cells and nets, as the
specification's Clocks and modes section requires, and a load of 20 fF on
every output. Inputs are driven by sg13g2_buf_4. The channel's files leave
the driver out when ``::ccp_timing_view`` is set, because a Liberty timing
model counts that driver into every arc. These commands carry no exception
and are not listed in the tables.

None of the four files holds a multicycle path, a set_min_delay, a disabled
timing arc or a clock group. ctl_clk and core_clk carry no exception between
them, because the specification has their paths timed.

Reading the tables
------------------

The Command column gives each command in a normalized form, which
``make check-constraints`` (scripts/check_constraints.py) compares with the
files. The form is the command name, its options in name order, then its
values. Object lists are written as ``ports(...)``, ``pins(...)`` and
``clocks(...)`` in natural order, and ``all_inputs(except ...)`` stands for
every input but those named. ``-clock at_mean_arrival(core_clk)`` stands for
the words that at_mean_arrival returns, which is ``-clock core_clk`` before
the clock tree and adds the ``-reference_pin`` of the register nearest the
mean arrival after it. A ``-clock`` with a plain clock name counts from the
pin where that clock is defined. Numbers are in ns and written in their shortest form.

The check reads every command of the four files, expanding their variables
and loops. It fails on a command that it cannot read, on a clock, case,
exception, latency, uncertainty or port budget without a row, on a row that
names a command that the file does not hold, and on a row without a reason.
``scripts/check_constraints.py --list`` prints the normalized commands.

ccp_channel in func
-------------------

.. list-table:: ccp_channel, func
   :header-rows: 1
   :widths: 46 40 14

   * - Command
     - Reason
     - Written in
   * - ``create_clock -name core_clk -period 7.519 ports(core_clk)``

       ``set_clock_uncertainty -setup 0.2256 clocks(core_clk)``

       ``set_clock_uncertainty -hold 0.05 clocks(core_clk)``
     - core_clk runs at 133 MHz from the clock pad and clocks the reader,
       cluster finding, record port and configuration bus. Setup uncertainty
       is 3% of the period and hold uncertainty is 50 ps.
     - specification, Clocks and modes
   * - ``create_clock -name adc_dclk -period 8 ports(adc_dclk)``

       ``set_clock_uncertainty -setup 0.24 clocks(adc_dclk)``

       ``set_clock_uncertainty -hold 0.05 clocks(adc_dclk)``
     - adc_dclk is the ADC's forwarded 125 MHz clock and clocks the port
       registers, trigger, ring write side and timestamp. The uncertainties
       follow the same rule as core_clk.
     - specification, Clocks and modes
   * - ``set_case_analysis 0 ports(test_mode)``
     - test_mode is 0 in func, so the reset synchronizers follow their
       resets.
     - file comment, specification, Clocks and modes
   * - ``set_case_analysis 0 ports(scan_en)``
     - scan_en is 0 in func, so every clock gate follows its enable and
       every scan flop takes D.
     - file comment, specification, Clocks and modes
   * - ``set_input_delay -clock adc_dclk -min -0.4 ports(adc_data[*] ts_sync)``

       ``set_input_delay -clock adc_dclk -max 2.7 ports(adc_data[*] ts_sync)``
     - The ADC data is valid 0.8 to 3.6 ns after adc_dclk at the top's pins.
       The top's spine reaches the channel's adc_dclk pin about 1.2 ns after
       its own pin at the slow corner and the south-margin wires add 0.0 to
       0.3 ns, which gives -0.4 to 2.7 ns at the channel's pin. The budget
       counts from that pin because the top forwards the clock and the data
       side by side. ts_sync is launched on adc_dclk beside the spine and
       takes the same window.
     - file comment, integration notes, Port budgets
   * - ``set_input_delay -clock at_mean_arrival(core_clk) -min 0
       ports(cfg_addr[*] cfg_select cfg_wdata[*] cfg_write rec_ready run)``

       ``set_input_delay -clock at_mean_arrival(core_clk) -max 3.76
       ports(cfg_addr[*] cfg_select cfg_wdata[*] cfg_write rec_ready run)``
     - The top's clock tree lands its own registers and the channel's
       together, so half of the period (3.76 ns) is given to the top for its
       clock-to-output, up to about 2 mm of buffered wire and its setup time.
       The early budget is 0 because both sides launch at the same mean
       arrival.
     - integration notes, Port budgets
   * - ``set_output_delay -clock at_mean_arrival(core_clk) -min 0
       ports(cfg_rdata[*] evt_cluster evt_drop evt_window idle rec_data[*]
       rec_valid)``

       ``set_output_delay -clock at_mean_arrival(core_clk) -max 3.76
       ports(cfg_rdata[*] evt_cluster evt_drop evt_window idle rec_data[*]
       rec_valid)``
     - The outputs are split with the top in the same way as the core_clk
       inputs.
     - integration notes, Port budgets
   * - ``set_input_delay -clock at_mean_arrival(adc_dclk) -min 0
       ports(scan_in[0])``

       ``set_input_delay -clock at_mean_arrival(adc_dclk) -max 4
       ports(scan_in[0])``

       ``set_output_delay -clock at_mean_arrival(adc_dclk) -min 0
       ports(scan_out[0])``

       ``set_output_delay -clock at_mean_arrival(adc_dclk) -max 4
       ports(scan_out[0])``
     - Chain 0 holds adc_dclk registers, so in func its ports are timed on
       adc_dclk with half of the period each way.
     - file comment, integration notes, Port budgets
   * - ``set_input_delay -clock at_mean_arrival(core_clk) -min 0
       ports(scan_in[1] scan_in[2] scan_in[3])``

       ``set_input_delay -clock at_mean_arrival(core_clk) -max 3.76
       ports(scan_in[1] scan_in[2] scan_in[3])``

       ``set_output_delay -clock at_mean_arrival(core_clk) -min 0
       ports(scan_out[1] scan_out[2] scan_out[3])``

       ``set_output_delay -clock at_mean_arrival(core_clk) -max 3.76
       ports(scan_out[1] scan_out[2] scan_out[3])``
     - Chains 1 to 3 hold core_clk registers, so their ports take the
       core_clk budget of the other core_clk ports.
     - file comment, integration notes, Port budgets
   * - ``set_max_delay 7.5 -ignore_clock_latency
       -from ports(adc_rst_n core_rst_n)``

       ``set_false_path -hold -from ports(adc_rst_n core_rst_n)``
     - Each reset is asserted asynchronously and released through a
       ccp_reset_sync in every domain that it reaches. The ports therefore
       need a bound on their delay to the synchronizers and no hold check.
     - file comment, specification, Resets
   * - ``set_max_delay 7.5 -ignore_clock_latency -from clocks(adc_dclk)
       -to clocks(core_clk)``

       ``set_false_path -hold -from clocks(adc_dclk) -to clocks(core_clk)``
     - adc_dclk and core_clk are asynchronous. The ring's Gray head pointer,
       the window and drop toggles, the release acknowledge and the returned
       run value cross through synchronizers, and the window descriptor is
       held until its toggle has crossed. Each path therefore needs a bound
       on its delay and no hold check. The bound is the specification's.
     - file comment, specification, SRAM budgets
   * - ``set_max_delay 7.5 -ignore_clock_latency -from clocks(core_clk)
       -to clocks(adc_dclk)``

       ``set_false_path -hold -from clocks(core_clk) -to clocks(adc_dclk)``
     - In the other direction the release request and the held release
       point, the run bit and the settings used on adc_dclk cross through
       two-register synchronizers or are held until acknowledged, with the
       same bound and no hold check.
     - file comment, specification, Settings

ccp_top in func
---------------

.. list-table:: ccp_top, func
   :header-rows: 1
   :widths: 46 40 14

   * - Command
     - Reason
     - Written in
   * - ``create_clock -name core_clk -period 7.519 ports(core_clk)``

       ``set_clock_uncertainty -setup 0.2256 clocks(core_clk)``

       ``set_clock_uncertainty -hold 0.05 clocks(core_clk)``
     - core_clk runs at 133 MHz from the clock pad and clocks the register
       file, arbiter, drift conversion, packer and the readout FIFO's write
       side. Setup uncertainty is 3% of the period and hold uncertainty is
       50 ps.
     - specification, Clocks and modes
   * - ``create_generated_clock -divide_by 2 -name ctl_clk
       -source ports(core_clk) pins(u_ctl_div/u_root/X)``

       ``set_clock_uncertainty -setup 0.4512 clocks(ctl_clk)``

       ``set_clock_uncertainty -hold 0.05 clocks(ctl_clk)``
     - ctl_clk is core_clk divided by two in u_ctl_div and clocks the AXI
       slave. It is defined on the buffer after the divider register,
       because a generated clock on the register output stops the tree
       builder. Its paths to and from core_clk are timed.
     - file comment, specification, Clocks and modes
   * - ``create_generated_clock -divide_by 1 -master_clock ctl_clk
       -name ctl_clk_out -source pins(u_ctl_div/u_root/X) ports(ctl_clk_out)``

       ``set_clock_uncertainty -setup 0.4512 clocks(ctl_clk_out)``

       ``set_clock_uncertainty -hold 0.05 clocks(ctl_clk_out)``
     - ctl_clk is forwarded to the control processor on ctl_clk_out, and
       the AXI budgets count from this pin.
     - file comment, integration notes, Port budgets
   * - ``create_clock -name adc_dclk -period 8 ports(adc_dclk)``

       ``set_clock_uncertainty -setup 0.24 clocks(adc_dclk)``

       ``set_clock_uncertainty -hold 0.05 clocks(adc_dclk)``
     - adc_dclk is the ADC's forwarded 125 MHz clock. At the top it clocks
       the timestamp-reset synchronizer and the spine to the channels.
     - specification, Clocks and modes
   * - ``create_clock -name link_clk -period 12.5 ports(link_clk)``

       ``set_clock_uncertainty -setup 0.375 clocks(link_clk)``

       ``set_clock_uncertainty -hold 0.05 clocks(link_clk)``
     - link_clk is the serializer's 80 MHz word clock and clocks the readout
       FIFO's read side and the readout port.
     - specification, Clocks and modes
   * - ``set_case_analysis 0 ports(test_mode)``
     - test_mode is 0 in func, so u_core_clk_mux, u_adc_clk_mux,
       u_link_clk_mux and u_ctl_clk_mux select the functional clocks and the
       reset synchronizers follow their resets.
     - file comment, specification, Clocks and modes
   * - ``set_case_analysis 0 ports(scan_en)``
     - scan_en is 0 in func, so every clock gate follows its enable and
       every scan flop takes D.
     - file comment, specification, Clocks and modes
   * - ``set_input_delay -clock adc_dclk -min 0.8 ports(adc_data_ch0[*]
       adc_data_ch1[*] adc_data_ch2[*] adc_data_ch3[*])``

       ``set_input_delay -clock adc_dclk -max 3.6 ports(adc_data_ch0[*]
       adc_data_ch1[*] adc_data_ch2[*] adc_data_ch3[*])``
     - The ADC data is valid 0.8 to 3.6 ns after adc_dclk rises at the pins.
       It counts from the clock port and not from the mean arrival, because
       the ADC forwards the clock with its data.
     - file comment, integration notes, Port budgets
   * - ``set_input_delay -clock ctl_clk_out -min 0 ports(axi_araddr[*]
       axi_arvalid axi_awaddr[*] axi_awvalid axi_bready axi_rready
       axi_wdata[*] axi_wstrb[*] axi_wvalid)``

       ``set_input_delay -clock ctl_clk_out -max 7.5 ports(axi_araddr[*]
       axi_arvalid axi_awaddr[*] axi_awvalid axi_bready axi_rready
       axi_wdata[*] axi_wstrb[*] axi_wvalid)``

       ``set_output_delay -clock ctl_clk_out -min 0 ports(axi_arready
       axi_awready axi_bresp[*] axi_bvalid axi_rdata[*] axi_rresp[*]
       axi_rvalid axi_wready)``

       ``set_output_delay -clock ctl_clk_out -max 6 ports(axi_arready
       axi_awready axi_bresp[*] axi_bvalid axi_rdata[*] axi_rresp[*]
       axi_rvalid axi_wready)``
     - The control processor is across the die and clocked by ctl_clk_out,
       so the AXI4-Lite budgets are the specification's 7.5 ns in and
       6.0 ns out, counted from that pin.
     - integration notes, Port budgets
   * - ``set_input_delay -clock at_mean_arrival(core_clk) -min 0
       ports(ts_reset)``

       ``set_input_delay -clock at_mean_arrival(core_clk) -max 3.4
       ports(ts_reset)``
     - ts_reset is registered on core_clk with the specification's input
       delay of 3.4 ns.
     - integration notes, Port budgets
   * - ``set_input_delay -clock at_mean_arrival(link_clk) -min 0
       ports(rdo_ready)``

       ``set_input_delay -clock at_mean_arrival(link_clk) -max 5.6
       ports(rdo_ready)``

       ``set_output_delay -clock at_mean_arrival(link_clk) -min 0
       ports(rdo_data[*] rdo_valid)``

       ``set_output_delay -clock at_mean_arrival(link_clk) -max 5
       ports(rdo_data[*] rdo_valid)``
     - The serializer's budgets on link_clk are the specification's,
       5.6 ns for rdo_ready and 5.0 ns for rdo_data and rdo_valid.
     - integration notes, Port budgets
   * - ``set_input_delay -clock at_mean_arrival(adc_dclk) -min 0
       ports(scan_in[0] scan_in[4] scan_in[8] scan_in[12] scan_in[18])``

       ``set_input_delay -clock at_mean_arrival(adc_dclk) -max 4
       ports(scan_in[0] scan_in[4] scan_in[8] scan_in[12] scan_in[18])``

       ``set_output_delay -clock at_mean_arrival(adc_dclk) -min 0
       ports(scan_out[0] scan_out[4] scan_out[8] scan_out[12]
       scan_out[18])``

       ``set_output_delay -clock at_mean_arrival(adc_dclk) -max 4
       ports(scan_out[0] scan_out[4] scan_out[8] scan_out[12]
       scan_out[18])``
     - Each scan port takes half of the period of its chain's clock each
       way. The first chain of every channel and chain 18 hold adc_dclk
       registers. test_mode gates every scan data port, so in func these
       budgets reach no register.
     - file comment, specification, Scan chains and RTL freeze,
       integration notes, Port budgets
   * - ``set_input_delay -clock at_mean_arrival(core_clk) -min 0
       ports(scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6]
       scan_in[7] scan_in[9] scan_in[10] scan_in[11] scan_in[13]
       scan_in[14] scan_in[15] scan_in[16])``

       ``set_input_delay -clock at_mean_arrival(core_clk) -max 3.7595
       ports(scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6]
       scan_in[7] scan_in[9] scan_in[10] scan_in[11] scan_in[13]
       scan_in[14] scan_in[15] scan_in[16])``

       ``set_output_delay -clock at_mean_arrival(core_clk) -min 0
       ports(scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6]
       scan_out[7] scan_out[9] scan_out[10] scan_out[11] scan_out[13]
       scan_out[14] scan_out[15] scan_out[16])``

       ``set_output_delay -clock at_mean_arrival(core_clk) -max 3.7595
       ports(scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6]
       scan_out[7] scan_out[9] scan_out[10] scan_out[11] scan_out[13]
       scan_out[14] scan_out[15] scan_out[16])``
     - The other channel chains and chain 16 hold core_clk registers and
       take half of the core_clk period, under the same gate.
     - file comment, specification, Scan chains
   * - ``set_input_delay -clock at_mean_arrival(ctl_clk) -min 0
       ports(scan_in[17])``

       ``set_input_delay -clock at_mean_arrival(ctl_clk) -max 7.519
       ports(scan_in[17])``

       ``set_output_delay -clock at_mean_arrival(ctl_clk) -min 0
       ports(scan_out[17])``

       ``set_output_delay -clock at_mean_arrival(ctl_clk) -max 7.519
       ports(scan_out[17])``
     - Chain 17 holds ctl_clk registers and takes half of the ctl_clk
       period, under the same gate.
     - file comment, specification, Scan chains
   * - ``set_input_delay -clock at_mean_arrival(link_clk) -min 0
       ports(scan_in[19])``

       ``set_input_delay -clock at_mean_arrival(link_clk) -max 6.25
       ports(scan_in[19])``

       ``set_output_delay -clock at_mean_arrival(link_clk) -min 0
       ports(scan_out[19])``

       ``set_output_delay -clock at_mean_arrival(link_clk) -max 6.25
       ports(scan_out[19])``
     - Chain 19 holds link_clk registers and takes half of the link_clk
       period, under the same gate.
     - file comment, specification, Scan chains
   * - ``set_max_delay 7.5 -ignore_clock_latency
       -from ports(adc_rst_n core_rst_n link_rst_n)``

       ``set_false_path -hold -from ports(adc_rst_n core_rst_n link_rst_n)``
     - Every reset is released through a reset synchronizer in each domain
       that it reaches, so the ports need a bound on their delay and no hold
       check.
     - file comment, specification, Resets
   * - ``set_max_delay 7.5 -ignore_clock_latency -from clocks(core_clk)
       -to clocks(adc_dclk)``

       ``set_false_path -hold -from clocks(core_clk) -to clocks(adc_dclk)``
     - The timestamp-reset toggle crosses from core_clk to adc_dclk through
       a synchronizer, so the path keeps a bound on its delay and needs no
       hold check.
     - file comment, specification, Timestamp reset
   * - ``set_max_delay 7.5 -ignore_clock_latency -from clocks(core_clk)
       -to clocks(link_clk)``

       ``set_false_path -hold -from clocks(core_clk) -to clocks(link_clk)``
     - The readout FIFO's published Gray write pointer and the write side's
       cleared state (held) cross to link_clk through synchronizers, with a
       bound and no hold check.
     - file comment, specification, Packer and readout FIFO
   * - ``set_max_delay 7.5 -ignore_clock_latency -from clocks(link_clk)
       -to clocks(core_clk)``

       ``set_false_path -hold -from clocks(link_clk) -to clocks(core_clk)``
     - The Gray read pointer (sent_gray) and link_ready cross back to
       core_clk through synchronizers, with a bound and no hold check.
     - file comment, specification, Packer and readout FIFO

ccp_channel in shift
--------------------

.. list-table:: ccp_channel, shift
   :header-rows: 1
   :widths: 46 40 14

   * - Command
     - Reason
     - Written in
   * - ``create_clock -name scan_clk -period 40 ports(core_clk)``

       ``create_clock -name scan_adc_clk -period 40 ports(adc_dclk)``

       ``set_clock_uncertainty -setup 1.2 clocks(scan_adc_clk scan_clk)``

       ``set_clock_uncertainty -hold 0.05 clocks(scan_adc_clk scan_clk)``
     - In shift the top drives its 25 MHz scan_clk into both clock ports.
       Each port carries a clock of its own, so that the pin window below
       can be given as the latency of one clock, which the sign-off command
       requires. The two clocks have one period and are timed against each
       other. Setup uncertainty is 3% of the period and hold uncertainty is
       50 ps.
     - file comment, specification, Clocks and modes
   * - ``set_clock_latency -early -source -0.3 clocks(scan_adc_clk)``

       ``set_clock_latency -late -source 0.3 clocks(scan_adc_clk)``
     - The top lands scan_clk on adc_dclk within 0.3 ns of core_clk, in
       either order. scan_adc_clk therefore takes that much source latency
       either way, and every path between the two trees is timed across the
       window.
     - file comment, integration notes, Clock arrivals
   * - ``set_case_analysis 1 ports(test_mode)``
     - test_mode holds the reset synchronizers released while shifting.
     - file comment, specification, Clocks and modes
   * - ``set_case_analysis 1 ports(scan_en)``
     - scan_en is 1 in shift, so every clock gate is open and every scan
       flop takes SCD.
     - file comment, specification, Clocks and modes
   * - ``set_input_delay -clock at_mean_arrival(scan_clk) -min 0
       ports(scan_in[*])``

       ``set_input_delay -clock at_mean_arrival(scan_clk) -max 8
       ports(scan_in[*])``

       ``set_output_delay -clock at_mean_arrival(scan_clk) -min 0
       ports(scan_out[*])``

       ``set_output_delay -clock at_mean_arrival(scan_clk) -max 8
       ports(scan_out[*])``
     - The scan ports have 8.0 ns each way on scan_clk in shift.
     - integration notes, Port budgets
   * - ``set_input_delay -clock at_mean_arrival(scan_clk) -min 0
       ports(adc_data[*] cfg_addr[*] cfg_select cfg_wdata[*] cfg_write
       rec_ready run ts_sync)``

       ``set_input_delay -clock at_mean_arrival(scan_clk) -max 8
       ports(adc_data[*] cfg_addr[*] cfg_select cfg_wdata[*] cfg_write
       rec_ready run ts_sync)``

       ``set_output_delay -clock at_mean_arrival(scan_clk) -min 0
       ports(cfg_rdata[*] evt_cluster evt_drop evt_window idle rec_data[*]
       rec_valid)``

       ``set_output_delay -clock at_mean_arrival(scan_clk) -max 8
       ports(cfg_rdata[*] evt_cluster evt_drop evt_window idle rec_data[*]
       rec_valid)``
     - The functional ports hold still while shifting, and a budget on
       scan_clk keeps every path through them timed.
     - file comment, integration notes, Port budgets
   * - ``set_max_delay 7.5 -ignore_clock_latency
       -from ports(adc_rst_n core_rst_n)``

       ``set_false_path -hold -from ports(adc_rst_n core_rst_n)``
     - The resets are not pulsed while shifting, but their paths into the
       synchronizers keep the bound and go without a hold check as in func.
       They are the only ports without a budget on scan_clk.
     - file comment

ccp_top in shift
----------------

.. list-table:: ccp_top, shift
   :header-rows: 1
   :widths: 46 40 14

   * - Command
     - Reason
     - Written in
   * - ``create_clock -name scan_clk -period 40 ports(scan_clk)``

       ``set_clock_uncertainty -setup 1.2 clocks(scan_clk)``

       ``set_clock_uncertainty -hold 0.05 clocks(scan_clk)``
     - scan_clk runs at 25 MHz from its test pin and reaches every register
       in shift. Setup uncertainty is 3% of the period and hold uncertainty
       is 50 ps.
     - specification, Clocks and modes
   * - ``set_case_analysis 1 ports(test_mode)``
     - test_mode is 1 in shift, so u_core_clk_mux, u_adc_clk_mux,
       u_link_clk_mux and u_ctl_clk_mux pass scan_clk to every root and the
       reset synchronizers are held released.
     - file comment, specification, Clocks and modes
   * - ``set_case_analysis 1 ports(scan_en)``
     - scan_en is 1 in shift, so every clock gate is open and every scan
       flop takes SCD.
     - file comment, specification, Clocks and modes
   * - ``set_input_delay -clock at_mean_arrival(scan_clk) -min 0
       all_inputs(except adc_rst_n core_rst_n link_rst_n scan_clk scan_en
       test_mode)``

       ``set_input_delay -clock at_mean_arrival(scan_clk) -max 8
       all_inputs(except adc_rst_n core_rst_n link_rst_n scan_clk scan_en
       test_mode)``

       ``set_output_delay -clock at_mean_arrival(scan_clk) -min 0
       all_outputs()``

       ``set_output_delay -clock at_mean_arrival(scan_clk) -max 8
       all_outputs()``
     - Every port but the scan clock, the mode pins and the resets has
       8.0 ns each way on scan_clk. The functional ports take the budget
       too, since they may move while shifting.
     - file comment, integration notes, Port budgets
   * - ``set_max_delay 7.5 -ignore_clock_latency
       -from ports(adc_rst_n core_rst_n link_rst_n)``

       ``set_false_path -hold -from ports(adc_rst_n core_rst_n link_rst_n)``
     - The resets are held while shifting, but their paths into the reset
       synchronizers keep the bound and go without a hold check as in func.
     - file comment

How the exceptions are proven
-----------------------------

No exception of the four files lies inside one clock. Every set_max_delay
and set_false_path either joins two asynchronous clocks (adc_dclk, core_clk
and link_clk) or starts at a reset port, which carries no input delay and so
no clock. Every false path is a hold-only path beside a set_max_delay
-ignore_clock_latency on the same start and end, which is the form that the
sign-off timing check asks of crossings and asynchronous inputs. The shift
files hold one clock alone, and their only exceptions start at the reset
ports.

The structures that make these exceptions true are declared to the
sign-off command's clock-domain crossing check in the sign-off
configuration of each level, which judges them.

.. list-table:: Crossings behind the exceptions
   :header-rows: 1

   * - Exception
     - Declared crossing
   * - reset ports, both levels
     - reset scheme on adc_rst_n and core_rst_n (and link_rst_n at the top)
       in func, each limited to the stages of its own reset synchronizers,
       and at the top the raw resets into the channels
   * - channel, adc_dclk and core_clk
     - synchronizer scheme on the window and drop toggles, the Gray head
       pointer, the release request and acknowledge, the returned run value,
       run and the settings, and qualified scheme on the release point and
       the window descriptor
   * - top, core_clk to adc_dclk
     - synchronizer scheme on u_ts_reset.toggle
   * - top, core_clk and link_clk
     - synchronizer scheme on the readout FIFO's Gray pointers, the write
       side's held state and link_ready

The reset entries are declared for func only. In the RTL of both levels the
reset ports reach nothing but the asynchronous reset inputs of ccp_reset_sync
instances (at the top one through an AND of two resets) and the channels'
reset pins, and test_mode forces every synchronizer's output inactive. In
shift the reset-port exceptions therefore cover only the two registers of
each synchronizer, and rest on the resets being held while shifting, which
no check of the project covers.

No testbench in tb/ carries an assertion on these paths, and no formal
proof of them is kept in the project.

Written reasons
---------------

Every exception in the four files has a reason in a comment beside it, and
the tables add the sections that carry the same reason. Two items have no
written derivation:

* The 7.5 ns bound of every set_max_delay is the specification's figure for
  crossings and is used for the reset ports too, but its derivation is not
  written. It lies just under one core_clk period (7.519 ns), the shortest
  period on either side of every crossing.
* The 0.3 ns window either way of set_clock_latency -source on the
  channel's adc_dclk in shift is given in the file's comment only. The
  integration notes describe the window and the top's shift alignment that
  holds the channel pins within it, but give no figure for it.
