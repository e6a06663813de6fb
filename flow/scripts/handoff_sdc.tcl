# Functional constraints of the routed block with resolved port budgets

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

# read the functional mode as sign-off does, on the extracted wires and the built tree
# The port budgets count from the registers' mean clock arrival at SS. write_sdc gives them as
# numbers against a reference register, so the top needs no helper procedure to read them.
read_spef $::env(HANDOFF_DIR)/$::env(DESIGN).spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# write them with the budgets resolved
write_sdc -digits 3 $::env(HANDOFF_DIR)/$::env(DESIGN).sdc
