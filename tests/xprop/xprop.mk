# Four-state reset check of the RTL and the synthesised netlist

XPROP_DIR = build/verif/xprop
XPROP_NETLIST = $(NETLIST)
XPROP_BENCH = tests/xprop/xprop_tb.sv
XPROP_MODELS = $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS)
XPROP_BAD_UNIT = rtl/dcmp_rbuf.v
XPROP_BAD_PATCH = tests/cases/xprop/rbuf_output_valid_unreset.patch

.PHONY: test-xprop test-xprop-bad

# run the bench on one design: $(1) name, $(2) design files
define xprop_run
	@echo "test-xprop: $(1)"
	@start=$$(date +%s.%N); \
	$(SIM_RUN) --top xprop_tb $(XPROP_MODELS) $(2) $(XPROP_BENCH) 2>&1 | tee $(XPROP_DIR)/$(1).log; \
	status=$${PIPESTATUS[0]}; \
	end=$$(date +%s.%N); \
	if [ $$status -ne 0 ] || ! tail -n 1 $(XPROP_DIR)/$(1).log | grep -q "^XPROP PASS"; then \
	    echo "test-xprop: $(1) FAILED"; exit 1; \
	fi; \
	echo "test-xprop: $(1) passed in $$(awk "BEGIN { printf \"%.1f\", $$end - $$start }") s"
endef

# the RTL, then the netlist of synthesis
test-xprop: $(SIM_CELL_MODELS)
	@mkdir -p $(XPROP_DIR)
	@test -f $(XPROP_NETLIST) || { echo "test-xprop: FAIL: $(XPROP_NETLIST) is missing"; exit 1; }
	$(call xprop_run,rtl,$(RTL_FILES))
	$(call xprop_run,netlist,$(XPROP_NETLIST))

# the RTL with one control flop left without reset: the bench must find lc_valid unknown
test-xprop-bad: $(SIM_CELL_MODELS)
	@mkdir -p $(XPROP_DIR)/bad
	@echo "test-xprop-bad: $(XPROP_BAD_UNIT) with $(XPROP_BAD_PATCH), expecting a failure"
	@cp $(XPROP_BAD_UNIT) $(XPROP_DIR)/bad/
	@patch --no-backup-if-mismatch -s $(XPROP_DIR)/bad/$(notdir $(XPROP_BAD_UNIT)) $(XPROP_BAD_PATCH) \
	    || { echo "test-xprop-bad: FAIL: the bad case no longer applies to $(XPROP_BAD_UNIT)"; exit 1; }
	@if $(SIM_RUN) --top xprop_tb $(XPROP_MODELS) $(filter-out $(XPROP_BAD_UNIT),$(RTL_FILES)) \
	    $(XPROP_DIR)/bad/$(notdir $(XPROP_BAD_UNIT)) $(XPROP_BENCH) > $(XPROP_DIR)/bad.log 2>&1; then \
	    cat $(XPROP_DIR)/bad.log; echo "test-xprop-bad: FAIL: the bench passed"; exit 1; \
	fi
	@grep "XPROP FAIL" $(XPROP_DIR)/bad.log | head -n 3
	@grep -q "^XPROP FAIL: at .*(end of reset): unknown lc_valid$$" $(XPROP_DIR)/bad.log \
	    || { echo "test-xprop-bad: FAIL: the bench failed for another reason"; exit 1; }
	@echo "test-xprop-bad: lc_valid found unknown as expected"
