# Settings of the derivative with a parity-protected dictionary (make LAYOUT=parity)

# read after flow/flow.mk: a setting that a later makefile also sets needs override
PARITY_DIR = build/parity

export OUTLINE = parity
export KIT_DIR = $(PARITY_DIR)/kit
export SYN_DIR = $(PARITY_DIR)/syn
export FLOW_DIR = $(PARITY_DIR)/flow
export NETLIST = $(SYN_DIR)/dcmp.v

# the derivative's RTL of make parity-src, on the base's constraints
RTL_FILES = $(PARITY_RTL_FILES)
override SYNTH_DEPS = parity-src

# threads: in every stage key
PNR_THREADS = 7
SYNTH_THREADS = 7

# memory set: the dictionary on fakeram7_256x34, with the project's model of it
LIBSET_MACROS = fakeram7_256x34 fakeregfile_64x64
LIBSET_MODELS = parity/fakeram7_256x34.v tb/macros
export DICT_MACRO = fakeram7_256x34
override SIM_DICT_MODEL = parity/fakeram7_256x34.v
export READ_GROUPS = dictionary_read fakeram7_256x34 return_buffer_read fakeregfile_64x64

# hold repair on the kit's hold cells first, then on the list for the ends that still miss the margin
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_SECOND_MISSED_ONLY = 1

# hold margin: 6 ps for the chip plus the flow-to-sign-off spread over sign-off's 20 worst hold ends
# of each class, rounded up (make check-hold-margin); the largest, 5.99 ps on the first trial and
# 5.97 ps on the taken layout, is on the return buffer's write data
export HOLD_MARGIN = 12
override HS_ENDS = 20

# outline: the first outline's core and die (flow/flow.mk); with the wider macros the starting
# utilisation comes to 57.4%
export FP_UTILIZATION = 0.574

# channels of the lane columns west to east, and of the return buffer
# Lane 1's column, the busiest mouth, widens; the quiet columns of lanes 2 and 3 give 1 and 2 um.
export FP_LANE_CHANNELS = 10 10.5 9 8
export FP_RBUF_CHANNEL = 10

# spare cover: the ports count as cells (their buffers come after the spares); a cluster takes two
# rows where its nearest whole row piece is over 2 um away; the cover's radius keeps 1 um of the 15 um
# reach for the moves of legalisation, which took 23 cells of lane 2's channel to 17.37 um at 15 um
export SPARE_COVER_PORTS = 1
export SPARE_SPLIT_AT = 2
export SPARE_COVER = 14

# units of the timing reports: the base's and the lane command registers
export UNIT_GROUPS = input u_in.* header u_hdr.* extractor u_extract.* lane g_lane* \
    lane_command g_lane*.u_lane.command* return_buffer u_rbuf.* apb u_apb.* pass_through u_pt.*

# sign-off configuration of the early run and the layout checks: the grade it closes at
override SIGNOFF_CONFIG = signoff/dcmp_parity_fast.toml
override SO_LAYOUT_OUT = $(PARITY_DIR)/so-layout

# checks and reports
override CHECK_DIR = $(PARITY_DIR)/checks
override RELEASE_REPORT = $(PARITY_DIR)/release/compliance.rpt
override RELEASE_DESIGN = design_parity.json
override RELEASE_BENCH_LOG = $(PARITY_BENCH_DIR)/$(RELEASE_BENCH_PERIOD)/{run}.log
override CENSUS_DIR = $(PARITY_DIR)/census
override EQUIV_DIR = $(PARITY_DIR)/verif/equiv
override SCAN_DIR = $(PARITY_DIR)/verif/scan
override XPROP_DIR = $(PARITY_DIR)/verif/xprop
override SPARE_PICTURE_PNG = $(PARITY_DIR)/flow/spares.png
override README_PICTURE = doc/figures/parity_layout.png

# hand-off views, from its own routed layout
override HANDOFF_DEPS = gds
override export HANDOFF_SRC = $(FLOW_DIR)
override export HANDOFF_DIR = $(PARITY_DIR)/handoff
override export HANDOFF_RUN = $(PARITY_DIR)/handoff-run
override VIEWS_DIR = views/parity
