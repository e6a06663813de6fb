# Abstract LEF of the routed block

set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_SRC)/final.odb

# block each layer that the block uses, and keep the pins' own shapes
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN).lef
