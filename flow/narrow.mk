# Settings of the derivative: the product of release 1.3 (the patched RTL of eco/) laid out anew in the
# chip's narrower slot, 140.0 um wide and 111.780 um high, closed at the 1.15 GHz grade's 869 ps and sold
# in both grades from one layout, as the base
#
# make LAYOUT=narrow TARGET reads this file after flow/flow.mk; the base layout never reads it. Every
# setting here takes the place of the base's (those that later makefiles set carry the override mark),
# and every stage of the derivative builds under NARROW_DIR, build/narrow, so that building one layout
# redoes none of the other's stages. The stages and their scripts are the base's. A trial may set a
# layout setting and NARROW_DIR on make's command line.
NARROW_DIR = build/narrow

export OUTLINE = narrow
export KIT_DIR = $(NARROW_DIR)/kit
export SYN_DIR = $(NARROW_DIR)/syn
export FLOW_DIR = $(NARROW_DIR)/flow
export NETLIST = $(SYN_DIR)/dcmp.v

# the patched RTL (make eco-src copies rtl/ and applies eco/rtl.patch), synthesised and laid out at the
# 1.15 GHz grade's 869 ps with the base's constraints (SDC_FUNC, SDC_SHIFT of flow/flow.mk)
RTL_FILES = $(PATCH_RTL_FILES)
override SYNTH_DEPS = eco-src

# threads of every synthesis and layout stage of the derivative: results may depend on the count, so it is
# fixed here, for make ci and make signoff alike; the base keeps its 8 (tools/tools.mk), since its files
# must equal release 1.3's. 7 lets the two layouts' synthesis and placement run side by side on 15 cores.
PNR_THREADS = 7
SYNTH_THREADS = 7

# hold repair of the clock-tree and global-route stages on the kit's hold cells first, then on the
# layout's list for the ends that the hold cells left (flow/scripts/hold_repair.tcl); setup repair and
# buffering keep the list. On r57 and r59 the list's pass found no end left and, on the global routes,
# padded ends that met the margin narrowly, in hand (592 buffers on r59): that pass wants
# -hold_missed_only, which release 1.5 does not have
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# hold margin of every repair: 6 ps that the block keeps for the chip and the flow-to-sign-off spread,
# the largest over sign-off's worst hold path of each end class (make hold-spread), rounded up to the
# next ps: 1.03 ps on the SRAM pins of the first layout at 869 ps (r57), so 2 ps; the layout laid out
# with 8 ps (r59) measured 1.21 ps, and make signoff holds the margin to it (make check-hold-margin)
export HOLD_MARGIN = 8

# outline: the slot. Core 2,552 sites (137.808 um) by 406 rows (109.620 um), 1.08 um inside a die of
# 139.968 x 111.780 um. Its starting utilisation and aspect follow from the slot (specification,
# section "Derivative in the narrow outline"): (cells + macros) / core about 60%, 1.257:1.
export FP_UTILIZATION = 0.60
export FP_ASPECT = 1.257
export FP_CORE_WIDTH = 137.808
export FP_CORE_HEIGHT = 109.620

# width of the four lane columns' channels west to east, and of the return buffer's channel, sized
# from release 1.3's layout region by region and chosen among four routed trials (runs/r48-narrow.rst):
# the channels give 8.43 um of the 15.66 um; lane 1's column, whose mouth was the busiest of 1.3 (88%
# of its gcells' tracks on the mean at global route, on 10 um), widens to 10.5 um and keeps its mouth
# at 81%; the columns of lanes 2 and 3 (and 6 and 7), whose channels held 7 to 30% of their area in
# cells, narrow most
export FP_LANE_CHANNELS = 8 10.5 7 6
export FP_RBUF_CHANNEL = 10
# the rest of the width: west and east bands alike, and about 1 um of routing gap, without rows,
# between the last lane and the return buffer (its two sides have no pins)
export FP_WEST_SHARE = 0.45
export FP_EAST_SHARE = 0.45

# spare clusters by the base's rule: every functional cell within SPARE_REACH (15 um) of a cluster.
# - the cover at the first global placement counts the ports as cells at their pins: the placement
#   stage buffers the ports after the spares, and without them 122 cells, most of them port buffers
#   at the middle of the west and east edges, ended beyond 15 um (farthest 18.83 um; r48)
# - a full cluster is about 7 um long: in the 5.7 um edge bands and the narrow lane channels the
#   nearest row piece that held one whole lay up to 13 um from its place (a cluster of the east band
#   went into the return buffer's channel); where that piece lies more than 2 um away, the cluster
#   takes two rows
export SPARE_COVER_PORTS = 1
export SPARE_SPLIT_AT = 2

# units of the pipeline for the timing reports: the base's, and the lane command registers, into which
# the header's and the extractor's paths run through the channel mouths that the narrow outline
# threatens (the read path into the merge register, hl_word_q, is the base's dictionary_read)
export UNIT_GROUPS = input u_in.* header u_hdr.* extractor u_extract.* lane g_lane* \
    lane_command g_lane*.u_lane.command* return_buffer u_rbuf.* apb u_apb.* pass_through u_pt.*

# sign-off configuration that the early run and the layout checks read: the grade that the layout
# closes at, as the base's
override SIGNOFF_CONFIG = signoff/dcmp_narrow_fast.toml
override SO_LAYOUT_OUT = $(NARROW_DIR)/so-layout

# project checks and the release-compliance report of the derivative
override CHECK_DIR = $(NARROW_DIR)/checks
override RELEASE_REPORT = $(NARROW_DIR)/release/compliance.rpt
override CENSUS_DIR = $(NARROW_DIR)/census
override EQUIV_DIR = $(NARROW_DIR)/verif/equiv
override SCAN_DIR = $(NARROW_DIR)/verif/scan
override XPROP_DIR = $(NARROW_DIR)/verif/xprop
override SPARE_PICTURE_PNG = $(NARROW_DIR)/flow/spares.png
override README_PICTURE = doc/figures/narrow_layout.png

# hand-off views of the derivative, from its own routed layout, for both grades (the base's four
# constraint views)
override HANDOFF_DEPS = gds
override export HANDOFF_SRC = $(FLOW_DIR)
override export HANDOFF_DIR = $(NARROW_DIR)/handoff
override export HANDOFF_RUN = $(NARROW_DIR)/handoff-run
override VIEWS_DIR = views/narrow
