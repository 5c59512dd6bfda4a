source /opt/signoff/sdc.tcl

set scan_period 40.000

# scan clock
# in shift the top drives scan_clk into both clock ports, and lands it on
# adc_dclk within 0.3 ns of core_clk in either order. Each port has a clock
# of its own, and the one on adc_dclk takes the window as source latency,
# so that every path between the two trees is timed across it.
create_clock -name scan_clk -period $scan_period [get_ports core_clk]
create_clock -name scan_adc_clk -period $scan_period [get_ports adc_dclk]
set_clock_uncertainty -setup 1.2000 [get_clocks {scan_clk scan_adc_clk}]
set_clock_uncertainty -hold 0.050 [get_clocks {scan_clk scan_adc_clk}]
set shift_pin_window 0.300
set_clock_latency -source -early [expr {-$shift_pin_window}] [get_clocks scan_adc_clk]
set_clock_latency -source -late $shift_pin_window [get_clocks scan_adc_clk]

# shift mode
# test_mode holds the reset synchronizers released while shifting
set_case_analysis 1 [get_ports test_mode]
# scan_en high opens every clock gate and makes every scan flop take SCD
set_case_analysis 1 [get_ports scan_en]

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

# scan ports
set scan_side [at_mean_arrival scan_clk]
set_input_delay {*}$scan_side -min 0.00 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_side -max 8.00 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_side -min 0.00 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_side -max 8.00 [get_ports {scan_out[*]}]

# functional ports
# they hold still while shifting, and a budget on scan_clk keeps every path
# through them timed
set func_inputs [get_ports {adc_data[*] ts_sync run rec_ready cfg_addr[*] cfg_wdata[*] cfg_write cfg_select}]
set func_outputs [get_ports {idle rec_data[*] rec_valid cfg_rdata[*] evt_window evt_drop evt_cluster}]
set_input_delay {*}$scan_side -min 0.00 $func_inputs
set_input_delay {*}$scan_side -max 8.00 $func_inputs
set_output_delay {*}$scan_side -min 0.00 $func_outputs
set_output_delay {*}$scan_side -max 8.00 $func_outputs

# asynchronous resets
# the resets are not pulsed while shifting, but their paths into the
# synchronizers keep a bound and no hold check as in func
set reset_ports [get_ports {adc_rst_n core_rst_n}]
set_max_delay 7.5 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
