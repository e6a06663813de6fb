# Test command of the repository (make ci), which .ci/run calls

# test command of the repository: function, both layouts through placement, and the checks on them
# The derivative (LAYOUT=narrow) builds its own synthesis and placement under build/narrow, with the
# early sign-off run of its configuration, so that a change that breaks it alone is seen.
#
# The checks run as six side jobs of one make -j. Each job logs to build/ci-logs/JOB.log and prints
# one line when it ends, with the tail of its log if it failed; once a job fails, no other job starts,
# those running are waited for, and make ci fails.
# - first the two layouts side by side, each through placement, its early sign-off run and its
#   floorplan check: the base's stages at its 8 threads (tools/tools.mk), the derivative's at its 7
#   (flow/narrow.mk), 15 in all; beside them the ECO's two benches, whose builds run under nice
#   (eco/eco.mk) and so take only the cores that the layouts leave (the stages through placement keep
#   their threads busy in parts only: about 1.5 cores each on average); on a machine loaded by other
#   work they get little until the load falls
# - once both layouts are placed, side by side: the function sign-off (-j 4) with the lock and design
#   checks of the other configurations; the model, the library set, the bench's contract check and the
#   checksum comparison; and the checks of the placed layouts, two at a time
# Four Verilator benches are built (the ECO's two, the contract's, test-range's), each about 5 minutes
# on one core: this is where the time of make ci goes; the layouts through placement take a minute.
# Each job's make runs one target at a time (-j 1), except where a -j is given.
CI_FUNCTION = lock,design,bench,coverage,mutants
CI_CONFIG_CHECKS = lock,design
CI_LOGS = build/ci-logs
CI_TAIL = 40
CI_SUBMAKE = $(MAKE) --no-print-directory

.PHONY: ci ci-layout-base ci-layout-narrow ci-function ci-eco-bench ci-bench-checks ci-checks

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

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@date +%s > $(CI_LOGS)/start
	$(MAKE) eco-src
	$(CI_SUBMAKE) -j 6 ci-layout-base ci-layout-narrow ci-eco-bench ci-function ci-bench-checks ci-checks
	@echo "ci: every job passed in $$(( $$(date +%s) - $$(cat $(CI_LOGS)/start) )) s"

# the jobs that start once both layouts are placed
ci-function ci-bench-checks ci-checks: | ci-layout-base ci-layout-narrow

ci-layout-base:
	$(call ci_job,layout-base,$(CI_SUBMAKE) -j 1 flow early check-floorplan)

ci-layout-narrow:
	$(call ci_job,layout-narrow,$(CI_SUBMAKE) -j 1 LAYOUT=narrow flow early check-floorplan)

ci-function:
	$(call ci_job,function,\
	    signoff run signoff/$(DESIGN).toml --only $(CI_FUNCTION) --out build/signoff/ci-function -j 4 \
	    && signoff run signoff/$(DESIGN)_fast.toml --only $(CI_CONFIG_CHECKS) --out build/signoff/ci-fast -j 4 \
	    && signoff run signoff/$(DESIGN)_eco.toml --only $(CI_CONFIG_CHECKS) --out build/signoff/ci-eco -j 4 \
	    && signoff run signoff/$(DESIGN)_eco_fast.toml --only $(CI_CONFIG_CHECKS) --out build/signoff/ci-eco-fast -j 4 \
	    && signoff run $(NARROW_CONFIG) --only $(CI_CONFIG_CHECKS) --out build/signoff/ci-narrow -j 4 \
	    && signoff run $(NARROW_FAST_CONFIG) --only $(CI_CONFIG_CHECKS) --out build/signoff/ci-narrow-fast -j 4)

# the ECO's two benches built side by side
ci-eco-bench:
	$(call ci_job,eco-bench,$(CI_SUBMAKE) -j 2 -O eco-bench eco-bench-base)

ci-bench-checks:
	$(call ci_job,bench-checks,$(CI_SUBMAKE) -j 1 model-check test-libset bench-contract test-base-sums)

# two at a time, so that test-range's bench build runs beside the rest
ci-checks:
	$(call ci_job,checks,$(CI_SUBMAKE) -j 2 -O test-checks check-grades test-xprop test-scan equiv test-counter)
