include = "signoff/ccp_channel.limits.toml"
design = "designs/ccp_channel.json"

[vars]
stage = "6_final"

[files]
synth = "build/ccp_channel/flow/results/ihp-sg13g2/ccp_channel/base/1_2_yosys.v"
odb = "build/ccp_channel/flow/results/ihp-sg13g2/ccp_channel/base/$stage.odb"
gds = "build/ccp_channel/flow/results/ihp-sg13g2/ccp_channel/base/$stage.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ccp_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccp_channel.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the scan ports and ties scan_out low"

# scan_clk as it reaches adc_dclk in shift: the shift constraints give that
# pin a clock of its own, so that the pin window stands as its latency
[[timing.clock]]
name = "scan_adc_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets of the partition, derived from the top's in the integration notes
[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [-0.4, 2.7]
against = "pin"

[[timing.port]]
name = "ts_sync"
modes = ["func"]
input_ns = [-0.4, 2.7]
against = "pin"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 3.76]
output_ns = [0.0, 3.76]

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 3.76]
output_ns = [0.0, 3.76]

[[timing.port]]
name = "run"
modes = ["func"]
input_ns = [0.0, 3.76]

[[timing.port]]
name = "idle"
modes = ["func"]
output_ns = [0.0, 3.76]

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 3.76]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.76]
output_ns = [0.0, 3.76]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# clock-domain crossings between adc_dclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["run"]
to = ["u_run_sync.stage1"]
reason = "the run bit is a static setting and reaches adc_dclk through two registers"

[[crossing]]
scheme = "synchroniser"
from = ["release_request", "u_ring_writer.drop_toggle", "u_ring_writer.head_gray", "u_ring_writer.release_ack", "u_ring_writer.window_toggle", "u_settings.pedestal", "u_settings.pretrigger", "u_settings.threshold", "u_trigger.run_settled"]
reason = "toggles and the Gray head pointer change one bit at a time; settings are static while running"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
to = ["u_adc_reset_sync.stage1", "u_adc_reset_sync.stage2", "u_core_cross_reset_sync.stage1", "u_core_cross_reset_sync.stage2"]
modes = ["func"]
reason = "adc_rst_n is released through a ccp_reset_sync on adc_dclk and, for the ring, another on core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_adc_cross_reset_sync.stage1", "u_adc_cross_reset_sync.stage2"]
modes = ["func"]
reason = "core_rst_n is released through a ccp_reset_sync on core_clk and, for the ring, another on adc_dclk"

[[crossing]]
scheme = "qualified"
from = ["u_release.release_hold"]
to = ["u_ring_writer.release_point"]
reason = "release is held unchanged from its request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring_writer.trigger_time", "u_ring_writer.window_q", "u_ring_writer.window_start"]
to = ["u_reader.g_entry[*].stored"]
reason = "the descriptor is held from its window toggle until the next window opens, at least 32 words later"
