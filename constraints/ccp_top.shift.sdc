source /opt/signoff/sdc.tcl

set scan_period 40.000

# scan_clk
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 1.2000 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# shift mode
# test_mode high makes u_core_clk_mux, u_adc_clk_mux, u_link_clk_mux and
# u_ctl_clk_mux pass scan_clk to every root, and holds the reset
# synchronizers released
set_case_analysis 1 [get_ports test_mode]
# scan_en high opens every clock gate and makes every scan flop take SCD
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ports
# every port but the scan clock and the mode pins has 8.0 ns each way on
# scan_clk, functional ports too, since they may move while shifting
set scan_side [at_mean_arrival scan_clk]
set reset_ports [get_ports {core_rst_n adc_rst_n link_rst_n}]
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {scan_clk test_mode scan_en core_rst_n adc_rst_n link_rst_n}} {
    lappend inputs $port
  }
}
set_input_delay {*}$scan_side -min 0.00 $inputs
set_input_delay {*}$scan_side -max 8.00 $inputs
set_output_delay {*}$scan_side -min 0.00 [all_outputs]
set_output_delay {*}$scan_side -max 8.00 [all_outputs]

# asynchronous resets
# the resets are held while shifting, but their paths into the reset
# synchronizers keep a bound and no hold check as in func
set_max_delay 7.5 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
