# Flow settings by stage

export DESIGN = dcmp
export KIT_DIR = build/kit
export SYN_DIR = build/syn
export FLOW_DIR = build/flow
export NETLIST = $(SYN_DIR)/dcmp.v
# The layout closes at the 1.15 GHz grade's 869 ps; the 1.06 GHz grade is a slower bin of the same
# layout (flow/constraints/dcmp.sdc takes the grade's period as its one variable).
export SDC_FUNC = flow/constraints/func_fast.sdc
export SDC_SHIFT = flow/constraints/shift_fast.sdc
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT) flow/constraints/dcmp.sdc
RTL_FILES = $(sort $(wildcard rtl/*.v))

# library set
LIBSET_VT = L R SL
LIBSET_CORNERS = SS TT FF
LIBSET_MACROS = fakeram7_256x32 fakeregfile_64x64
LIBSET_WITHDRAWN = fakeram_256x64
LIBSET_MODELS = tb/macros

# layers and cells of every layout stage
# FAx1, the only full adder, took 100 to 130 ps a stage on the header's prefix sum at SS, so it is barred.
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7
export LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* FAx1* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL

# floorplan: outline at 54%, 1.4:1 with north and south the long edges
export FP_UTILIZATION = 0.54
export FP_ASPECT = 1.4
# The outline is fixed at RTL freeze: the core that 54% and 1.4:1 gave the netlist of commit aa3885f.
# Later netlists keep it, and check-floorplan holds their starting utilisation to 54% within a point.
export FP_CORE_WIDTH = 153.468
export FP_CORE_HEIGHT = 109.620
export FP_MARGIN = 1.08
export FP_BAND = 3.0
# The centre band holds the extractor and the header: 1,090 um2 of cells at the first synthesis of the
# RTL, which need 15 um at 70% density over the 107 um of the dictionary rows.
export FP_CENTRE_MIN = 15
export FP_LANE_CHANNEL = 10
export FP_RBUF_CHANNEL = 10
export FP_WEST_SHARE = 0.4
export FP_EAST_SHARE = 0.4
# Macros whose M1 to M4 obstructions face each other stand at least 0.072 um apart, the spacing of wide M4.
export FP_MACRO_GAP = 0.08
export FP_HALO_X = 0.5
export FP_HALO_Y = 0.54
# A density limit in the channels left them empty, so that the lanes' registers moved away from their
# macros; no limit is set.
export FP_CHANNEL_DENSITY = 0
export PT_NORTH_CELLS = u_pt.*stage1*
export PT_SOUTH_CELLS = u_pt.*stage2*
export FP_PIN_CORNER = 3.0
export PIN_LAYER_WE = M4
export PIN_LAYER_NS = M5
export DICT_LANE_RE = lane\[([0-9]+)\]
export DICT_BANK_RE = u_bank([01])
export RBUF_RE = ram\[([0-9]+)\]
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
# Every cell needs a tap within 30 um along its wells; the check adds taps beyond 28 um.
export TAP_REACH = 28

# power grid
# The grid is built by a hook that also feeds the rails of row pieces ending far from the straps.
export PDN_HOOK = tools/hooks/power_grid.tcl
export PDN_M5_WIDTH = 0.12
export PDN_M5_SPACING = 0.072
export PDN_M5_PITCH = 5.4
export PDN_M5_OFFSET = 1.5
export PDN_M6_WIDTH = 0.288
export PDN_M6_SPACING = 0.096
export PDN_M6_PITCH = 5.4
export PDN_M6_OFFSET = 1.5
export PDN_M7_WIDTH = 0.544
export PDN_M7_SPACING = 0.16
export PDN_M7_PITCH = 10.8
export PDN_M7_OFFSET = 3.0
# The M8 and M9 mesh covers the whole core at 10.8 um, centred on it ("centre" sets the offset). At
# 21.6 um from one corner it left the east 15 um without M9 and the top 15 um without M8 (r14).
export PDN_M8_WIDTH = 1.6
export PDN_M8_SPACING = 1.6
export PDN_M8_PITCH = 10.8
export PDN_M8_OFFSET = centre
export PDN_M9_WIDTH = 1.6
export PDN_M9_SPACING = 1.6
export PDN_M9_PITCH = 10.8
export PDN_M9_OFFSET = centre
# M5 straps over the macros at 2.16 um cross each macro's M4 supply pins at least three times.
# The macro grids keep a halo inside the rows' halo, so that the rails beside a macro get their vias.
export PDN_MACRO_M5_PITCH = 2.16
export PDN_MACRO_M5_OFFSET = 0.5
export PDN_MACRO_HALO_X = 0.5
export PDN_MACRO_HALO_Y = 0.27

# scan chains: 14 on core_clk, 2 on apb_clk, ordered in serpentine bands
export SCAN_CHAINS_CORE = 14
export SCAN_CHAINS_APB = 2
export SCAN_BAND = 4.32

# placement
export PLACE_DENSITY = 0.60

# spare cells for metal-only changes (flow/scripts/spares.tcl), placed after the first global placement
# - reach: every functional cell within 15 um of a cluster (a regular grid of 21 um pitch would do on
#   an open core: 34 points); the macros cut the standard-cell area into channels and bands, and the
#   greedy cover takes 51 clusters here, the APB corner's included
# - a full cluster: two inverters, two buffers, one each of NAND2, NOR2, AND2, OR2, AOI21, OAI21, XOR2
#   and AO22 (the kit has no two-input multiplexer: AO22 with a spare inverter on one select serves),
#   two scan flops and the tie cell, 15 cells; where a reach cluster's disc held fewer than 200 cells
#   not yet covered, it takes the small mix: one inverter, buffer, NAND2, NOR2, AOI21 and OAI21, one
#   scan flop and the tie cell, 8 cells (those gates make any function of a small patch)
# - density: 4 more full clusters where the logic is densest, 7.5 um from the others
# On the netlist of release 1.2 this gives 55 clusters (22 full, 33 small) and 594 cells, about 2.3% of
# the placed cells; 2% would be about 500 cells, but the reach needs 51 clusters.
export SPARE_REACH = 15
export SPARE_FULL_CELLS = 200
export SPARE_DENSE_REACH = 7.5
export SPARE_DENSE_CLUSTERS = 4
export SPARE_GATES = INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
    NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R \
    AO22x1_ASAP7_75t_R
export SPARE_FLOPS = SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_SMALL_GATES = INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
export SPARE_SMALL_FLOPS = SDFHx1_ASAP7_75t_R
export SPARE_TIE = TIELOx1_ASAP7_75t_R

# units of the pipeline for the timing reports: name and cell pattern
export UNIT_GROUPS = input u_in.* header u_hdr.* extractor u_extract.* lane g_lane* return_buffer u_rbuf.* \
    apb u_apb.* pass_through u_pt.*
export READ_GROUPS = dictionary_read fakeram7_256x32 return_buffer_read fakeregfile_64x64

# clock trees: BUFx12-class buffers, trunks estimated on M5
# The slew aim is at SS; clock pins must stay under 60 ps at TT, which runs about a fifth faster.
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_MAX_SLEW = 65
export CTS_MAX_SKEW = 25
export CTS_MACRO_CLOCK_PINS = clk wclk rclk
# Each SRAM's clock buffer hangs this many buffers above the leaf net of its nearest register.
export CTS_MACRO_LEVELS = 1
# Every setup repair aims at 20 ps at 869 ps: the flow's view of mc_data[31:0] into the partial sums
# moved between +6.5 and +21 ps from one layout to the next with placement and repair alone, and the
# grade may not fall below release 1.2's +14.3 ps; at 10/5/5 ps sign-off read +10.8 ps on the same
# netlist where 20/20/20 ps gave +18.3 ps (runs/r45-base.rst).
export CTS_SETUP_MARGIN = 20
# options of the hold repair after the tree
export CTS_HOLD_ARGS =
# after the tree, each scan chain in falling order of clock arrival at FF, in bins of this many ps
# (flow/scripts/scan_order.tcl)
export CTS_SCAN_ORDER_BIN = 1

# port budgets: registers within this many ps of the mean arrival count as tied with it, and the flow
# takes the bound of the pick among them (flow/scripts/port_reference.tcl). The flow's and sign-off's
# mean arrivals at FF differed by 0.4 ps on r19's layout, and the register that sign-off took by 0.42 ps
# from the flow's mean.
export PORT_REFERENCE_TIE = 1.0

# hold margin of every repair, both corners: 7 ps
# - 1 ps for the flow's own wires and timer against sign-off's on register paths: on layout r26 the
#   flow read at least 7.3 ps where sign-off read 6.4 ps (runs/r27-signoff.rst). On port paths the
#   wires differed by up to 3.1 ps (r26; 0.45 ps on r23), which the bound on the reference register
#   covered there; the tie of that register is not in this part (PORT_REFERENCE_TIE).
# - 6 ps that the block keeps for the chip: flat timing of a block inside a chip reads its hold 4 to
#   6 ps worse than the block alone, and the upper end serves both instances.
# Sign-off's hold at FF must then show at least the 6 ps; the integration notes give it.
export HOLD_MARGIN = 7

# paths from port to port whose cells are placed between their pins (flow/scripts/port_paths.tcl)
export PORT_PATHS = mc_last>mc_ready

# input ports whose registers get a branch of their own for hold delay (flow/scripts/port_branches.tcl)
export PORT_BRANCH_INPUTS = mc_data*
export PORT_BRANCH_BUFFER = BUFx2_ASAP7_75t_R

# routing
export ROUTE_SETUP_MARGIN = 20
# options of the hold repair on the global routes
export ROUTE_HOLD_ARGS =

# fill and stream
# Fillers come in each threshold flavour that the rows hold. The kit's SRAM abstracts come with no
# layout, so their cells stay empty in the GDS.
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export GDS_ALLOW_EMPTY = fake.*

# ECO on the routed database
export ECO_ROUNDS = 3
export ECO_SETUP_MARGIN = 20
# The routed repair pads only the ends that miss the hold margin. Without -hold_missed_only it also
# pads ends that meet the margin, to keep slack in hand, once any end misses: on layout r35 two ends
# at 6.89 ps brought 763 hold buffers; with it, two resized cells met the margin (7.20 ps) and no
# buffer was added (runs/r45-base.rst). On r32 a false miss of the flow's timer on
# mc_last to mc_ready set it off (747 buffers); on r26 no end missed and it added none. The margin
# itself holds the flow-to-sign-off spread and the part kept for the chip (HOLD_MARGIN).
export ECO_HOLD_ARGS = -hold_missed_only
