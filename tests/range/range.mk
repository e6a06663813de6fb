# Range assertion of the extractor's shifters

RANGE_DIR = build/verif/range
RANGE_PATCH = tests/cases/range/lane7_short.patch
RANGE_RUN = +test=edge
RANGE_MESSAGE = dcmp_extract: lane 7 offset 247 is past the shifter's last offset 246

.PHONY: test-range

# a copy of the RTL with lane 7's shifter one offset short: test=edge, whose line 0 has a code at
# bit 494 (offset 247), must fail on the range assertion
# The code there is a full match, whose 6 bits the cut leaves right, so only the assertion sees it.
test-range:
	@rm -rf $(RANGE_DIR)
	@mkdir -p $(RANGE_DIR)
	@echo "test-range: rtl/ with $(RANGE_PATCH), expecting a failure"
	@cp -r rtl $(RANGE_DIR)/rtl
	@patch --no-backup-if-mismatch -s -d $(RANGE_DIR) -p0 < $(RANGE_PATCH) \
	    || { echo "test-range: FAIL: the bad case no longer applies to rtl/"; exit 1; }
	@echo "test-range: building the bench on $(RANGE_DIR)/rtl"
	@$(MAKE) --no-print-directory BENCH_DIR=$(RANGE_DIR)/bench BENCH_RTL="$(addprefix $(RANGE_DIR)/,$(BENCH_RTL))" \
	    $(RANGE_DIR)/bench/Vdcmp_tb || { echo "test-range: FAIL: the bench does not build"; exit 1; }
	@echo "test-range: running $(RANGE_RUN)"
	@$(RANGE_DIR)/bench/Vdcmp_tb $(RANGE_RUN) +period_ns=$(BENCH_PERIOD_NS) > $(RANGE_DIR)/run.log 2>&1; \
	status=$$?; \
	last=$$(grep -v '^- ' $(RANGE_DIR)/run.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(RANGE_DIR)/run.log; then \
	    tail -n 20 $(RANGE_DIR)/run.log; echo "test-range: FAIL: the run passed with the cut shifter"; exit 1; \
	fi; \
	echo "test-range: the run failed (exit $$status)"
	@grep -F "$(RANGE_MESSAGE)" $(RANGE_DIR)/run.log \
	    || { tail -n 20 $(RANGE_DIR)/run.log; echo "test-range: FAIL: the run failed for another reason"; exit 1; }
	@echo "test-range: the range assertion failed as expected"
