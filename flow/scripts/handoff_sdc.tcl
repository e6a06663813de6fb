# Constraints of the routed block in one mode, with resolved port budgets

proc read_list {path} {
    set file [open $path]
    set items [split [string trim [read $file]] \n]
    close $file
    return $items
}

set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_SRC)/final.odb
foreach lib [read_list $::env(KIT_DIR)/lib_SS.list] {
    read_liberty $lib
}

# read the mode as sign-off does, on the extracted wires and the built tree
# The port budgets count from the registers' mean clock arrival at SS. write_sdc gives them as
# numbers against a reference register, so the top needs no helper procedure to read them.
# HANDOFF_MODE names the view (a mode, with the grade's suffix); the entry file sets mode itself
set view $::env(HANDOFF_MODE)
read_spef $::env(HANDOFF_DIR)/$::env(DESIGN).spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

# write them with the budgets resolved
write_sdc -digits 3 $::env(HANDOFF_DIR)/$::env(DESIGN)_$view.sdc
