# rebuffer chains left by the repair at global route. The buffers go outside
# incremental routing, which crashed in remove_buffers (GlobalRouter::removeNet),
# and the channel is routed globally again after the repair.
source $::env(CHANNEL_FLOW)/../rebuffer_chains.tcl
if {[ccp_rebuffer::remove_chains [ord::get_db_block]] > 0} {
  estimate_parasitics -global_routing
  ccp_rebuffer::repair $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  report_wns
  report_tns
  write_guides $::env(RESULTS_DIR)/route.guide
}
