# Test command of the repository (make ci, which .ci/run calls) and the check of its tools

# tools that make ci and the flow call: the settings that name one (tools/tools.mk first), and the rest
TOOLS_SETTINGS = SYNTH PNR SIM EQUIV STREAM CHECK_OPENROAD VIEWER CHECK_PYTHON
TOOLS_OTHERS = signoff verilator tclsh python3 patch

CI_FUNCTION = lock,design,bench,coverage,mutants
CI_CONFIG_CHECKS = lock,design
CI_LOGS = build/ci-logs
CI_TAIL = 40
CI_SUBMAKE = $(MAKE) --no-print-directory

.PHONY: tools-check ci ci-layout-base ci-layout-narrow ci-layout-parity ci-function ci-eco-bench ci-bench-checks ci-checks

# run one side job: $(1) job, $(2) its commands (joined by &&, so that the first failure ends it)
define ci_job
	@echo "ci: $(1) started, log $(CI_LOGS)/$(1).log"
	@start=$$(date +%s); \
	{ $(2); } > $(CI_LOGS)/$(1).log 2>&1 < /dev/null; \
	status=$$?; \
	took=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then \
	    echo "ci: $(1) passed in $$took s"; \
	    grep '^SIGNOFF ' $(CI_LOGS)/$(1).log | sed 's/; not run: .*//; s/^/  $(1)| /'; \
	    exit 0; \
	fi; \
	echo "ci: $(1) FAILED (exit $$status) after $$took s; the last $(CI_TAIL) lines of $(CI_LOGS)/$(1).log:"; \
	tail -n $(CI_TAIL) $(CI_LOGS)/$(1).log | sed 's/^/  $(1)| /'; \
	exit 1
endef

# a missing tool, or a setting that names none, fails
tools-check:
	@missing=""; \
	for tool in $(foreach name,$(TOOLS_SETTINGS),$(name)=$(firstword $($(name)))) $(TOOLS_OTHERS); do \
	    command=$${tool#*=}; \
	    if [ -z "$$command" ]; then echo "tools-check: FAIL: $${tool%=} names no tool"; missing="$$missing $${tool%=}"; \
	    elif path=$$(command -v "$$command"); then echo "tools-check: $$tool $$path"; \
	    else echo "tools-check: FAIL: $$tool is not on PATH"; missing="$$missing $$command"; fi; \
	done; \
	if [ -n "$$missing" ]; then echo "tools-check: FAIL: missing$$missing"; exit 1; fi; \
	echo "tools-check: PASS: $(words $(TOOLS_SETTINGS) $(TOOLS_OTHERS)) tools"

# seven side jobs of one make -j, logs in CI_LOGS; after a failure no job starts
# threads: the three layouts' 8, 7 and 7 over 15 cores (the stages through placement use about 1.5
# cores each on average); the ECO's benches run under nice (eco/eco.mk) and wait while the machine is
# loaded
ci: tools-check
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@date +%s > $(CI_LOGS)/start
	$(MAKE) eco-src parity-src
	$(CI_SUBMAKE) -j 7 ci-layout-base ci-layout-narrow ci-layout-parity ci-eco-bench ci-function ci-bench-checks \
	    ci-checks
	@echo "ci: every job passed in $$(( $$(date +%s) - $$(cat $(CI_LOGS)/start) )) s"

# the jobs that start once the base and the narrow derivative are placed; the parity derivative's
# placement runs beside them
ci-function ci-bench-checks ci-checks: | ci-layout-base ci-layout-narrow

ci-layout-base:
	$(call ci_job,layout-base,$(CI_SUBMAKE) -j 1 flow early check-floorplan)

ci-layout-narrow:
	$(call ci_job,layout-narrow,$(CI_SUBMAKE) -j 1 LAYOUT=narrow flow early check-floorplan)

ci-layout-parity:
	$(call ci_job,layout-parity,$(CI_SUBMAKE) -j 1 LAYOUT=parity flow early check-floorplan test-checks-parity)

ci-function:
	$(call ci_job,function,\
	    signoff run signoff/$(DESIGN).toml --only $(CI_FUNCTION) --out build/signoff/ci-function -j 4 \
	    && signoff run signoff/$(DESIGN)_fast.toml --only $(CI_CONFIG_CHECKS) --out build/signoff/ci-fast -j 4 \
	    && signoff run signoff/$(DESIGN)_eco.toml --only $(CI_CONFIG_CHECKS) --out build/signoff/ci-eco -j 4 \
	    && signoff run signoff/$(DESIGN)_eco_fast.toml --only $(CI_CONFIG_CHECKS) --out build/signoff/ci-eco-fast -j 4 \
	    && signoff run $(NARROW_CONFIG) --only $(CI_CONFIG_CHECKS) --out build/signoff/ci-narrow -j 4 \
	    && signoff run $(NARROW_FAST_CONFIG) --only $(CI_CONFIG_CHECKS) --out build/signoff/ci-narrow-fast -j 4 \
	    && signoff run $(PARITY_CONFIG) --only $(CI_FUNCTION) --out build/signoff/ci-parity -j 4 \
	    && signoff run $(PARITY_FAST_CONFIG) --only $(CI_CONFIG_CHECKS) --out build/signoff/ci-parity-fast -j 4)

# the ECO's two benches built side by side
ci-eco-bench:
	$(call ci_job,eco-bench,$(CI_SUBMAKE) -j 2 -O eco-bench eco-bench-base)

ci-bench-checks:
	$(call ci_job,bench-checks,$(CI_SUBMAKE) -j 1 model-check test-libset bench-contract test-base-sums \
	    test-narrow-sums)

# two at a time, so that test-range's bench build runs beside the rest
ci-checks:
	$(call ci_job,checks,$(CI_SUBMAKE) -j 2 -O test-checks check-grades test-xprop test-scan equiv test-counter)
