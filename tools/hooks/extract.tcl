# Extraction that timing takes at once

# extract the routed wires with the kit's rules
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
