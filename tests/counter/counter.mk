# Exactness of the event counter through its carries and its wrap

COUNTER_DIR = build/verif/counter
COUNTER_RTL = rtl/dcmp_counter.v
COUNTER_TB = tests/counter/counter_tb.sv
# bad copies, each of which must fail: a top byte that steps without its carry, and the mutant that
# survived the bench in r32 (full[2] inverted in step3)
COUNTER_PATCH = tests/cases/counter/broken_carry.patch
COUNTER_SURVIVOR = tests/cases/counter/survivor_full2.patch
COUNTER_SEED = 1
COUNTER_THREADS = 4

.PHONY: test-counter

# build the bench on one copy of the counter: $(1) name, $(2) counter file
# Verilator's own closing lines begin with "- " and are not the verdict.
define counter_build
	@mkdir -p $(COUNTER_DIR)/$(1)/bench
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(COUNTER_THREADS) \
	    --output-split-cfuncs 1000 --output-groups $(COUNTER_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --top-module counter_tb -Mdir $(COUNTER_DIR)/$(1)/bench -o Vcounter_tb \
	    $(2) $(COUNTER_TB) > $(COUNTER_DIR)/$(1)/bench/build.log 2>&1 \
	    || { tail -n 40 $(COUNTER_DIR)/$(1)/bench/build.log; echo "test-counter: FAIL: the bench does not build on $(2)"; exit 1; }
endef

# run it: $(1) name; the verdict is the log's last line
define counter_run
	@start=$$(date +%s.%N); \
	$(COUNTER_DIR)/$(1)/bench/Vcounter_tb +seed=$(COUNTER_SEED) > $(COUNTER_DIR)/$(1)/run.log 2>&1; \
	status=$$?; \
	end=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $(COUNTER_DIR)/$(1)/run.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "COUNTER PASS" ] && ! grep -q "COUNTER FAIL" $(COUNTER_DIR)/$(1)/run.log; then \
	    verdict=pass; else verdict=fail; fi; \
	echo "test-counter: $(1) ran in $$(awk "BEGIN { printf \"%.1f\", $$end - $$start }") s (exit $$status, $$verdict)"; \
	echo $$verdict > $(COUNTER_DIR)/$(1)/verdict
endef

# a bad copy: $(1) patch, $(2) name; it must fail on the first wrong count
define counter_bad
	@echo "test-counter: $(COUNTER_RTL) with $(1), expecting a failure"
	@mkdir -p $(COUNTER_DIR)/$(2)/rtl
	@cp $(COUNTER_RTL) $(COUNTER_DIR)/$(2)/rtl/dcmp_counter.v
	@patch --no-backup-if-mismatch -s -d $(COUNTER_DIR)/$(2) -p0 < $(1) \
	    || { echo "test-counter: FAIL: $(1) no longer applies to $(COUNTER_RTL)"; exit 1; }
	$(call counter_build,$(2),$(COUNTER_DIR)/$(2)/rtl/dcmp_counter.v)
	$(call counter_run,$(2))
	@test "$$(cat $(COUNTER_DIR)/$(2)/verdict)" = fail \
	    || { tail -n 5 $(COUNTER_DIR)/$(2)/run.log; echo "test-counter: FAIL: the bad copy $(2) passed"; exit 1; }
	@grep -E "^COUNTER FAIL: cycle [0-9]+ \(.*\): (count|full) " $(COUNTER_DIR)/$(2)/run.log \
	    || { tail -n 5 $(COUNTER_DIR)/$(2)/run.log; echo "test-counter: FAIL: $(2) failed for another reason"; exit 1; }

endef

# the counter as it is must pass; a copy whose byte 3 steps without byte 2 being all ones, and one
# whose byte 3 steps when byte 2 is not all ones, must each fail on the first wrong count
test-counter:
	@rm -rf $(COUNTER_DIR)
	@mkdir -p $(COUNTER_DIR)
	@echo "test-counter: $(COUNTER_RTL), seed $(COUNTER_SEED)"
	$(call counter_build,good,$(COUNTER_RTL))
	$(call counter_run,good)
	@grep -v '^- ' $(COUNTER_DIR)/good/run.log
	@test "$$(cat $(COUNTER_DIR)/good/verdict)" = pass \
	    || { echo "test-counter: FAIL: $(COUNTER_RTL) failed"; exit 1; }
	$(call counter_bad,$(COUNTER_PATCH),broken)
	$(call counter_bad,$(COUNTER_SURVIVOR),survivor)
	@echo "test-counter: 3 passed, 0 failed"
