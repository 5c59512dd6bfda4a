include = "signoff/ccp_top.limits.toml"
design = "designs/ccp_top.json"

[vars]
stage = "6_final"

[files]
synth = "build/ccp_top/flow/results/ihp-sg13g2/ccp_top/base/1_2_yosys.v"
odb = "build/ccp_top/flow/results/ihp-sg13g2/ccp_top/base/$stage.odb"
gds = "build/ccp_top/flow/results/ihp-sg13g2/ccp_top/base/$stage.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "ccp_channel"
lef = "build/ccp_channel/views/ccp_channel.lef"
gds = "build/ccp_channel/views/ccp_channel.gds"
lib = { slow = "build/ccp_channel/views/ccp_channel_slow.lib", typical = "build/ccp_channel/views/ccp_channel_typ.lib", fast = "build/ccp_channel/views/ccp_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ccp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccp_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the scan ports and ties scan_out low"

# in func the scan ports are timed on the clock of their chain
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.76]
output_ns = [0.0, 3.76]
