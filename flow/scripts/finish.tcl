# Finish: filler cells, final database, DEF and netlist

set stage_input $::env(FLOW_DIR)/eco.odb
set stage_corners {SS FF}
source flow/scripts/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# fill every gap in the rows, taps kept, and tie the fillers to the supplies
# The single-site filler is barred from logic by the layout's cell list, not from the rows.
unset_dont_use $::env(FILL_CELLS)
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# count the routing rule violations left with the fillers in
drt::check_drc -output_file $::env(FLOW_DIR)/final_drc.rpt

# save the stage before extraction, which drops the router's patches
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v

set report_stage final
source flow/scripts/reports.tcl
