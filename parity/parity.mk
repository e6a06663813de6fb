# Source and bench of the derivative with a parity-protected dictionary

# build/parity/src holds rtl/ and tb/ with the ECO's patches, then parity/rtl.patch and
# parity/bench.patch; rtl/, tb/ and eco/ stay as they are
PARITY_RTL_PATCH = parity/rtl.patch
PARITY_BENCH_PATCH = parity/bench.patch
PARITY_OUT = build/parity
PARITY_SRC = $(PARITY_OUT)/src
PARITY_STAMP = $(PARITY_SRC)/patched.stamp
PARITY_DESIGNS = design_parity.json design_parity_fast.json
PARITY_THREADS = 4
PARITY_BENCH_DIR = $(PARITY_OUT)/bench
PARITY_RTL_FILES = $(shell $(call PATCH_JSON,design_parity.json,d["files"]))
PARITY_TB_FILES = $(shell $(call PATCH_JSON,design_parity.json,d["bench"]["files"]))
# the derivative's macro models: its own 256x34, the return buffer's and the clock gate as the bench's
PARITY_MODELS = parity/fakeram7_256x34.v tb/macros/fakeregfile_64x64.v tb/ICGx1_ASAP7_75t_R.sv

.PHONY: parity-src parity-bench

parity-src: $(PARITY_STAMP)
	@echo "parity-src: $(PARITY_SRC) holds the ECO's sources with $(PARITY_RTL_PATCH) and $(PARITY_BENCH_PATCH) applied"

# copy the ECO's patched sources, then apply both patches with no offset or fuzz
$(PARITY_STAMP): $(PATCH_STAMP) $(PARITY_RTL_PATCH) $(PARITY_BENCH_PATCH) parity/parity.mk
	@rm -rf $(PARITY_SRC)
	@mkdir -p $(PARITY_SRC)
	@cp -r $(PATCH_SRC)/rtl $(PATCH_SRC)/tb $(PARITY_SRC)/
	@for patch in $(abspath $(PARITY_RTL_PATCH) $(PARITY_BENCH_PATCH)); do \
	    log=$(PARITY_OUT)/$$(basename $$patch .patch)-patch.log; \
	    echo "parity-src: applying $$patch"; \
	    if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(PARITY_SRC) -i $$patch > $$log 2>&1 \
	        || grep -Eq 'offset|fuzz|FAILED|Reversed|Skipping' $$log; then \
	        cat $$log; \
	        echo "parity-src: FAIL: $$patch does not apply cleanly to the ECO's sources"; \
	        rm -rf $(PARITY_SRC); \
	        exit 1; \
	    fi; \
	done
	@touch $@

# Verilator keeps a binary whose inputs have the same content, so the binary is touched for make.
$(PARITY_BENCH_DIR)/Vdcmp_tb: $(PARITY_STAMP) $(PARITY_DESIGNS) $(PARITY_MODELS) tb/bench.mk
	@mkdir -p $(PARITY_BENCH_DIR)
	@echo "parity: building the derivative's bench in $(PARITY_BENCH_DIR)"
	nice verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(PARITY_THREADS) \
	    --output-split-cfuncs 1000 --output-groups $(PARITY_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --top-module dcmp_tb -Mdir $(PARITY_BENCH_DIR) -o Vdcmp_tb \
	    $(PARITY_RTL_FILES) $(PARITY_MODELS) $(PARITY_TB_FILES) > $(PARITY_BENCH_DIR)/build.log 2>&1 \
	    || { tail -n 40 $(PARITY_BENCH_DIR)/build.log; exit 1; }
	@touch $@

# every run of both design files at its core_clk period (943 ps, then 869 ps); a run passes as in
# tb/bench.mk
parity-bench: $(PARITY_BENCH_DIR)/Vdcmp_tb
	@runs=0; failed=0; \
	for design in $(PARITY_DESIGNS); do \
	    period=$$($(call PATCH_JSON,$$design,[str(d["clocks"][0]["period_ns"])])) || exit 1; \
	    logs=$(PARITY_BENCH_DIR)/$$period; \
	    mkdir -p $$logs; \
	    $(call PATCH_JSON,$$design,d["bench"]["plusargs"]) > $$logs/runs.txt || exit 1; \
	    while read -r args; do \
	        name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	        start=$$(date +%s.%N); \
	        $(PARITY_BENCH_DIR)/Vdcmp_tb $$args +period_ns=$$period < /dev/null > $$logs/$$name.log 2>&1; \
	        end=$$(date +%s.%N); \
	        last=$$(grep -v '^- ' $$logs/$$name.log | tail -n 1); \
	        runs=$$((runs + 1)); \
	        if [ "$$last" = "BENCH PASS" ] && ! grep -Eq '^(BENCH FAIL|%Error)' $$logs/$$name.log; then \
	            echo "== parity-bench $$name at $$period ns passed in $$(awk "BEGIN { printf \"%.2f\", $$end - $$start }") s"; \
	        else \
	            grep -E '^(ERROR|BENCH|%Error)' $$logs/$$name.log | head -n 20; \
	            echo "== parity-bench $$name at $$period ns FAILED (log $$logs/$$name.log)"; \
	            failed=$$((failed + 1)); \
	        fi; \
	    done < $$logs/runs.txt; \
	done; \
	echo "parity-bench: $$((runs - failed)) of $$runs runs passed on the derivative, $$failed failed"; \
	test $$runs -gt 0 -a $$failed -eq 0

# the input contract check of the derivative's bench must fail, alone, on test=stale (as make
# bench-contract on the base's bench)
.PHONY: parity-bench-contract
parity-bench-contract: $(PARITY_BENCH_DIR)/Vdcmp_tb
	@$(PARITY_BENCH_DIR)/Vdcmp_tb +test=stale +period_ns=$(BENCH_PERIOD_NS) > $(PARITY_BENCH_DIR)/stale.log 2>&1; \
	errors=$$(grep -c '^ERROR ' $(PARITY_BENCH_DIR)/stale.log); \
	if grep -q '^BENCH FAIL' $(PARITY_BENCH_DIR)/stale.log && [ "$$errors" -eq 1 ] \
	    && grep -q '^ERROR 1 .*contract: mc_valid is high on the third edge of a core reset' $(PARITY_BENCH_DIR)/stale.log; then \
	    grep '^stale:' $(PARITY_BENCH_DIR)/stale.log; \
	    echo "parity-bench-contract: pass: the contract check failed on the held beat, and nothing else failed"; \
	else \
	    tail -n 20 $(PARITY_BENCH_DIR)/stale.log; \
	    echo "parity-bench-contract: FAIL: test=stale did not fail on the contract check alone ($$errors errors)"; exit 1; \
	fi
