include = "signoff/ccp_channel.limits.toml"
design = "designs/ccp_channel.json"

[files]
synth = "build/ccp_channel/flow/results/ihp-sg13g2/ccp_channel/base/1_2_yosys.v"
odb = "build/ccp_channel/flow/results/ihp-sg13g2/ccp_channel/base/6_final.odb"
gds = "build/ccp_channel/flow/results/ihp-sg13g2/ccp_channel/base/6_final.gds"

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
