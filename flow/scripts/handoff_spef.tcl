# Parasitics of the routed block

set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_SRC)/final.odb

# extract the routed wires with the kit's rules
# The rules hold one model, so one SPEF serves every corner.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(HANDOFF_DIR)/$::env(DESIGN).spef
