include = "signoff/ccp_top_base.toml"
# the DRC deck's extra rules extra0 and extra4 ran past the 180-minute time-out on the
# whole top (ccp_top_route6), so every time-out is multiplied by 8
patience = 8

# The top's DRC runs the kit's main rules only, as a release of over 10,000 cells
# does: the extra rules extra0 and extra4 ran past the command's 180-minute time-out
# on ccp_top_route6, and a whole run of ccp_top_route8 with them was cut off by a
# machine stop, 2.5 hours in, before the run ended. The extra rules run on the
# channel's whole run, and on the top in a run of its own (ccp_top_drc_extra.toml).
[decks]
extra_rules = false
