# Testbench runs on the RTL

BENCH_DIR = build/tb/bench
BENCH_THREADS = 4
BENCH_PERIOD_NS = 0.943
BENCH_JSON = python3 -c 'import json; d = json.load(open("design.json")); print("\n".join($(1)))'
BENCH_RTL = $(shell $(call BENCH_JSON,d["files"]))
BENCH_TB = $(shell $(call BENCH_JSON,d["bench"]["files"]))
BENCH_MODELS = tb/macros/fakeram7_256x32.v tb/macros/fakeregfile_64x64.v tb/ICGx1_ASAP7_75t_R.sv

.PHONY: bench

# build the bench once, then run every plusargs entry of design.json
# Verilator's own closing lines begin with "- " and are not the verdict.
bench: $(BENCH_DIR)/Vdcmp_tb
	@$(call BENCH_JSON,d["bench"]["plusargs"]) > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	    echo "== bench $$name"; \
	    start=$$(date +%s.%N); \
	    $(BENCH_DIR)/Vdcmp_tb $$args +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(BENCH_DIR)/$$name.log; \
	    end=$$(date +%s.%N); \
	    last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$name.log; then \
	        echo "== bench $$name passed in $$(awk "BEGIN { printf \"%.2f\", $$end - $$start }") s"; \
	    else \
	        echo "== bench $$name FAILED"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "== bench: $$failed runs failed"; \
	test $$failed -eq 0

# The kit's clock-gate model does not run in Verilator, so the bench
# builds with its own behavioural model of the cell.
$(BENCH_DIR)/Vdcmp_tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS) design.json tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(BENCH_THREADS) \
	    --output-split-cfuncs 1000 --output-groups $(BENCH_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --top-module dcmp_tb -Mdir $(BENCH_DIR) -o Vdcmp_tb \
	    $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

.PHONY: bench-contract

# the input contract check must fail, alone, when the memory controller holds
# beat 1 of a line through a core reset (test=stale breaks the contract on purpose)
bench-contract: $(BENCH_DIR)/Vdcmp_tb
	@$(BENCH_DIR)/Vdcmp_tb +test=stale +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/stale.log 2>&1; \
	errors=$$(grep -c '^ERROR ' $(BENCH_DIR)/stale.log); \
	if grep -q '^BENCH FAIL' $(BENCH_DIR)/stale.log && [ "$$errors" -eq 1 ] \
	    && grep -q '^ERROR 1 .*contract: mc_valid is high on the third edge of a core reset' $(BENCH_DIR)/stale.log; then \
	    grep '^stale:' $(BENCH_DIR)/stale.log; \
	    echo "bench-contract: pass: the contract check failed on the held beat, and nothing else failed"; \
	else \
	    tail -n 20 $(BENCH_DIR)/stale.log; \
	    echo "bench-contract: FAIL: test=stale did not fail on the contract check alone ($$errors errors)"; exit 1; \
	fi
