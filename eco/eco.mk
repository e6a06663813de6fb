# Functional change of release 1.3 on a patched copy of the RTL and bench

# The frozen rtl/ and the locked tb/ stay as they are: both patches apply to a copy in build/eco/src,
# and every output of these targets stays under build/eco.
PATCH_RTL = eco/rtl.patch
PATCH_BENCH = eco/bench.patch
PATCH_OUT = build/eco
PATCH_SRC = $(PATCH_OUT)/src
PATCH_STAMP = $(PATCH_SRC)/patched.stamp
PATCH_DESIGNS = design_eco.json design_eco_fast.json
# the ECO's sign-off configurations: each names its design file, whose bench runs the locked runs
# (twelve, the most that a design file's bench may hold), and an extra bench with the added run
PATCH_CONFIGS = signoff/dcmp_eco.toml signoff/dcmp_eco_fast.toml
# the runs of a configuration: its design file's plusargs, then those of its extra benches
PATCH_RUNS = python3 -c 'import json, sys, tomllib; c = tomllib.load(open(sys.argv[1], "rb")); \
    d = json.load(open(c["design"])); \
    print("\n".join(d["bench"]["plusargs"] + [a for b in c.get("extra_bench", []) for a in b["plusargs"]]))' $(1)
PATCH_DESIGN_OF = python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["design"])' $(1)
PATCH_THREADS = 4
PATCH_BENCH_DIR = $(PATCH_OUT)/bench
PATCH_BASE_DIR = $(PATCH_OUT)/bench-base
PATCH_SYN_DIR = $(PATCH_OUT)/syn

# read a list from a design file: $(1) the file, $(2) a Python expression on d
PATCH_JSON = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join($(2)))' $(1)
PATCH_RTL_FILES = $(shell $(call PATCH_JSON,design_eco.json,d["files"]))
PATCH_TB_FILES = $(shell $(call PATCH_JSON,design_eco.json,d["bench"]["files"]))
PATCH_MODELS = $(addprefix $(PATCH_SRC)/,$(BENCH_MODELS))

.PHONY: eco-src eco-bench eco-bench-base eco-synth

# copy rtl/ and tb/, then apply both patches with no offset or fuzz
eco-src: $(PATCH_STAMP)
	@echo "eco-src: $(PATCH_SRC) holds rtl/ and tb/ with $(PATCH_RTL) and $(PATCH_BENCH) applied"

$(PATCH_STAMP): $(PATCH_RTL) $(PATCH_BENCH) $(wildcard rtl/* tb/* tb/macros/*) eco/eco.mk
	@rm -rf $(PATCH_SRC)
	@mkdir -p $(PATCH_SRC)
	@cp -r rtl tb $(PATCH_SRC)/
	@for patch in $(abspath $(PATCH_RTL) $(PATCH_BENCH)); do \
	    log=$(PATCH_OUT)/$$(basename $$patch .patch)-patch.log; \
	    echo "eco-src: applying $$patch"; \
	    if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(PATCH_SRC) -i $$patch > $$log 2>&1 \
	        || grep -Eq 'offset|fuzz|FAILED|Reversed|Skipping' $$log; then \
	        cat $$log; \
	        echo "eco-src: FAIL: $$patch does not apply cleanly to rtl/ and tb/"; \
	        rm -rf $(PATCH_SRC); \
	        exit 1; \
	    fi; \
	    cat $$log; \
	done
	@touch $@

# build one bench: $(1) build folder, $(2) RTL files; the options are those of tb/bench.mk
# Verilator keeps a binary whose inputs have the same content, so the binary is touched for make.
define patch_bench_build
	@mkdir -p $(1)
	@echo "eco: building the patched bench in $(1)"
	nice verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(PATCH_THREADS) \
	    --output-split-cfuncs 1000 --output-groups $(PATCH_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --top-module dcmp_tb -Mdir $(1) -o Vdcmp_tb \
	    $(2) $(PATCH_MODELS) $(PATCH_TB_FILES) > $(1)/build.log 2>&1 \
	    || { tail -n 40 $(1)/build.log; exit 1; }
	@touch $(1)/Vdcmp_tb
endef

$(PATCH_BENCH_DIR)/Vdcmp_tb: $(PATCH_STAMP) $(PATCH_DESIGNS) tb/bench.mk
	$(call patch_bench_build,$(PATCH_BENCH_DIR),$(PATCH_RTL_FILES))

$(PATCH_BASE_DIR)/Vdcmp_tb: $(PATCH_STAMP) $(BENCH_RTL) design.json $(PATCH_DESIGNS) tb/bench.mk
	$(call patch_bench_build,$(PATCH_BASE_DIR),$(BENCH_RTL))

# run every run of each ECO configuration (its design file's and its extra bench's) at its design
# file's core_clk period (943 ps, then 869 ps)
# A run passes as in tb/bench.mk: its last line other than Verilator's is BENCH PASS, and no
# BENCH FAIL or %Error line appears.
eco-bench: $(PATCH_BENCH_DIR)/Vdcmp_tb
	@runs=0; failed=0; summary=""; \
	for config in $(PATCH_CONFIGS); do \
	    design=$$($(call PATCH_DESIGN_OF,$$config)) || exit 1; \
	    period=$$($(call PATCH_JSON,$$design,[str(d["clocks"][0]["period_ns"])])) || exit 1; \
	    logs=$(PATCH_BENCH_DIR)/$$period; \
	    mkdir -p $$logs; \
	    $(call PATCH_RUNS,$$config) > $$logs/runs.txt || exit 1; \
	    grep -qx '+test=apbheld' $$logs/runs.txt \
	        || { echo "eco-bench: FAIL: $$config runs no +test=apbheld"; exit 1; }; \
	    count=0; \
	    while read -r args; do \
	        name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	        echo "== eco-bench $$name at $$period ns"; \
	        start=$$(date +%s.%N); \
	        $(PATCH_BENCH_DIR)/Vdcmp_tb $$args +period_ns=$$period < /dev/null > $$logs/$$name.log 2>&1; \
	        end=$$(date +%s.%N); \
	        last=$$(grep -v '^- ' $$logs/$$name.log | tail -n 1); \
	        runs=$$((runs + 1)); \
	        count=$$((count + 1)); \
	        if [ "$$last" = "BENCH PASS" ] && ! grep -Eq '^(BENCH FAIL|%Error)' $$logs/$$name.log; then \
	            echo "== eco-bench $$name at $$period ns passed in $$(awk "BEGIN { printf \"%.2f\", $$end - $$start }") s"; \
	        else \
	            grep -E '^(ERROR|BENCH|%Error)' $$logs/$$name.log | head -n 20; \
	            echo "== eco-bench $$name at $$period ns FAILED (log $$logs/$$name.log)"; \
	            failed=$$((failed + 1)); \
	        fi; \
	    done < $$logs/runs.txt; \
	    summary="$${summary:+$$summary, }$$count at $$period ns"; \
	done; \
	echo "eco-bench: $$((runs - failed)) of $$runs runs passed on the patched RTL ($$summary), $$failed failed"; \
	test $$runs -gt 0 -a $$failed -eq 0

# the added run on the unpatched RTL must fail, on the held write alone, at both periods
PATCH_BASE_EXPECTED = ^ERROR [0-9]+ at cycle [0-9]+ \([0-9.]+ ns\): apbheld: (two words written|no pslverr):
eco-bench-base: $(PATCH_BASE_DIR)/Vdcmp_tb
	@status=0; \
	for design in $(PATCH_DESIGNS); do \
	    period=$$($(call PATCH_JSON,$$design,[str(d["clocks"][0]["period_ns"])])) || exit 1; \
	    log=$(PATCH_BASE_DIR)/apbheld-$$period.log; \
	    echo "== eco-bench-base test=apbheld at $$period ns on rtl/, expecting a failure"; \
	    $(PATCH_BASE_DIR)/Vdcmp_tb +test=apbheld +period_ns=$$period < /dev/null > $$log 2>&1; \
	    errors=$$(grep -c '^ERROR ' $$log); \
	    others=$$(grep '^ERROR ' $$log | grep -Evc '$(PATCH_BASE_EXPECTED)'); \
	    if grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log && ! grep -q '^%Error' $$log \
	        && [ "$$errors" -ge 1 ] && [ "$$others" -eq 0 ]; then \
	        grep -E '^(apbheld|ERROR|BENCH)' $$log; \
	        echo "eco-bench-base: pass at $$period ns: test=apbheld failed on rtl/ with $$errors expected errors and nothing else"; \
	    else \
	        tail -n 20 $$log; \
	        echo "eco-bench-base: FAIL at $$period ns: test=apbheld did not fail on the held write alone ($$errors errors, $$others others)"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# synthesis of the patched RTL as the synth target runs it, kept when its inputs are unchanged
eco-synth: lib $(PATCH_STAMP)
	@mkdir -p $(PATCH_SYN_DIR)
	@rtl="$$(ls $(PATCH_SRC)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')"; \
	key=$$({ cat $(STAMPS)/lib.key tools/synth.tcl tools/tools.mk $$rtl $(SDC_FILES); \
	    printf '%s\n' "$$rtl $(SDC_FUNC) $(SYNTH_THREADS) $(DESIGN)"; } | sha256sum | cut -c1-64); \
	if [ -s $(PATCH_SYN_DIR)/$(DESIGN).v ] && [ "$$(cat $(PATCH_SYN_DIR)/synth.key 2>/dev/null)" = "$$key" ]; then \
	    echo "eco-synth: inputs unchanged, keeping $(PATCH_SYN_DIR)/$(DESIGN).v"; \
	else \
	    rm -f $(PATCH_SYN_DIR)/synth.key; \
	    echo "eco-synth: synthesising the patched RTL into $(PATCH_SYN_DIR)"; \
	    nice $(SYNTH) --run-record $(PATCH_SYN_DIR)/synth.run.json tools/synth.tcl $(KIT_DIR) $(PATCH_SYN_DIR) \
	        $(SDC_FUNC) $(SYNTH_THREADS) $(DESIGN) $$rtl 2>&1 | tee $(PATCH_SYN_DIR)/synth.log \
	        && test -s $(PATCH_SYN_DIR)/$(DESIGN).v \
	        && echo $$key > $(PATCH_SYN_DIR)/synth.key \
	        || { echo "eco-synth: FAIL: no netlist in $(PATCH_SYN_DIR)"; exit 1; }; \
	fi
	@grep -m1 "^cells" $(PATCH_SYN_DIR)/counts.txt
