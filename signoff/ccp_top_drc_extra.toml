include = "signoff/ccp_top_base.toml"
name = "ccp_top_drc_extra"
# the top's DRC with the kit's extra rules, run alone with --only drc
# (make top-drc-extra); every time-out is multiplied by 16
patience = 16

[decks]
extra_rules = true
