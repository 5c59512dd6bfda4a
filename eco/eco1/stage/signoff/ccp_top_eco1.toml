include = "signoff/ccp_top.limits.toml"
design = "designs/ccp_top_eco1.json"
# the DRC deck's extra rules extra0 and extra4 ran past the 180-minute time-out on the
# whole top (ccp_top_route6), so every time-out is multiplied by 8
patience = 8

# The top's DRC runs the kit's main rules only, as a release of over 10,000 cells
# does: the extra rules extra0 and extra4 ran past the command's 180-minute time-out
# on ccp_top_route6, and a whole run of ccp_top_route8 with them was cut off by a
# machine stop, 2.5 hours in, before the run ended. The extra rules run on the
# channel's whole run.
[decks]
extra_rules = false

[vars]
stage = "6_final"

[files]
synth = "build/ccp_top/flow/results/ihp-sg13g2/ccp_top/eco1/1_2_yosys.v"
odb = "build/ccp_top/flow/results/ihp-sg13g2/ccp_top/eco1/$stage.odb"
gds = "build/ccp_top/flow/results/ihp-sg13g2/ccp_top/eco1/$stage.gds"

[frozen]
start = "build/ccp_top/flow/results/ihp-sg13g2/ccp_top/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = """revision 1.1 is a functional ECO on release 1.0's routed top. The cells under except are the
read-data gates of release 1.0's register file that drove response_data[2:0] into the bridge (the ID and
STATUS bits that the ECO changes) and the two repeaters inside that cone; the new cones replace them and
nothing else reads them, so the ECO removes them"""
except = [
  # old read-data gates of response_data[2:0]
  "u_regfile._733_", "u_regfile._734_", "u_regfile._740_", "u_regfile._742_", "u_regfile._743_",
  "u_regfile._744_", "u_regfile._746_", "u_regfile._747_", "u_regfile._748_", "u_regfile._749_",
  "u_regfile._751_", "u_regfile._752_", "u_regfile._753_", "u_regfile._754_", "u_regfile._755_",
  "u_regfile._756_", "u_regfile._757_", "u_regfile._758_", "u_regfile._759_", "u_regfile._760_",
  "u_regfile._761_", "u_regfile._762_", "u_regfile._763_", "u_regfile._764_", "u_regfile._765_",
  "u_regfile._766_", "u_regfile._768_", "u_regfile._769_", "u_regfile._770_", "u_regfile._771_",
  "u_regfile._772_", "u_regfile._773_", "u_regfile._774_",
  # repeaters inside the same cone
  "u_regfile.wire1214", "u_regfile.wire1215",
]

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
from = ["adc_rst_n", "core_rst_n", "link_rst_n"]
modes = ["func"]
reason = "each reset is released through a ccp_reset_sync in its own domain and, across each crossing, in the other domain too"

# ECO targets, derived from the netlist patch (see the specification, Revision 1.1)
[[goal]]
figure = "cells_added"
max = 45

[[goal]]
figure = "cells_removed"
max = 35

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 350
