# Settings of the derivative in the narrow outline (make LAYOUT=narrow)

# read after flow/flow.mk: a setting that a later makefile also sets needs override
NARROW_DIR = build/narrow

export OUTLINE = narrow
export KIT_DIR = $(NARROW_DIR)/kit
export SYN_DIR = $(NARROW_DIR)/syn
export FLOW_DIR = $(NARROW_DIR)/flow
export NETLIST = $(SYN_DIR)/dcmp.v

# the patched RTL of make eco-src, on the base's constraints
RTL_FILES = $(PATCH_RTL_FILES)
override SYNTH_DEPS = eco-src

# threads: in every stage key; with the base's 8, both layouts fit 15 cores in make ci
PNR_THREADS = 7
SYNTH_THREADS = 7

# hold repair on the kit's hold cells first, then on the list (flow/scripts/hold_repair.tcl); setup
# repair and buffering keep the list
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# hold margin: 6 ps for the chip plus the flow-to-sign-off spread, rounded up (make check-hold-margin)
export HOLD_MARGIN = 8

# outline, fixed by the slot: core 2,552 sites by 406 rows, die 139.968 x 111.780 um
export FP_UTILIZATION = 0.60
export FP_ASPECT = 1.257
export FP_CORE_WIDTH = 137.808
export FP_CORE_HEIGHT = 109.620

# channels of the lane columns west to east (lane 1's widest), and of the return buffer
export FP_LANE_CHANNELS = 8 10.5 7 6
export FP_RBUF_CHANNEL = 10
# the rest of the width: the bands alike; the other 10% (about 1 um) a gap without rows before the
# return buffer
export FP_WEST_SHARE = 0.45
export FP_EAST_SHARE = 0.45

# spare cover: the ports count as cells (their buffers come after the spares); a cluster takes two
# rows where its nearest whole row piece is over 2 um away
export SPARE_COVER_PORTS = 1
export SPARE_SPLIT_AT = 2

# units of the timing reports: the base's and the lane command registers
export UNIT_GROUPS = input u_in.* header u_hdr.* extractor u_extract.* lane g_lane* \
    lane_command g_lane*.u_lane.command* return_buffer u_rbuf.* apb u_apb.* pass_through u_pt.*

# sign-off configuration of the early run and the layout checks: the grade it closes at
override SIGNOFF_CONFIG = signoff/dcmp_narrow_fast.toml
override SO_LAYOUT_OUT = $(NARROW_DIR)/so-layout

# checks and reports
override CHECK_DIR = $(NARROW_DIR)/checks
override RELEASE_REPORT = $(NARROW_DIR)/release/compliance.rpt
override CENSUS_DIR = $(NARROW_DIR)/census
override EQUIV_DIR = $(NARROW_DIR)/verif/equiv
override SCAN_DIR = $(NARROW_DIR)/verif/scan
override XPROP_DIR = $(NARROW_DIR)/verif/xprop
override SPARE_PICTURE_PNG = $(NARROW_DIR)/flow/spares.png
override README_PICTURE = doc/figures/narrow_layout.png

# hand-off views, from its own routed layout
override HANDOFF_DEPS = gds
override export HANDOFF_SRC = $(FLOW_DIR)
override export HANDOFF_DIR = $(NARROW_DIR)/handoff
override export HANDOFF_RUN = $(NARROW_DIR)/handoff-run
override VIEWS_DIR = views/narrow
