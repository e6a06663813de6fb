# Test command of the repository (make ci), which .ci/run calls

.PHONY: ci

# test command of the repository: function, both layouts through placement, and the checks on them
# The derivative (LAYOUT=narrow) builds its own synthesis and placement under build/narrow, with the
# early sign-off run of its configuration, so that a change that breaks it alone is seen.
CI_FUNCTION = lock,design,bench,coverage,mutants
ci:
	signoff run signoff/$(DESIGN).toml --only $(CI_FUNCTION) --out build/signoff/ci-function -j 4
	signoff run signoff/$(DESIGN)_fast.toml --only lock,design --out build/signoff/ci-fast -j 4
	$(MAKE) eco-src
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design --out build/signoff/ci-eco -j 4
	signoff run signoff/$(DESIGN)_eco_fast.toml --only lock,design --out build/signoff/ci-eco-fast -j 4
	signoff run $(NARROW_CONFIG) --only lock,design --out build/signoff/ci-narrow -j 4
	$(MAKE) eco-bench eco-bench-base
	$(MAKE) model-check test-libset bench-contract test-base-sums
	$(MAKE) flow
	$(MAKE) LAYOUT=narrow flow
	$(MAKE) LAYOUT=narrow early check-floorplan
	$(MAKE) early check-floorplan check-grades test-xprop test-scan equiv test-checks test-counter
