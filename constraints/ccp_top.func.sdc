source /opt/signoff/sdc.tcl

set core_period 7.519
set ctl_period 15.038
set adc_period 8.000
set link_period 12.500

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2256 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# ctl_clk
# the divided clock is defined on the buffer after the divider register,
# because a generated clock on the register output stops the tree builder
create_generated_clock -name ctl_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_ctl_div/u_root/X]
set_clock_uncertainty -setup 0.4512 [get_clocks ctl_clk]
set_clock_uncertainty -hold 0.050 [get_clocks ctl_clk]

# ctl_clk forwarded to the control processor; the axi budgets count from this pin
create_generated_clock -name ctl_clk_out -source [get_pins u_ctl_div/u_root/X] -master_clock ctl_clk -divide_by 1 [get_ports ctl_clk_out]
set_clock_uncertainty -setup 0.4512 [get_clocks ctl_clk_out]
set_clock_uncertainty -hold 0.050 [get_clocks ctl_clk_out]

# adc_dclk
create_clock -name adc_dclk -period $adc_period [get_ports adc_dclk]
set_clock_uncertainty -setup 0.2400 [get_clocks adc_dclk]
set_clock_uncertainty -hold 0.050 [get_clocks adc_dclk]

# link_clk
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 0.3750 [get_clocks link_clk]
set_clock_uncertainty -hold 0.050 [get_clocks link_clk]

# functional mode
# test_mode low selects the functional clock at every root mux and releases
# the reset synchronizers
set_case_analysis 0 [get_ports test_mode]
# scan_en low lets every clock gate follow its enable and every scan flop take D
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# adc interface
# adc data is valid 0.8 to 3.6 ns after adc_dclk rises at the pins, so it
# counts from the clock port and not from the mean arrival
set adc_inputs [get_ports {adc_data_ch0[*] adc_data_ch1[*] adc_data_ch2[*] adc_data_ch3[*]}]
set_input_delay -clock adc_dclk -min 0.80 $adc_inputs
set_input_delay -clock adc_dclk -max 3.60 $adc_inputs

# axi interface
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay -clock ctl_clk_out -min 0.00 $axi_inputs
set_input_delay -clock ctl_clk_out -max 7.50 $axi_inputs
set_output_delay -clock ctl_clk_out -min 0.00 $axi_outputs
set_output_delay -clock ctl_clk_out -max 6.00 $axi_outputs

# timestamp reset
set core_side [at_mean_arrival core_clk]
set_input_delay {*}$core_side -min 0.00 [get_ports ts_reset]
set_input_delay {*}$core_side -max 3.40 [get_ports ts_reset]

# readout interface
set link_side [at_mean_arrival link_clk]
set_input_delay {*}$link_side -min 0.00 [get_ports rdo_ready]
set_input_delay {*}$link_side -max 5.60 [get_ports rdo_ready]
set_output_delay {*}$link_side -min 0.00 [get_ports {rdo_data[*] rdo_valid}]
set_output_delay {*}$link_side -max 5.00 [get_ports {rdo_data[*] rdo_valid}]

# scan ports
# test_mode gates every scan data port, so in func these budgets reach no
# register; each port keeps the budget of its chain's clock all the same:
# the first chain of every channel and chain 18 hold adc_dclk registers,
# chain 17 ctl_clk and chain 19 link_clk registers, the rest core_clk
set adc_side [at_mean_arrival adc_dclk]
set ctl_side [at_mean_arrival ctl_clk]
set adc_chains {0 4 8 12 18}
set core_chains {1 2 3 5 6 7 9 10 11 13 14 15 16}
foreach {chains side period} [list $adc_chains $adc_side $adc_period $core_chains $core_side $core_period \
                                   {17} $ctl_side $ctl_period {19} $link_side $link_period] {
  set ins [get_ports [lmap k $chains {string cat "scan_in\[" $k "\]"}]]
  set outs [get_ports [lmap k $chains {string cat "scan_out\[" $k "\]"}]]
  set_input_delay {*}$side -min 0.00 $ins
  set_input_delay {*}$side -max [expr {0.5 * $period}] $ins
  set_output_delay {*}$side -min 0.00 $outs
  set_output_delay {*}$side -max [expr {0.5 * $period}] $outs
}

# asynchronous resets
# every reset is released through a reset synchronizer in each domain it
# reaches, so the ports need a bound on their delay and no hold check
set reset_ports [get_ports {core_rst_n adc_rst_n link_rst_n}]
set_max_delay 7.5 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# crossings
# the timestamp-reset toggle crosses from core_clk to adc_dclk, and the
# readout fifo pointers and the link reset handshake cross between core_clk
# and link_clk, all through synchronizers; each path keeps a bound on its
# delay and needs no hold check
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_dclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_dclk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
