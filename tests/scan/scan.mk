# Scan flush of the stitched netlist

SCAN_NETLIST = $(FLOW_DIR)/placed.v
SCAN_REPORT = $(FLOW_DIR)/scan_chains.rpt
SCAN_DIR = build/verif/scan
SCAN_FILES = $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS)
SCAN_BENCH = tests/scan/scan_flush_tb.sv

# chain and flop whose scan input the bad case leaves open
SCAN_CUT_CHAIN = 5
SCAN_CUT_FLOP = middle

.PHONY: test-scan test-scan-bad

# trace the chains, then shift a pattern through all of them
test-scan: $(SIM_CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_NETLIST) && test -f $(SCAN_REPORT) \
	    || { echo "test-scan: FAIL: $(SCAN_NETLIST) or $(SCAN_REPORT) is missing"; exit 1; }
	@echo "test-scan: netlist $(SCAN_NETLIST), chains $(SCAN_REPORT)"
	@start=$$(date +%s.%N); \
	tclsh tests/scan/chains.tcl $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_DIR)/expect.txt $(SCAN_DIR)/order.txt \
	    || { echo "test-scan: FAIL: the chains do not trace as reported"; exit 1; }; \
	$(SIM_RUN) --top scan_flush_tb $(SCAN_FILES) $(SCAN_NETLIST) $(SCAN_BENCH) +expect=$(SCAN_DIR)/expect.txt \
	    2>&1 | tee $(SCAN_DIR)/flush.log; \
	status=$${PIPESTATUS[0]}; \
	end=$$(date +%s.%N); \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SCAN_DIR)/flush.log)" != "SCAN PASS: 16 chains flushed" ]; then \
	    echo "test-scan: FAIL"; exit 1; \
	fi; \
	echo "test-scan: passed in $$(awk "BEGIN { printf \"%.1f\", $$end - $$start }") s"

# flush a copy of the netlist with one chain cut: the bench must fail on that chain alone
test-scan-bad: $(SIM_CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	@echo "test-scan-bad: chain $(SCAN_CUT_CHAIN) cut at flop $(SCAN_CUT_FLOP), expecting a failure"
	@tclsh tests/scan/chains.tcl $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_DIR)/expect.txt $(SCAN_DIR)/order.txt > /dev/null \
	    || { echo "test-scan-bad: FAIL: the intact chains do not trace"; exit 1; }
	@tclsh tests/scan/cut_chain.tcl $(SCAN_NETLIST) $(SCAN_DIR)/order.txt $(SCAN_CUT_CHAIN) $(SCAN_CUT_FLOP) \
	    $(SCAN_DIR)/cut.v
	@if $(SIM_RUN) --top scan_flush_tb $(SCAN_FILES) $(SCAN_DIR)/cut.v $(SCAN_BENCH) \
	    +expect=$(SCAN_DIR)/expect.txt > $(SCAN_DIR)/flush_bad.log 2>&1; then \
	    cat $(SCAN_DIR)/flush_bad.log; echo "test-scan-bad: FAIL: the cut chain passed"; exit 1; \
	fi
	@grep "SCAN FAIL" $(SCAN_DIR)/flush_bad.log
	@test "$$(grep -c '^SCAN FAIL: chain' $(SCAN_DIR)/flush_bad.log)" = 1 \
	    && grep -q "^SCAN FAIL: chain $(SCAN_CUT_CHAIN):" $(SCAN_DIR)/flush_bad.log \
	    || { echo "test-scan-bad: FAIL: the bench failed for another reason"; exit 1; }
	@echo "test-scan-bad: the cut chain failed as expected"
