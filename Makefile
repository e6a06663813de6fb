# Build of dcmp from synthesis to GDS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := flow

# the layout to build: base (flow/flow.mk); narrow, the derivative in the chip's narrower slot
# (flow/narrow.mk, every stage under build/narrow); or parity, the derivative with a parity-protected
# dictionary in the first outline (flow/parity.mk, every stage under build/parity)
LAYOUT ?= base
ifeq ($(LAYOUT),narrow)
LAYOUT_SETTINGS = flow/narrow.mk
else ifeq ($(LAYOUT),parity)
LAYOUT_SETTINGS = flow/parity.mk
else ifneq ($(LAYOUT),base)
$(error LAYOUT is base, narrow or parity, not $(LAYOUT))
endif

include tools/tools.mk
include flow/flow.mk
ifdef LAYOUT_SETTINGS
include $(LAYOUT_SETTINGS)
endif
include flow/handoff.mk
include tb/bench.mk
include tools/sim.mk
include tools/equiv.mk
include tests/scan/scan.mk
include tests/xprop/xprop.mk
include tests/range/range.mk
include tests/counter/counter.mk
include checks/checks.mk
include checks/sums.mk
include flow/census.mk
include eco/eco.mk
include parity/parity.mk
include eco/layout.mk
include tools/ci.mk
include flow/spread.mk

.PHONY: synth-unit run-stage hold-compare regions signoff model-check readme-picture flow layout lib synth floorplan fp pdn scan place picture cts route finish gds final-picture eco early \
    so-layout test-libset clean

STAMPS = $(FLOW_DIR)/stamps
# the two grades of the base layout: 1.06 GHz (signoff/dcmp.toml) and 1.15 GHz (signoff/dcmp_fast.toml),
# and the same two of the metal-only ECO on it (signoff/dcmp_eco.toml, signoff/dcmp_eco_fast.toml); the
# layout closes at the faster grade, which the layout checks and the early run judge
SIGNOFF_CONFIGS = signoff/$(DESIGN).toml signoff/$(DESIGN)_fast.toml signoff/$(DESIGN)_eco.toml \
    signoff/$(DESIGN)_eco_fast.toml
SIGNOFF_CONFIG = signoff/$(DESIGN)_fast.toml
KIT = $(FLOW_HOME)/platforms/asap7
VIEWER = openroad

# settings of one stage, as text for its key
settings = $(foreach name,$(sort $(filter $(1),$(.VARIABLES))),$(name)=$($(name)))

# run a stage only when the hash of its inputs differs from the one in its stamp; the thread counts
# are among the inputs, since the tools' results may depend on them
# $(1) stage, $(2) input files, $(3) settings text, $(4) output, $(5) command
define stage
	@mkdir -p $(STAMPS) $(FLOW_DIR)
	@key=$$({ cat $(2); printf '%s\n' '$(3)' 'threads $(SYNTH_THREADS) $(PNR_THREADS)'; } | sha256sum | cut -c1-64); \
	if [ -f $(4) ] && [ "$$(cat $(STAMPS)/$(1).key 2>/dev/null)" = "$$key" ]; then \
	    echo "== $(1): inputs unchanged, keeping $(4)"; \
	else \
	    rm -f $(STAMPS)/$(1).key; \
	    echo "== $(1): running"; \
	    $(5) && echo $$key > $(STAMPS)/$(1).key; \
	fi
endef

flow: place

# library set from the kit, without the withdrawn memory
lib:
	@mkdir -p $(STAMPS)
	@find $(KIT)/lef $(KIT)/lib $(KIT)/gds $(KIT)/verilog $(LIBSET_MODELS) -type f | sort | xargs sha256sum > $(STAMPS)/kit.sums
	$(call stage,lib,flow/scripts/libset.tcl $(STAMPS)/kit.sums,$(call settings,LIBSET_%),$(KIT_DIR)/lib_SS.list,\
	    tclsh flow/scripts/libset.tcl -kit $(KIT) -out $(KIT_DIR) -vt "$(LIBSET_VT)" -corners "$(LIBSET_CORNERS)" \
	    -macros "$(LIBSET_MACROS)" -withdrawn "$(LIBSET_WITHDRAWN)" -models "$(LIBSET_MODELS)")

# synthesis at the slow corner
SYNTH_DEPS =
synth: lib $(SYNTH_DEPS)
	@mkdir -p $(SYN_DIR)
	$(call stage,synth,$(STAMPS)/lib.key tools/synth.tcl tools/tools.mk $(RTL_FILES) $(SDC_FILES),$(RTL_FILES),\
	    $(NETLIST),$(SYNTH_RUN) $(KIT_DIR) $(SYN_DIR) $(SDC_FUNC) $(SYNTH_THREADS) $(DESIGN) $(RTL_FILES) \
	    2>&1 | tee $(SYN_DIR)/synth.log)

# synthesis with one module kept apart, for its area (cells.rpt lists it by module); the
# layout never takes this netlist: make synth-unit SYNTH_UNIT=dcmp_extract [UNIT_RTL="files"]
SYNTH_UNIT = dcmp_extract
UNIT_RTL = $(RTL_FILES)
UNIT_DIR = build/syn-unit/$(SYNTH_UNIT)
synth-unit: lib
	@mkdir -p $(UNIT_DIR)
	SYNTH_KEEP_UNIT=$(SYNTH_UNIT) $(SYNTH) --run-record $(UNIT_DIR)/synth.run.json tools/synth.tcl $(KIT_DIR) \
	    $(UNIT_DIR) $(SDC_FUNC) $(SYNTH_THREADS) $(DESIGN) $(UNIT_RTL) > $(UNIT_DIR)/synth.log 2>&1
	@grep "Chip area for module '.$(SYNTH_UNIT)'" $(UNIT_DIR)/cells.rpt \
	    || { echo "synth-unit: FAIL: no area of $(SYNTH_UNIT) in $(UNIT_DIR)/cells.rpt"; exit 1; }
	@awk '/^=== $(SYNTH_UNIT) ===/{unit=1} unit && /cells$$/{print "$(SYNTH_UNIT): " $$1 " cells, " $$2 " um2"; exit}' \
	    $(UNIT_DIR)/cells.rpt
	@grep -m1 "^cells" $(UNIT_DIR)/counts.txt

# floorplan, power grid and scan flops
floorplan: scan

fp: synth
	$(call stage,floorplan,$(STAMPS)/synth.key flow/scripts/setup.tcl flow/scripts/floorplan.tcl,\
	    $(call settings,FP_% PIN_% PT_% TAP_% DICT_% RBUF_% PDN_M5_% SIGNAL_% CLOCK_% LAYOUT_%),$(FLOW_DIR)/floorplan.odb,\
	    $(PNR_RUN) flow/scripts/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log)

pdn: fp
	$(call stage,pdn,$(STAMPS)/floorplan.key flow/scripts/pdn.tcl $(PDN_HOOK),$(call settings,PDN_%),$(FLOW_DIR)/pdn.odb,\
	    $(PNR_RUN) flow/scripts/pdn.tcl 2>&1 | tee $(FLOW_DIR)/pdn.log)

scan: pdn
	$(call stage,scan,$(STAMPS)/pdn.key flow/scripts/scan_swap.tcl,$(call settings,SCAN_%),$(FLOW_DIR)/scan.odb,\
	    $(PNR_RUN) flow/scripts/scan_swap.tcl 2>&1 | tee $(FLOW_DIR)/scan.log)

# global placement, scan chains, repair and detailed placement
place: scan
	$(call stage,place,$(STAMPS)/scan.key flow/scripts/place.tcl flow/scripts/spares.tcl flow/scripts/reports.tcl,\
	    $(call settings,PLACE_% SCAN_% UNIT_% READ_% SPARE_%),$(FLOW_DIR)/placed.def,\
	    $(PNR_RUN) flow/scripts/place.tcl 2>&1 | tee $(FLOW_DIR)/place.log)

# clock trees, then setup and hold repair at SS and FF
cts: place
	$(call stage,cts,$(STAMPS)/place.key flow/scripts/cts.tcl flow/scripts/reports.tcl flow/scripts/port_reference.tcl \
	    flow/scripts/port_paths.tcl flow/scripts/port_branches.tcl flow/scripts/scan_order.tcl \
	    flow/scripts/hold_repair.tcl $(CTS_HOOK),\
	    $(call settings,CTS_% HOLD_% PORT_%),$(FLOW_DIR)/cts.odb,\
	    $(PNR_RUN) flow/scripts/cts.tcl 2>&1 | tee $(FLOW_DIR)/cts.log)

# global route with repair on its wires, then detailed route
route: cts
	$(call stage,route,$(STAMPS)/cts.key flow/scripts/route.tcl flow/scripts/reports.tcl flow/scripts/port_branches.tcl \
	    flow/scripts/hold_repair.tcl $(EXTRACT_HOOK),$(call settings,ROUTE_% HOLD_% PORT_BRANCH_%),$(FLOW_DIR)/route.odb,\
	    $(PNR_RUN) flow/scripts/route.tcl 2>&1 | tee $(FLOW_DIR)/route.log)

# ECO on the routed database: repair on extracted wires, route and extract the changes again
eco: route
	$(call stage,eco,$(STAMPS)/route.key flow/scripts/eco.tcl flow/scripts/reports.tcl flow/scripts/port_branches.tcl \
	    $(ECO_HOOK),$(call settings,ECO_% HOLD_% PORT_BRANCH_%),$(FLOW_DIR)/eco.odb,\
	    $(PNR_RUN) flow/scripts/eco.tcl 2>&1 | tee $(FLOW_DIR)/eco.log)

# filler cells, final database, DEF and netlist
finish: eco
	$(call stage,finish,$(STAMPS)/eco.key flow/scripts/finish.tcl flow/scripts/reports.tcl,\
	    $(call settings,FILL_%),$(FLOW_DIR)/final.def,\
	    $(PNR_RUN) flow/scripts/finish.tcl 2>&1 | tee $(FLOW_DIR)/finish.log)

# GDS of the final DEF, cells kept as instances of the kit's layouts
gds: finish
	$(call stage,gds,$(STAMPS)/finish.key flow/scripts/gds.py,$(call settings,GDS_%),$(FLOW_DIR)/final.gds,\
	    $(STREAM) -zz -r flow/scripts/gds.py -rd def_file=$(FLOW_DIR)/final.def -rd out=$(FLOW_DIR)/final.gds \
	    -rd lyt=$(KIT)/KLayout/asap7.lyt -rd top=$(DESIGN) -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    -rd lefs="$$(realpath $$(cat $(KIT_DIR)/lef.list) | tr '\n' ' ')" \
	    -rd gds="$$(realpath $$(cat $(KIT_DIR)/gds.list) | tr '\n' ' ')" 2>&1 | tee $(FLOW_DIR)/gds.log)

# picture of the routed layout
final-picture: finish
	$(call stage,final-picture,$(STAMPS)/finish.key flow/scripts/picture.tcl,,$(FLOW_DIR)/final.png,\
	    PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(FLOW_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	    $(VIEWER) -no_splash -exit flow/scripts/picture.tcl 2>&1 | tee $(FLOW_DIR)/final-picture.log)

# small picture of the routed layout for the README, clock nets drawn
README_PICTURE = doc/figures/layout.png
readme-picture: finish
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(README_PICTURE) PICTURE_SMALL=1 QT_QPA_PLATFORM=offscreen \
	    $(VIEWER) -no_splash -exit flow/scripts/picture.tcl 2>&1 | tee $(FLOW_DIR)/readme-picture.log

# everything through the GDS and the routed picture
layout: gds final-picture

# one layout stage run by hand on the databases in FLOW_DIR, without its key, for experiments:
# make run-stage STAGE=cts FLOW_DIR=build/try
run-stage:
	@test -n "$(STAGE)" -a -f flow/scripts/$(STAGE).tcl || { echo "run-stage: name a stage, STAGE=cts"; exit 1; }
	$(PNR_RUN) flow/scripts/$(STAGE).tcl 2>&1 | tee $(FLOW_DIR)/$(STAGE).log

# hold from the pass-through inputs at FF, as the flow times it and on sign-off's parasitics with FF
# alone (flow/scripts/path_report.tcl): HC_LAYOUT holds final.odb, HC_SIGNOFF a sign-off run's folder
# (its parasitics/FF.spef)
HC_LAYOUT = $(FLOW_DIR)
HC_SIGNOFF = build/signoff/$(DESIGN)
HC_DIR = build/hold-compare
hold-compare:
	@mkdir -p $(HC_DIR)
	@test -f $(HC_LAYOUT)/final.odb -a -f $(HC_SIGNOFF)/parasitics/FF.spef || \
	    { echo "hold-compare: FAIL: $(HC_LAYOUT)/final.odb or $(HC_SIGNOFF)/parasitics/FF.spef is missing"; exit 1; }
	PR_PATHS=hold PR_SCAN_EN=free PR_ODB=$(HC_LAYOUT)/final.odb PR_CORNERS="SS FF" PR_SPEF= PR_OUT=$(HC_DIR)/flow.rpt \
	    $(PNR_RUN) flow/scripts/path_report.tcl > $(HC_DIR)/flow.log 2>&1
	@reference=$$(grep -P 'set_input_delay\t0\.000000\t-clock\tclocks:core_clk\t-min.*ports:pt_in_data\[0\]$$' \
	    $(HC_SIGNOFF)/timing/func/FF/sta.tsv | grep -oP 'pins:\K\S+'); \
	test -n "$$reference" || { echo "hold-compare: FAIL: no pt_in_data[0] reference in sign-off's table"; exit 1; }; \
	echo "hold-compare: sign-off counts pt_in_ budgets from $$reference"; \
	PR_PATHS=hold PR_SCAN_EN=free PR_ODB=$(HC_LAYOUT)/final.odb PR_CORNERS="SS FF" PR_SPEF= PR_REFERENCE="$$reference" \
	    PR_OUT=$(HC_DIR)/flow_pin.rpt $(PNR_RUN) flow/scripts/path_report.tcl > $(HC_DIR)/flow_pin.log 2>&1 && \
	PR_PATHS=hold PR_SCAN_EN=free PR_ODB=$(HC_LAYOUT)/final.odb PR_CORNERS="FF" PR_SPEF=$(HC_SIGNOFF)/parasitics/FF.spef \
	    PR_REFERENCE="$$reference" PR_OUT=$(HC_DIR)/signoff.rpt $(PNR_RUN) flow/scripts/path_report.tcl > $(HC_DIR)/signoff.log 2>&1
	@for view in flow flow_pin signoff; do \
	    printf '%-9s %s\n' $$view "$$(grep -m1 'slack (' $(HC_DIR)/$$view.rpt)"; done
	@grep -P '^slack\tmin\t\S+\t0\t\S+\tu_pt\S+\tpt_in' $(HC_SIGNOFF)/timing/func/FF/sta.tsv | sort -t$$'\t' -k5 -g \
	    | awk -F'\t' 'NR == 1 {printf "sign-off  %.2f ps, %s from %s\n", $$5 * 1000, $$6, $$7}' 

# cells and routing demand region by region (flow/scripts/regions.tcl): the bands, lane channels and
# their mouths, the gap and the return buffer's channel of a saved stage, global route by default
REGIONS_STAGE = groute
regions:
	REGIONS_ODB=$(FLOW_DIR)/$(REGIONS_STAGE).odb REGIONS_OUT=$(FLOW_DIR)/regions_$(REGIONS_STAGE).tsv \
	    REGIONS_GUIDES=$(FLOW_DIR)/regions_$(REGIONS_STAGE).guide $(PNR_RUN) flow/scripts/regions.tcl \
	    > $(FLOW_DIR)/regions_$(REGIONS_STAGE).log 2>&1 || { tail -n 20 $(FLOW_DIR)/regions_$(REGIONS_STAGE).log; exit 1; }
	@column -t -s $$'\t' $(FLOW_DIR)/regions_$(REGIONS_STAGE).tsv

# layout checks of sign-off on the final DEF, in a folder of their own
LAYOUT_CHECKS = slack,clocks,electrical,placement,routing,macros,grid
SO_LAYOUT_OUT = build/so-layout
so-layout: layout
	signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS) --out $(SO_LAYOUT_OUT) 2>&1 | tee $(SO_LAYOUT_OUT).log

# picture of the placed layout
picture: place
	$(call stage,picture,$(STAMPS)/place.key flow/scripts/picture.tcl,,$(FLOW_DIR)/place.png,\
	    PICTURE_DEF=$(FLOW_DIR)/placed.def PICTURE_PNG=$(FLOW_DIR)/place.png QT_QPA_PLATFORM=offscreen \
	    $(VIEWER) -no_splash -exit flow/scripts/picture.tcl 2>&1 | tee $(FLOW_DIR)/picture.log)

# constraints and taps of the placed layout, before routing
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def

# library set on a stale memory view: the check must fail
test-libset:
	@echo "test-libset: library set with a stale view of the withdrawn memory, expecting a failure"
	@if tclsh flow/scripts/libset.tcl -kit $(KIT) -out build/kit-test -corners SS -macros "$(LIBSET_MACROS)" \
	    -withdrawn "$(LIBSET_WITHDRAWN)" -models "$(LIBSET_MODELS)" -extra tests/cases/libset/stale_memories.lef \
	    2> build/kit-test.err; then \
	    echo "test-libset: FAIL: the library set passed with a withdrawn view in it"; exit 1; \
	fi
	@grep -q "withdrawn $(LIBSET_WITHDRAWN) remains in the set: LEF view tests/cases/libset/stale_memories.lef" build/kit-test.err \
	    || { cat build/kit-test.err; echo "test-libset: FAIL: the check failed for another reason"; exit 1; }
	@cat build/kit-test.err
	@echo "test-libset: 1 passed, 0 failed"

clean:
	rm -rf $(KIT_DIR) build/kit-test build/kit-test.err $(SYN_DIR) $(FLOW_DIR) $(HANDOFF_DIR) $(HANDOFF_RUN)

# reference model and the committed vectors
model-check:
	python3 model/dcmp_model.py selftest
	python3 model/dcmp_model.py selftest --parity
	python3 model/dcmp_model.py check tests/cases

# whole sign-off: every stage of the three layouts to GDS, the metal-only ECO on the base, the
# derivatives' layouts and views, release 1.3's and release 1.5's files against their checksums, the
# project's own checks, then the sign-off command on each of the eight configurations in turn, whole,
# and each derivative's hold margin against its spread; it fails if any run or check fails
# SIGNOFF_FLAGS: --record after a change that moves the main figures, --release for a release;
# NARROW_FAST_SIGNOFF_FLAGS and PARITY_FAST_SIGNOFF_FLAGS: a 1.15 GHz run's own, for a layout sold at
# 1.06 GHz alone
SIGNOFF_FLAGS =
NARROW_CONFIG = signoff/$(DESIGN)_narrow.toml
NARROW_FAST_CONFIG = signoff/$(DESIGN)_narrow_fast.toml
NARROW_FAST_SIGNOFF_FLAGS = $(SIGNOFF_FLAGS)
PARITY_CONFIG = signoff/$(DESIGN)_parity.toml
PARITY_FAST_CONFIG = signoff/$(DESIGN)_parity_fast.toml
PARITY_FAST_SIGNOFF_FLAGS = $(SIGNOFF_FLAGS)
ALL_SIGNOFF_CONFIGS = $(SIGNOFF_CONFIGS) $(NARROW_CONFIG) $(NARROW_FAST_CONFIG) $(PARITY_CONFIG) $(PARITY_FAST_CONFIG)
signoff: layout metal-eco eco-src eco-synth handoff bench eco-bench parity-bench parity-bench-contract
	$(MAKE) check-base-sums
	$(MAKE) LAYOUT=narrow layout handoff
	$(MAKE) check-narrow-sums
	$(MAKE) LAYOUT=parity layout handoff
	$(MAKE) model-check test-libset bench-contract checks check-grades test-checks test-xprop test-counter equiv
	$(MAKE) eco-bench-base test-metal-eco-compare test-metal-eco-gds test-census-spares test-base-sums test-narrow-sums
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) test-scan SCAN_NETLIST=$(FLOW_DIR)/final.v SCAN_REPORT=$(FLOW_DIR)/scan_chains_cts.rpt
	$(MAKE) test-scan SCAN_NETLIST=$(METAL_ECO_OUT)/final.v SCAN_REPORT=$(FLOW_DIR)/scan_chains_cts.rpt \
	    SCAN_DIR=build/verif/scan-eco
	$(MAKE) test-xprop XPROP_NETLIST=$(PATCH_SYN_DIR)/$(DESIGN).v XPROP_DIR=build/verif/xprop-eco \
	    RTL_FILES="$(PATCH_RTL_FILES)"
	$(MAKE) LAYOUT=narrow checks equiv test-xprop
	$(MAKE) LAYOUT=narrow equiv EQUIV_NETLIST=build/narrow/flow/final.v
	$(MAKE) LAYOUT=narrow test-scan SCAN_NETLIST=build/narrow/flow/final.v SCAN_REPORT=build/narrow/flow/scan_chains_cts.rpt
	$(MAKE) LAYOUT=parity checks test-checks-parity equiv test-xprop
	$(MAKE) LAYOUT=parity equiv EQUIV_NETLIST=build/parity/flow/final.v
	$(MAKE) LAYOUT=parity test-scan SCAN_NETLIST=build/parity/flow/final.v SCAN_REPORT=build/parity/flow/scan_chains_cts.rpt
	@status=0; \
	for config in $(ALL_SIGNOFF_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    flags="$(SIGNOFF_FLAGS)"; \
	    if [ $$config = $(NARROW_FAST_CONFIG) ]; then flags="$(NARROW_FAST_SIGNOFF_FLAGS)"; fi; \
	    if [ $$config = $(PARITY_FAST_CONFIG) ]; then flags="$(PARITY_FAST_SIGNOFF_FLAGS)"; fi; \
	    echo "== signoff: $$config $$flags"; \
	    signoff run $$config $$flags 2>&1 | tee build/signoff_$$name.log; \
	    if [ $${PIPESTATUS[0]} -ne 0 ]; then status=1; fi; \
	done; \
	for layout in narrow parity; do \
	    echo "== signoff: the $$layout derivative's hold margin against its spread on its 1.06 GHz run's parasitics"; \
	    $(MAKE) --no-print-directory LAYOUT=$$layout check-hold-margin 2>&1 | tee build/hold_margin_$$layout.log; \
	    if [ $${PIPESTATUS[0]} -ne 0 ]; then status=1; fi; \
	done; \
	$(MAKE) --no-print-directory LAYOUT=narrow test-hold-spread test-check-hold-margin 2>&1 | tee build/hold_margin_tests.log; \
	if [ $${PIPESTATUS[0]} -ne 0 ]; then status=1; fi; \
	for config in $(ALL_SIGNOFF_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    echo "signoff: $$name: $$(grep -h '^SIGNOFF' build/signoff_$$name.log | tail -n 1)"; \
	done; \
	for layout in narrow parity; do \
	    echo "signoff: $$layout: $$(grep -h '^CHECK hold-margin' build/hold_margin_$$layout.log || echo 'CHECK hold-margin: no verdict')"; \
	done; \
	exit $$status

