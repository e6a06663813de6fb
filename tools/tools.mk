# Tools of the flow and their options

# synthesis
SYNTH = gatesyn
SYNTH_THREADS = 8
SYNTH_RUN = $(SYNTH) --run-record $(SYN_DIR)/synth.run.json tools/synth.tcl

# layout
PNR = laypnr
PNR_THREADS = 8
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -no_splash -exit

# simulation and equivalence
SIM = poppy
EQUIV = eqcheck

# hook of the layout reports
export ROUTABILITY_HOOK = tools/hooks/routability.tcl

# stream to GDS
STREAM = klayout

# hooks of the clock tree, extraction and routed repair
export CTS_HOOK = tools/hooks/clock_tree.tcl
export EXTRACT_HOOK = tools/hooks/extract.tcl
export ECO_HOOK = tools/hooks/routed_repair.tcl
