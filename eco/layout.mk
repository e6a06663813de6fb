# Metal-only ECO of release 1.3 on the signed-off base layout (eco/layout.rst)
#
# make metal-eco [METAL_ECO_BASE=build/flow] [METAL_ECO_OUT=build/metal-eco]
# The base is the layout that sign-off judges: METAL_ECO_BASE/final.odb and final.def, after the
# routed hold repair and the fill. The flow's routed repair stage is called eco; this change is the
# metal ECO, and all its settings are named METAL_ECO_*.
#   1. eco/metal_eco_logic.tcl   reconnect the spare cells, destroy the changed nets' wires
#   2. eco/metal_eco_route.tcl   route the changed nets alone, every other net held as special wiring
#      eco/splice_def.py         copy the changed nets' wiring into the patched DEF
#   3. eco/metal_eco_finish.tcl  check rules, wiring and antennas; write final.odb, .def, .v
#   4. GDS as the gds target streams it, and eco/compare_layers.py against the base (layers.txt)

METAL_ECO_BASE ?= build/flow
METAL_ECO_OUT ?= build/metal-eco
METAL_ECO_THREADS = 8
METAL_ECO_RUN = nice $(PNR) -threads $(METAL_ECO_THREADS) -no_splash -exit

# the change: the clock of the spare cluster, the slave, its register busy, and the input ports
METAL_ECO_CLOCK = apb_clk
METAL_ECO_SLAVE = u_apb.u_slave
METAL_ECO_BUSY = u_apb.u_slave.busy
METAL_ECO_PSEL = apb_psel
METAL_ECO_PENABLE = apb_penable
METAL_ECO_PADDR = apb_paddr[0]
METAL_ECO_SPARE_PREFIX = spare_
# cells that a port's buffer tree passes through: buffers and hold buffers, and inverters
METAL_ECO_BUFFER_CELLS = BUF* HB*
METAL_ECO_INVERTER_CELLS = INV*
# routing of the changed nets, and the checks
METAL_ECO_LAYERS = M2-M4
METAL_ECO_DRT_ITERATIONS = 64
METAL_ECO_MAX_DRC = 0
# layers that may change: the routing layers with the cuts between them, M1 for the V1 landings,
# and the layers of the changed nets' old wires (on the base, M2 to M4)
METAL_ECO_ALLOWED_LAYERS = M1 M2 M3 M4 V1 V2 V3
METAL_ECO_GDS_ALLOW_EMPTY = $(GDS_ALLOW_EMPTY)

export METAL_ECO_BASE METAL_ECO_OUT METAL_ECO_CLOCK METAL_ECO_SLAVE METAL_ECO_BUSY METAL_ECO_PSEL \
    METAL_ECO_PENABLE METAL_ECO_PADDR METAL_ECO_SPARE_PREFIX METAL_ECO_BUFFER_CELLS \
    METAL_ECO_INVERTER_CELLS METAL_ECO_LAYERS METAL_ECO_DRT_ITERATIONS METAL_ECO_MAX_DRC

# files that the target writes; removed before a run, so that no stale one survives a failure
METAL_ECO_FILES = logic.def logic.v changed_nets.txt marks.txt reconnect.txt route.guide route_drc.rpt \
    routed.def spliced.def final_drc.rpt final_antenna.rpt checks.txt final.odb final.def final.v final.gds \
    layers.txt logic.log route.log splice.log finish.log gds.log compare.log runtime.txt
METAL_ECO_LEF_ARGS = $$(sed 's/^/--lef /' $(KIT_DIR)/lef.list)

# when the base is the flow's own folder, its final stage comes first
METAL_ECO_DEPS = $(if $(filter $(FLOW_DIR),$(METAL_ECO_BASE)),finish)

# stream to GDS as the gds target does (add -rd def_file, out and lefs), and the guard on its log:
# a DEF whose vias the reader cannot find streams with warnings only, and such a warning fails
METAL_ECO_STREAM = $(STREAM) -zz -r flow/scripts/gds.py -rd lyt=$(KIT)/KLayout/asap7.lyt -rd top=$(DESIGN) \
    -rd allow_empty='$(METAL_ECO_GDS_ALLOW_EMPTY)' -rd gds="$$(realpath $$(cat $(KIT_DIR)/gds.list) | tr '\n' ' ')"
metal_eco_via_guard = ! grep -qi 'warning.*via' $(1) \
    || { echo "metal-eco: FAIL: the GDS lost vias: $$(grep -ci 'warning.*via' $(1)) warnings such as: $$(grep -im1 'warning.*via' $(1))"; false; }

.PHONY: metal-eco test-metal-eco-compare test-metal-eco-gds

metal-eco: $(METAL_ECO_DEPS)
	@test -s $(METAL_ECO_BASE)/final.odb -a -s $(METAL_ECO_BASE)/final.def \
	    || { echo "metal-eco: FAIL: no base layout $(METAL_ECO_BASE)/final.odb and final.def"; exit 1; }
	@test -s $(KIT_DIR)/lef.list -a -s $(KIT_DIR)/lib_SS.list -a -s $(KIT_DIR)/gds.list \
	    || { echo "metal-eco: FAIL: no library set in $(KIT_DIR) (make lib)"; exit 1; }
	@mkdir -p $(METAL_ECO_OUT)
	@cd $(METAL_ECO_OUT) && rm -f $(METAL_ECO_FILES)
	@date +%s > $(METAL_ECO_OUT)/start.time
	@echo "== metal-eco 1/4: logical edit on $(METAL_ECO_BASE)/final.odb"
	$(METAL_ECO_RUN) eco/metal_eco_logic.tcl 2>&1 | tee $(METAL_ECO_OUT)/logic.log
	@echo "== metal-eco 2/4: route the changed nets on $(METAL_ECO_LAYERS), every other net held"
	$(METAL_ECO_RUN) eco/metal_eco_route.tcl 2>&1 | tee $(METAL_ECO_OUT)/route.log
	python3 eco/splice_def.py --patched $(METAL_ECO_OUT)/logic.def --routed $(METAL_ECO_OUT)/routed.def \
	    --nets $(METAL_ECO_OUT)/changed_nets.txt $(METAL_ECO_LEF_ARGS) --out $(METAL_ECO_OUT)/spliced.def \
	    2>&1 | tee $(METAL_ECO_OUT)/splice.log
	@echo "== metal-eco 3/4: check and write the ECO layout"
	$(METAL_ECO_RUN) eco/metal_eco_finish.tcl 2>&1 | tee $(METAL_ECO_OUT)/finish.log
	@echo "== metal-eco 4/4: GDS and per-layer comparison with the base"
	$(METAL_ECO_STREAM) -rd def_file=$(METAL_ECO_OUT)/final.def -rd out=$(METAL_ECO_OUT)/final.gds \
	    -rd lefs="$$(realpath $$(cat $(KIT_DIR)/lef.list) | tr '\n' ' ')" 2>&1 | tee $(METAL_ECO_OUT)/gds.log
	@$(call metal_eco_via_guard,$(METAL_ECO_OUT)/gds.log)
	python3 eco/compare_layers.py $(METAL_ECO_BASE)/final.def $(METAL_ECO_OUT)/final.def $(METAL_ECO_LEF_ARGS) \
	    --allow "$(METAL_ECO_ALLOWED_LAYERS)" --out $(METAL_ECO_OUT)/layers.txt 2>&1 | tee $(METAL_ECO_OUT)/compare.log
	@echo "metal-eco: $$(wc -l < $(METAL_ECO_OUT)/reconnect.txt) pins reconnected, $$(wc -l < $(METAL_ECO_OUT)/changed_nets.txt) nets changed and rerouted" \
	    | tee $(METAL_ECO_OUT)/runtime.txt
	@cat $(METAL_ECO_OUT)/checks.txt | tee -a $(METAL_ECO_OUT)/runtime.txt
	@echo "metal-eco: done in $$(( $$(date +%s) - $$(cat $(METAL_ECO_OUT)/start.time) )) s; $(METAL_ECO_OUT) holds final.odb, final.def, final.gds, final.v, changed_nets.txt, layers.txt" \
	    | tee -a $(METAL_ECO_OUT)/runtime.txt

# compare_layers.py seen to fail: the base against itself with one cell moved by a site, against
# itself with one wire on M7 moved by a track, and against a DEF cut short. Each must fail as
# expected (1 for a change, 2 for an input it cannot read); the base against itself must pass.
METAL_ECO_TEST_DIR = $(METAL_ECO_OUT)/compare-test
test-metal-eco-compare:
	@test -s $(METAL_ECO_BASE)/final.def || { echo "test-metal-eco-compare: FAIL: no $(METAL_ECO_BASE)/final.def"; exit 1; }
	@rm -rf $(METAL_ECO_TEST_DIR)
	@mkdir -p $(METAL_ECO_TEST_DIR)
	@awk 'BEGIN { done = 0 } /^COMPONENTS/ { in_c = 1 } /^END COMPONENTS/ { in_c = 0 } \
	    in_c && !done && /\+ PLACED \( -?[0-9]+ -?[0-9]+ \)/ { match($$0, /\( -?[0-9]+ /); \
	    x = substr($$0, RSTART + 2, RLENGTH - 3); sub(/\( -?[0-9]+ /, "( " x + 54 " "); \
	    print "moved: " $$0 > "/dev/stderr"; done = 1 } { print }' \
	    $(METAL_ECO_BASE)/final.def > $(METAL_ECO_TEST_DIR)/moved.def
	@awk 'BEGIN { done = 0 } /^NETS/ { in_n = 1 } /^END NETS/ { in_n = 0 } \
	    in_n && !done && /NEW M7 \( -?[0-9]+ -?[0-9]+ \) \( \* -?[0-9]+ \)/ { match($$0, /\( -?[0-9]+ /); \
	    x = substr($$0, RSTART + 2, RLENGTH - 3); gsub(/\( -?[0-9]+ /, "( " x + 64 " "); \
	    print "rewired: " $$0 > "/dev/stderr"; done = 1 } { print }' \
	    $(METAL_ECO_BASE)/final.def > $(METAL_ECO_TEST_DIR)/rewired.def
	@head -n $$(( $$(wc -l < $(METAL_ECO_BASE)/final.def) / 2 )) $(METAL_ECO_BASE)/final.def > $(METAL_ECO_TEST_DIR)/cut.def
	@status=0; \
	for case in same:0:PASS moved:1:'moved 1,' rewired:1:'M7 .*CHANGED, NOT ALLOWED' cut:2:ERROR; do \
	    name=$${case%%:*}; rest=$${case#*:}; want=$${rest%%:*}; pattern=$${rest#*:}; \
	    def=$(METAL_ECO_TEST_DIR)/$$name.def; \
	    test $$name = same && def=$(METAL_ECO_BASE)/final.def; \
	    python3 eco/compare_layers.py $(METAL_ECO_BASE)/final.def $$def $(METAL_ECO_LEF_ARGS) \
	        --allow "$(METAL_ECO_ALLOWED_LAYERS)" > $(METAL_ECO_TEST_DIR)/$$name.log 2>&1; \
	    got=$$?; \
	    if [ $$got -eq $$want ] && grep -Eq "$$pattern" $(METAL_ECO_TEST_DIR)/$$name.log; then \
	        echo "test-metal-eco-compare: $$name: exit $$got as expected ($$(grep -Em1 "$$pattern" $(METAL_ECO_TEST_DIR)/$$name.log))"; \
	    else \
	        cat $(METAL_ECO_TEST_DIR)/$$name.log; \
	        echo "test-metal-eco-compare: FAIL: $$name: exit $$got, expected $$want with '$$pattern'"; \
	        status=1; \
	    fi; \
	done; \
	test $$status -eq 0 && echo "test-metal-eco-compare: pass"

# the GDS guard seen to fail: the ECO DEF streamed without the technology LEF loses its vias
test-metal-eco-gds:
	@test -s $(METAL_ECO_OUT)/final.def || { echo "test-metal-eco-gds: FAIL: no $(METAL_ECO_OUT)/final.def (make metal-eco)"; exit 1; }
	@mkdir -p $(METAL_ECO_TEST_DIR)
	@$(METAL_ECO_STREAM) -rd def_file=$(METAL_ECO_OUT)/final.def -rd out=$(METAL_ECO_TEST_DIR)/no-tech.gds \
	    -rd lefs="$$(realpath $$(grep -v tech $(KIT_DIR)/lef.list) | tr '\n' ' ')" > $(METAL_ECO_TEST_DIR)/no-tech.log 2>&1; \
	rm -f $(METAL_ECO_TEST_DIR)/no-tech.gds; \
	if $(call metal_eco_via_guard,$(METAL_ECO_TEST_DIR)/no-tech.log); then \
	    echo "test-metal-eco-gds: FAIL: a GDS streamed without the technology LEF passed the via guard"; exit 1; \
	else \
	    echo "test-metal-eco-gds: pass: the via guard failed a GDS streamed without the technology LEF"; \
	fi
