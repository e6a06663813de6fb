# Routability estimate of a placement

# estimate the routing demand without a global route
set routable [check_routability -allow_congestion -report_file $::env(FLOW_DIR)/congestion.rpt]
