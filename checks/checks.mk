# Project checks of the layout and the release

ifndef FLOW_DIR
include flow/flow.mk
endif

CHECK_DIR = build/checks
CHECK_THREADS = 2
CHECK_OPENROAD = openroad -threads $(CHECK_THREADS) -no_splash -exit
CHECK_PYTHON = $(or $(PYTHON_EXE),/opt/eda/bin/python3)
CHECK_CASES = tests/cases/checks

.PHONY: checks check-floorplan check-release check-utilisation check-clocks test-checks

# run one check with its log, keeping its exit status
# $(1) log name, $(2) command
define run_check
	@mkdir -p $(CHECK_DIR)
	@{ $(2) 2>&1; echo $$? > $(CHECK_DIR)/$(1).status; } | tee $(CHECK_DIR)/$(1).log; \
	status=$$(cat $(CHECK_DIR)/$(1).status); \
	grep -q '^CHECK $(1) ' $(CHECK_DIR)/$(1).log || { echo "CHECK $(1) FAIL: the check stopped before its verdict"; status=1; }; \
	exit $$status
endef

checks: check-floorplan check-utilisation check-clocks check-release

# floorplan and scan targets of the placed design
check-floorplan:
	$(call run_check,floorplan,$(CHECK_OPENROAD) checks/floorplan.tcl)

# utilisation and SLVT share of the final or else the placed design
check-utilisation:
	$(call run_check,utilisation,$(CHECK_OPENROAD) checks/utilisation.tcl)

# skew and insertion delay of each clock at SS and FF
check-clocks:
	$(call run_check,clocks,$(CHECK_OPENROAD) checks/clocks.tcl)

# release-compliance report
check-release:
	$(call run_check,release,$(CHECK_PYTHON) checks/release.py)

# each check on its bad input: it must fail, and every pattern must match its log
# $(1) case name, $(2) command, $(3) to $(5) patterns of the expected failure
define expect_failure
	@echo "test-checks: $(1), expecting a failure"
	@mkdir -p $(CHECK_DIR)/test
	@if $(2) > $(CHECK_DIR)/test/$(1).log 2>&1; then \
	    grep -E '^(PASS|FAIL|NOTE|CHECK)' $(CHECK_DIR)/test/$(1).log; \
	    echo "test-checks: FAIL: $(1) passed on its bad input"; exit 1; \
	fi
	@grep -E '^(FAIL|CHECK)' $(CHECK_DIR)/test/$(1).log
	@for pattern in '$(strip $(3))' '$(strip $(4))' '$(strip $(5))'; do \
	    [ -z "$$pattern" ] || grep -qE -- "$$pattern" $(CHECK_DIR)/test/$(1).log \
	        || { echo "test-checks: FAIL: $(1) failed for another reason, no line matches: $$pattern"; exit 1; }; \
	done
	@echo "test-checks: $(1) failed as expected"
endef

TEST_DIR = $(CHECK_DIR)/test

test-checks:
	@mkdir -p $(TEST_DIR)
	@test -f $(FLOW_DIR)/placed.def || { echo "test-checks: FAIL: $(FLOW_DIR)/placed.def is missing"; exit 1; }
	sed -f $(CHECK_CASES)/floorplan_bank_turned.sed $(FLOW_DIR)/placed.def > $(TEST_DIR)/floorplan.def
	$(call expect_failure,floorplan,CHECK_DEF=$(TEST_DIR)/floorplan.def $(CHECK_OPENROAD) checks/floorplan.tcl,\
	    ^FAIL +bank orientation +lane 2: g_lane.2..u_lane.u_bank0.u_ram at [0-9.]+ [0-9.]+ R0. pins west;,^CHECK floorplan FAIL: 1 of)
	sed -f $(CHECK_CASES)/utilisation_slvt.sed $(FLOW_DIR)/placed.def > $(TEST_DIR)/utilisation.def
	$(call expect_failure,utilisation,CHECK_DEF=$(TEST_DIR)/utilisation.def $(CHECK_OPENROAD) checks/utilisation.tcl,\
	    ^FAIL +slvt share +9[0-9.]*% of cells,^CHECK utilisation FAIL: 1 of)
	$(call expect_failure,clocks,CHECK_DEF=$(CHECK_CASES)/clocks_no_tree.def CHECK_SDC=$(CHECK_CASES)/clocks_no_tree.sdc \
	    $(CHECK_OPENROAD) checks/clocks.tcl,^FAIL +apb_clk tree +2 of 2,^PASS +core_clk tree +0 of 3,^CHECK clocks FAIL: 1 of)
	$(CHECK_PYTHON) $(CHECK_CASES)/release_withdrawn_gds.py $(TEST_DIR)/release.gds
	$(call expect_failure,release,RELEASE_NETLISTS=$(CHECK_CASES)/release_withdrawn.v RELEASE_GDS=$(TEST_DIR)/release.gds \
	    RELEASE_REPORT=$(TEST_DIR)/compliance.rpt $(CHECK_PYTHON) checks/release.py,\
	    ^FAIL +withdrawn shape +$(CHECK_CASES)/release_withdrawn.v: 1 instances,\
	    ^FAIL +withdrawn shape +$(TEST_DIR)/release.gds: 1 cells,^CHECK release FAIL: .*withdrawn shape)
	$(call expect_failure,release-missing,RELEASE_GDS=$(TEST_DIR)/missing.gds RELEASE_REPORT=$(TEST_DIR)/missing.rpt \
	    $(CHECK_PYTHON) checks/release.py,^FAIL +inputs +GDS $(TEST_DIR)/missing.gds is missing,^CHECK release FAIL: .*inputs)
	@echo "test-checks: every check failed on its bad input, for the expected reason"
