# Liberty timing model of the routed block at one corner

proc read_list {path} {
    set file [open $path]
    set items [split [string trim [read $file]] \n]
    close $file
    return $items
}

set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_SRC)/final.odb

# load this corner alone, or the model takes the slow clock-to-output
set corner $::env(HANDOFF_CORNER)
foreach lib [read_list $::env(KIT_DIR)/lib_$corner.list] {
    read_liberty $lib
}

# time the functional mode on the extracted wires, the tree built
# The copy of the constraints has no set_driving_cell, since write_timing_model can count the clock
# port's driver into every arc.
read_spef $::env(HANDOFF_DIR)/$::env(DESIGN).spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# write the block as one cell
write_timing_model -library_name $::env(DESIGN)_$corner $::env(HANDOFF_DIR)/$::env(DESIGN)_$corner.lib
