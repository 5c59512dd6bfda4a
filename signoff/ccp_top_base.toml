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

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (2'b00) or SLVERR (2'b10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is 32 bits wide at a word address, so the two byte-offset bits are not decoded"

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
reason = "the top's own chains are stitched after global placement; the RTL declares their scan ports and ties scan_out[19:16] low"

# in func the scan ports are timed on the clock of their chain
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.76]
output_ns = [0.0, 3.76]

# clock-domain crossings of the top; the channels synchronize their own inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_rdo_read.link_ready", "u_rdo_read.sent_gray", "u_rdo_write.held", "u_rdo_write.published_gray", "u_ts_reset.toggle"]
reason = "readout FIFO Gray pointers, the link-side release and its acknowledge, and the timestamp-reset toggle"

[[crossing]]
scheme = "other"
from = ["u_regfile.run"]
to = ["u_ch*.run"]
reason = "the channel passes its run input through two registers onto adc_dclk and back; proved by the channel's own crossings check"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_rst_n"]
to = ["u_ch*.core_rst_n", "u_ch*.adc_rst_n"]
reason = "raw resets enter the channel partitions, which release them through their own ccp_reset_sync in each domain"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
to = ["u_ts_adc_reset_sync.stage1", "u_ts_adc_reset_sync.stage2", "u_toggle_reset_sync.stage1", "u_toggle_reset_sync.stage2"]
modes = ["func"]
reason = "adc_rst_n is released through a ccp_reset_sync on adc_dclk and, for the timestamp-reset toggle, another on core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_ctl_reset_sync.stage1", "u_ctl_reset_sync.stage2", "u_core_link_reset_sync.stage1", "u_core_link_reset_sync.stage2", "u_link_ready_reset_sync.stage1", "u_link_ready_reset_sync.stage2"]
modes = ["func"]
reason = "core_rst_n is released through a ccp_reset_sync on core_clk, on ctl_clk and, for the readout FIFO, on link_clk"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_reset_sync.stage1", "u_link_reset_sync.stage2", "u_link_ready_reset_sync.stage1", "u_link_ready_reset_sync.stage2"]
modes = ["func"]
reason = "link_rst_n is released through a ccp_reset_sync on link_clk"
