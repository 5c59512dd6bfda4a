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
