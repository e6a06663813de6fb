# Routing: global route, timing repair on its wires, detailed route

set stage_input $::env(FLOW_DIR)/cts.odb
set stage_corners {SS FF}
source flow/scripts/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# route on the gcell grid; an overflow stops the stage
global_route -congestion_report_file $::env(FLOW_DIR)/groute_congestion.rpt -verbose

# repair limits, setup and hold on the global routes, then route the changes again
# The constraints are read again on these wires, so that port budgets count from them.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FUNC)
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
source flow/scripts/port_branches.tcl
port_branches::split
port_branches::clear_trunks
set kept [port_branches::hold_trunks]
source flow/scripts/hold_repair.tcl
hold_repair::run groute {*}$::env(ROUTE_HOLD_ARGS)
port_branches::release $kept
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(FLOW_DIR)/groute_congestion.rpt -verbose
write_db $::env(FLOW_DIR)/groute.odb

set report_stage groute
source flow/scripts/reports.tcl

# route in detail and check the rules
detailed_route -output_drc $::env(FLOW_DIR)/route_drc.rpt -verbose 1
write_db $::env(FLOW_DIR)/route.odb

set report_stage route
source flow/scripts/reports.tcl
