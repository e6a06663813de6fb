# ECO on the routed database: timing and limits on extracted wires

set stage_input $::env(FLOW_DIR)/route.odb
set stage_corners {SS FF}
source flow/scripts/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# extract the routed wires and read the constraints again on them, so that port budgets count from them
source $::env(EXTRACT_HOOK)
read_sdc $::env(SDC_FUNC)

# repair setup, hold and limits on extracted wires, and route the changes; hold delay goes on the
# register branches of input ports, not their trunks (flow/scripts/port_branches.tcl)
source flow/scripts/port_branches.tcl
set kept [port_branches::hold_trunks]
source $::env(ECO_HOOK)
port_branches::release $kept

# check the rules once more and save the stage
drt::check_drc -output_file $::env(FLOW_DIR)/eco_drc.rpt
write_db $::env(FLOW_DIR)/eco.odb

set report_stage eco
source flow/scripts/reports.tcl
