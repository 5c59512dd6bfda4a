source /opt/signoff/sdc.tcl

set core_period 7.519
set adc_period 8.000

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2256 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

create_clock -name adc_dclk -period $adc_period [get_ports adc_dclk]
set_clock_uncertainty -setup 0.2400 [get_clocks adc_dclk]
set_clock_uncertainty -hold 0.050 [get_clocks adc_dclk]

# functional mode
# test_mode low lets the reset synchronizers follow their resets
set_case_analysis 0 [get_ports test_mode]
# scan_en low lets every clock gate follow its enable and every scan flop take D
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# timing views leave the driver out, since a model counts it into every arc
if {![info exists ::ccp_timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# adc interface
# adc_data counts from this partition's adc_dclk pin, not from the mean
# arrival, because the top forwards the clock and the data side by side
set adc_inputs [get_ports {adc_data[*] ts_sync}]
set_input_delay -clock adc_dclk -min -0.40 $adc_inputs
set_input_delay -clock adc_dclk -max 2.70 $adc_inputs

# core interface
set core_side [at_mean_arrival core_clk]
set core_inputs [get_ports {run rec_ready cfg_addr[*] cfg_wdata[*] cfg_write cfg_select}]
set core_outputs [get_ports {idle rec_data[*] rec_valid cfg_rdata[*] evt_window evt_drop evt_cluster}]
set_input_delay {*}$core_side -min 0.00 $core_inputs
set_input_delay {*}$core_side -max 3.76 $core_inputs
set_output_delay {*}$core_side -min 0.00 $core_outputs
set_output_delay {*}$core_side -max 3.76 $core_outputs

# scan ports
# chain 0 holds adc_dclk registers and chains 1 to 3 core_clk registers, so in
# func each scan port is timed on the clock of its chain
set adc_side [at_mean_arrival adc_dclk]
set_input_delay {*}$adc_side -min 0.00 [get_ports {scan_in[0]}]
set_input_delay {*}$adc_side -max 4.00 [get_ports {scan_in[0]}]
set_output_delay {*}$adc_side -min 0.00 [get_ports {scan_out[0]}]
set_output_delay {*}$adc_side -max 4.00 [get_ports {scan_out[0]}]
set_input_delay {*}$core_side -min 0.00 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_side -max 3.76 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_side -min 0.00 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_side -max 3.76 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]

# asynchronous resets
# each reset is released through its own reset synchronizer, so the port only
# needs a bound on its skew to the synchronizers and no hold check
set reset_ports [get_ports {adc_rst_n core_rst_n}]
set_max_delay 7.5 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# crossings between adc_dclk and core_clk
# gray pointers, toggles and held descriptors cross through synchronizers,
# so each path needs a bound on its delay and no hold check
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks adc_dclk] -to [get_clocks core_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_dclk]
set_false_path -hold -from [get_clocks adc_dclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_dclk]
