# Project checks of the layout and the release

ifndef FLOW_DIR
include flow/flow.mk
endif

CHECK_DIR = build/checks
CHECK_THREADS = 2
CHECK_OPENROAD = openroad -threads $(CHECK_THREADS) -no_splash -exit
CHECK_PYTHON = $(or $(PYTHON_EXE),/opt/eda/bin/python3)
CHECK_CASES = tests/cases/checks

.PHONY: checks check-floorplan check-release check-handoff check-utilisation check-clocks test-checks test-checks-figures \
    test-signoff-figures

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

# floorplan and scan targets of the placed design, those of the layout's outline (OUTLINE of its
# settings, base where unset), with the layout's own lane and return-buffer channel widths
check-floorplan:
	$(call run_check,floorplan,$(CHECK_OPENROAD) checks/floorplan.tcl)

# utilisation and SLVT share of the final or else the placed design
check-utilisation:
	$(call run_check,utilisation,$(CHECK_OPENROAD) checks/utilisation.tcl)

# skew and insertion delay of each clock at SS and FF
check-clocks:
	$(call run_check,clocks,$(CHECK_OPENROAD) checks/clocks.tcl)

# release-compliance report of the product that ships: the netlist and GDS of its hand-off views
# (HANDOFF_DIR, made from the layout in HANDOFF_SRC), its synthesised netlist, the routed DEF of that
# layout, and the last runs of its bench at the design file's core_clk period. Release 1.3's product is
# the metal-only ECO, whose bench is the patched one of make eco-bench (PATCH_BENCH_DIR/PERIOD/RUN.log).
# A derivative layout gets its own report from its settings: HANDOFF_DIR, HANDOFF_SRC, NETLIST,
# CHECK_DIR and RELEASE_REPORT.
# RELEASE_BENCH_LOG='build/signoff/dcmp_eco/bench/run.{run}.log' takes the figures of the last sign-off run instead.
RELEASE_NETLISTS ?= synthesised=$(NETLIST) hand-off=$(HANDOFF_DIR)/$(DESIGN).v
RELEASE_GDS ?= $(HANDOFF_DIR)/$(DESIGN).gds
RELEASE_DEF ?= $(HANDOFF_SRC)/final.def
RELEASE_DESIGN ?= design_eco.json
RELEASE_BENCH_PERIOD ?= $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
    $(RELEASE_DESIGN))
RELEASE_BENCH_LOG ?= $(PATCH_BENCH_DIR)/$(RELEASE_BENCH_PERIOD)/{run}.log
RELEASE_REPORT ?= build/release/compliance.rpt
check-release:
	$(call run_check,release,RELEASE_NETLISTS="$(RELEASE_NETLISTS)" RELEASE_GDS=$(RELEASE_GDS) RELEASE_DEF=$(RELEASE_DEF) \
	    RELEASE_DESIGN=$(RELEASE_DESIGN) RELEASE_BENCH_LOG='$(RELEASE_BENCH_LOG)' RELEASE_REPORT=$(RELEASE_REPORT) \
	    $(CHECK_PYTHON) checks/release.py)

# hand-off views read back against the routed layout; make handoff runs it too
HANDOFF_CHECK = $(CHECK_PYTHON) checks/handoff.py
check-handoff:
	$(call run_check,handoff,HANDOFF_CHECK_DIR=$(CHECK_DIR)/handoff $(HANDOFF_SOURCES) $(HANDOFF_CHECK))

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
comma := ,

# The floorplan and utilisation cases read the placed DEF of the layout (FLOW_DIR), and the clocks and
# release cases its library set (KIT_DIR): the placement stage is a prerequisite, which keeps its DEF
# and everything before it when the stages' keys are unchanged (the stage macro of the Makefile).
test-checks: test-checks-handoff test-checks-figures test-signoff-figures test-range test-failing-groups test-check-grades \
    test-checks-narrow place
	@mkdir -p $(TEST_DIR)
	@test -f $(FLOW_DIR)/placed.def || { echo "test-checks: FAIL: $(FLOW_DIR)/placed.def is missing"; exit 1; }
	sed -f $(CHECK_CASES)/floorplan_bank_turned.sed $(FLOW_DIR)/placed.def > $(TEST_DIR)/floorplan.def
	$(call expect_failure,floorplan,CHECK_DEF=$(TEST_DIR)/floorplan.def $(CHECK_OPENROAD) checks/floorplan.tcl,\
	    ^FAIL +bank orientation +lane 2: g_lane.2..u_lane.u_bank0.u_ram at [0-9.]+ [0-9.]+ R0. pins west;,^CHECK floorplan FAIL: 1 of)
	sed -f $(CHECK_CASES)/utilisation_slvt.sed $(FLOW_DIR)/placed.def > $(TEST_DIR)/utilisation.def
	$(call expect_failure,utilisation,CHECK_DEF=$(TEST_DIR)/utilisation.def $(CHECK_OPENROAD) checks/utilisation.tcl,\
	    ^FAIL +slvt share +[0-9.]+% of cells .*limit 35% of cells,^CHECK utilisation FAIL: 1 of)
	$(call expect_failure,clocks,CHECK_DEF=$(CHECK_CASES)/clocks_no_tree.def CHECK_SDC=$(CHECK_CASES)/clocks_no_tree.sdc \
	    $(CHECK_OPENROAD) checks/clocks.tcl,^FAIL +apb_clk tree +2 of 2,^PASS +core_clk tree +0 of 3,^CHECK clocks FAIL: 1 of)
	$(CHECK_PYTHON) $(CHECK_CASES)/release_withdrawn_gds.py $(TEST_DIR)/release.gds
	$(call expect_failure,release,RELEASE_NETLISTS=$(CHECK_CASES)/release_withdrawn.v RELEASE_GDS=$(TEST_DIR)/release.gds \
	    RELEASE_REPORT=$(TEST_DIR)/compliance.rpt $(CHECK_PYTHON) checks/release.py,\
	    ^FAIL +withdrawn shape +$(CHECK_CASES)/release_withdrawn.v: 1 instances,\
	    ^FAIL +withdrawn shape +$(TEST_DIR)/release.gds: 1 cells,^CHECK release FAIL: .*withdrawn shape)
	$(call expect_failure,release-replaced,DICT_MACRO=fakeram7_256x34 RELEASE_NETLISTS=$(CHECK_CASES)/release_withdrawn.v \
	    RELEASE_GDS=$(TEST_DIR)/release.gds RELEASE_REPORT=$(TEST_DIR)/compliance-replaced.rpt $(CHECK_PYTHON) checks/release.py,\
	    ^FAIL +replaced shape +$(CHECK_CASES)/release_withdrawn.v: 2 instances of fakeram7_256x32,\
	    ^FAIL +replaced shape +$(TEST_DIR)/release.gds: 1 cells of [0-9]+ named like fakeram7_256x32,^CHECK release FAIL: .*replaced shape)
	$(call expect_failure,release-missing,RELEASE_GDS=$(TEST_DIR)/missing.gds RELEASE_REPORT=$(TEST_DIR)/missing.rpt \
	    $(CHECK_PYTHON) checks/release.py,^FAIL +inputs +GDS $(TEST_DIR)/missing.gds is missing,^CHECK release FAIL: .*inputs)
	$(CHECK_PYTHON) $(CHECK_CASES)/release_bench_logs.py $(TEST_DIR)/bench
	$(call expect_failure,release-figure,RELEASE_DESIGN=design.json RELEASE_BENCH_LOG='$(TEST_DIR)/bench/{run}.log' \
	    RELEASE_REPORT=$(TEST_DIR)/figure.rpt \
	    $(CHECK_PYTHON) checks/release.py,^FAIL +bench figures +$(TEST_DIR)/bench/test=workload.log: no FIGURE lines_per_kcycle,\
	    ^CHECK release FAIL: .*bench figures)
	@echo "test-checks: every check failed on its bad input, for the expected reason"

# the floorplan check on the derivative's placed design, with the derivative's settings (make
# LAYOUT=narrow: its outline's targets, its lane column widths): a core of 2,553 sites, whose die is
# 140.022 um wide; lane 2's bank 1 moved 3 sites west, into lane column 2's channel; and a west pin
# 0.192 um off the base's y
# The cases read the derivative's placed DEF: its placement stage is a prerequisite, as for test-checks.
.PHONY: test-checks-narrow
ifneq ($(OUTLINE),narrow)
test-checks-narrow:
	@$(MAKE) --no-print-directory LAYOUT=narrow test-checks-narrow
else
test-checks-narrow: place
	@mkdir -p $(TEST_DIR)
	@test -f $(FLOW_DIR)/placed.def || { echo "test-checks: FAIL: $(FLOW_DIR)/placed.def is missing"; exit 1; }
	sed -f $(CHECK_CASES)/floorplan_narrow_die.sed $(FLOW_DIR)/placed.def > $(TEST_DIR)/floorplan-die.def
	$(call expect_failure,floorplan-die,CHECK_DEF=$(TEST_DIR)/floorplan-die.def $(CHECK_OPENROAD) checks/floorplan.tcl,\
	    ^FAIL +die size +140.022 x 111.780 um.*2553 sites \(target 139.968 x 111.780 um exactly\),\
	    ^FAIL +die slot +140.022 x 111.780 um against .*width at most 140.000 um,^CHECK floorplan FAIL: 2 of)
	awk -f $(CHECK_CASES)/floorplan_narrow_channel.awk $(FLOW_DIR)/placed.def > $(TEST_DIR)/floorplan-channel.def
	$(call expect_failure,floorplan-channel,CHECK_DEF=$(TEST_DIR)/floorplan-channel.def $(CHECK_OPENROAD) checks/floorplan.tcl,\
	    ^FAIL +lane channel +lane 2: 6.868 um between the banks. pin edges \(FP_LANE_CHANNELS column 2: 7 um\),\
	    ^FAIL +macro halos +[0-9]+ faults.* halo of g_lane.2..u_lane.u_bank1.u_ram,^CHECK floorplan FAIL: 2 of)
	awk -f $(CHECK_CASES)/floorplan_narrow_pin.awk $(FLOW_DIR)/placed.def > $(TEST_DIR)/floorplan-pin.def
	$(call expect_failure,floorplan-pin,CHECK_DEF=$(TEST_DIR)/floorplan-pin.def $(CHECK_OPENROAD) checks/floorplan.tcl,\
	    ^FAIL +pin y .*mc_data.200.,^CHECK floorplan FAIL: 1 of)
	@echo "test-checks: the floorplan check failed on each bad derivative floorplan, for the expected reason"
endif

# the floorplan check on the parity derivative's placed design, with its settings: lane 0's bank 0 on
# the master that the derivative replaces (read with the derivative's LEFs and the kit's view of it)
.PHONY: test-checks-parity
ifneq ($(OUTLINE),parity)
test-checks-parity:
	@$(MAKE) --no-print-directory LAYOUT=parity test-checks-parity
else
test-checks-parity: place
	@mkdir -p $(TEST_DIR)
	sed -f $(CHECK_CASES)/floorplan_parity_master.sed $(FLOW_DIR)/placed.def > $(TEST_DIR)/floorplan-master.def
	@mkdir -p $(TEST_DIR)/kit-master
	{ cat $(KIT_DIR)/lef.list; echo $(KIT)/lef/fakeram7_256x32.lef; } > $(TEST_DIR)/kit-master/lef.list
	$(call expect_failure,floorplan-master,KIT_DIR=$(TEST_DIR)/kit-master CHECK_DEF=$(TEST_DIR)/floorplan-master.def \
	    $(CHECK_OPENROAD) checks/floorplan.tcl,\
	    ^FAIL +macro count +fakeram7_256x34: 15 .target 16.,^FAIL +macro count +fakeram7_256x32: 1 .target 0.,\
	    ^CHECK floorplan FAIL)
	@echo "test-checks: the floorplan check failed on the parity derivative's bad floorplan, for the expected reason"
endif

# hand-off views of a small layout in tests/cases/checks/handoff, read back with its own constraints
HANDOFF_CASE = $(CHECK_CASES)/handoff
handoff_test = HANDOFF_DIR=$(TEST_DIR)/$(1)/views HANDOFF_SRC=$(TEST_DIR)/$(1)/layout HANDOFF_CHECK_DIR=$(TEST_DIR)/$(1)/check \
    SDC_FUNC=$(HANDOFF_CASE)/func.sdc SDC_SHIFT=$(HANDOFF_CASE)/shift.sdc HANDOFF_MODES="func shift" HANDOFF_CORNERS="$(2)" \
    $(HANDOFF_CHECK)
handoff_copy = rm -rf $(TEST_DIR)/$(1) && cp -r $(TEST_DIR)/handoff-good $(TEST_DIR)/$(1)

# The check reads the views with the library set of the layout flow (KIT_DIR): its stage is a prerequisite.
.PHONY: test-checks-handoff
test-checks-handoff: lib
	@rm -rf $(TEST_DIR)/handoff-good
	@mkdir -p $(TEST_DIR)/handoff-good/views $(TEST_DIR)/handoff-good/layout
	cp $(HANDOFF_CASE)/dcmp.def $(TEST_DIR)/handoff-good/layout/final.def
	cp $(HANDOFF_CASE)/dcmp.v $(TEST_DIR)/handoff-good/layout/final.v
	$(CHECK_PYTHON) $(HANDOFF_CASE)/gds.py $(TEST_DIR)/handoff-good/layout/final.gds
	cp $(HANDOFF_CASE)/dcmp.v $(HANDOFF_CASE)/dcmp.lef $(HANDOFF_CASE)/dcmp.spef $(HANDOFF_CASE)/dcmp_*.lib $(TEST_DIR)/handoff-good/views
	cp $(TEST_DIR)/handoff-good/layout/final.gds $(TEST_DIR)/handoff-good/views/dcmp.gds
	cp $(HANDOFF_CASE)/func.sdc $(TEST_DIR)/handoff-good/views/dcmp_func.sdc
	cp $(HANDOFF_CASE)/shift.sdc $(TEST_DIR)/handoff-good/views/dcmp_shift.sdc
	tclsh flow/scripts/handoff_pins.tcl $(TEST_DIR)/handoff-good/layout/final.def $(TEST_DIR)/handoff-good/views/dcmp_pins.csv
	@echo "test-checks: handoff-good, expecting a pass"
	@$(call handoff_test,handoff-good,SS TT FF) > $(TEST_DIR)/handoff-good.log 2>&1 \
	    || { grep -E '^(FAIL|CHECK)' $(TEST_DIR)/handoff-good.log; echo "test-checks: FAIL: the hand-off check failed on its good input"; exit 1; }
	@grep '^CHECK' $(TEST_DIR)/handoff-good.log
	@$(call handoff_copy,handoff-lef)
	sed -i -f $(CHECK_CASES)/handoff_lef.sed $(TEST_DIR)/handoff-lef/views/dcmp.lef
	$(call expect_failure,handoff-lef,$(call handoff_test,handoff-lef,SS),\
	    ^FAIL +lef pin shapes +2 pins differ in layer or position: d_in is M4 \(0.000$(comma) 4.996$(comma) 0.084$(comma) 5.020\),\
	    ^FAIL +lef obstructions +M1-M7 blocked over the die; M8 M9 blocked: M8,^CHECK handoff FAIL: 2 of)
	@$(call handoff_copy,handoff-gds)
	$(CHECK_PYTHON) $(HANDOFF_CASE)/gds.py $(TEST_DIR)/handoff-gds/layout/final.gds tops
	cp $(TEST_DIR)/handoff-gds/layout/final.gds $(TEST_DIR)/handoff-gds/views/dcmp.gds
	$(call expect_failure,handoff-gds,$(call handoff_test,handoff-gds,SS),\
	    ^FAIL +gds +top cells dcmp dcmp_spare,^CHECK handoff FAIL: 1 of)
	@$(call handoff_copy,handoff-lib)
	sed -i '/^    pin (q_out) {$$/,/^    }$$/d' $(TEST_DIR)/handoff-lib/views/dcmp_FF.lib
	$(call expect_failure,handoff-lib,$(call handoff_test,handoff-lib,FF),\
	    ^FAIL +lib FF +library dcmp_FF$(comma) cell dcmp$(comma) 3 pins for 4 netlist ports; 1 missing \(q_out\),\
	    ^FAIL +timing FF late +.*2 paths with no arc,^CHECK handoff FAIL: 3 of)
	@$(call handoff_copy,handoff-timing)
	sed 's/^library (dcmp_SS)/library (dcmp_FF)/' $(HANDOFF_CASE)/dcmp_SS.lib > $(TEST_DIR)/handoff-timing/views/dcmp_FF.lib
	$(call expect_failure,handoff-timing,$(call handoff_test,handoff-timing,FF),\
	    ^FAIL +timing FF late +late clock to output: 2 arcs.*2 outside -3/\+17.4 ps,\
	    ^FAIL +timing FF early +early clock to output: 2 arcs.*2 outside -3/\+17.4 ps,^CHECK handoff FAIL: 2 of)
	@$(call handoff_copy,handoff-spef)
	awk '/^\*D_NET/ && !cut {skip = 1; cut = 1} !skip; skip && /^\*END/ {skip = 0}' $(HANDOFF_CASE)/dcmp.spef \
	    > $(TEST_DIR)/handoff-spef/views/dcmp.spef
	$(call expect_failure,handoff-spef,$(call handoff_test,handoff-spef,SS),\
	    ^FAIL +spef SS +dcmp.spef on the routed DEF: [1-9][0-9]* unannotated,^CHECK handoff FAIL: 1 of)
	@$(call handoff_copy,handoff-missing)
	rm $(TEST_DIR)/handoff-missing/views/dcmp.spef
	$(call expect_failure,handoff-missing,$(call handoff_test,handoff-missing,SS),\
	    ^FAIL +inputs +.*missing $(TEST_DIR)/handoff-missing/views/dcmp.spef,^CHECK handoff FAIL: 1 of 1 )
	@echo "test-checks: the hand-off check passed on its good input and failed on each bad one, for the expected reason"

# figures of the hand-off timing models, read from a small SS model in tests/cases/checks/figures
FIGURES_CASE = $(CHECK_CASES)/figures
figures_test = HANDOFF_DIR=$(TEST_DIR)/$(1) HANDOFF_FIGURES_OUT=$(TEST_DIR)/$(1)/figures.txt HANDOFF_CORNERS="$(2)" $(HANDOFF_FIGURES)
figures_copy = rm -rf $(TEST_DIR)/$(1) && cp -r $(TEST_DIR)/figures-good $(TEST_DIR)/$(1) && rm -f $(TEST_DIR)/$(1)/figures.txt

test-checks-figures:
	@rm -rf $(TEST_DIR)/figures-good
	@mkdir -p $(TEST_DIR)/figures-good
	cp $(FIGURES_CASE)/dcmp_SS.lib $(FIGURES_CASE)/dcmp_func.sdc $(TEST_DIR)/figures-good
	@echo "test-checks: figures-good, expecting a pass"
	@$(call figures_test,figures-good,SS) > $(TEST_DIR)/figures-good.log 2>&1 \
	    || { grep -E '^FAIL' $(TEST_DIR)/figures-good.log; echo "test-checks: FAIL: the figures failed on their good input"; exit 1; }
	@diff <(grep '^model: ' $(FIGURES_CASE)/expected.txt) <(grep '^model: ' $(TEST_DIR)/figures-good/figures.txt) \
	    || { echo "test-checks: FAIL: the figures of the good input differ from $(FIGURES_CASE)/expected.txt"; exit 1; }
	@echo "test-checks: figures-good gave the $$(grep -c '^model: ' $(FIGURES_CASE)/expected.txt) expected figures"
	@$(call figures_copy,figures-arc)
	sed -i -f $(CHECK_CASES)/figures_arc.sed $(TEST_DIR)/figures-arc/dcmp_SS.lib
	$(call expect_failure,figures-arc,$(call figures_test,figures-arc,SS),\
	    ^FAIL handoff_figures: $(TEST_DIR)/figures-arc/dcmp_SS.lib: rising_edge arc of lc_valid from core_clk: 0 found)
	@$(call figures_copy,figures-table)
	sed -i -f $(CHECK_CASES)/figures_table.sed $(TEST_DIR)/figures-table/dcmp_SS.lib
	$(call expect_failure,figures-table,$(call figures_test,figures-table,SS),\
	    ^FAIL handoff_figures: .*hold_rising arc of mc_data\[0\] from core_clk: not a list of numbers)
	@$(call figures_copy,figures-falling)
	sed -i 's/timing_type : setup_rising;/timing_type : setup_falling;/' $(TEST_DIR)/figures-falling/dcmp_SS.lib
	$(call expect_failure,figures-falling,$(call figures_test,figures-falling,SS),\
	    ^FAIL handoff_figures: .*: 1 pins have arcs on the falling edge of core_clk \(mc_data\[0\]\))
	@$(call figures_copy,figures-missing)
	$(call expect_failure,figures-missing,$(call figures_test,figures-missing,SS TT),\
	    ^FAIL handoff_figures: $(TEST_DIR)/figures-missing/dcmp_TT.lib is missing)
	@for case in arc table falling missing; do \
	    test ! -e $(TEST_DIR)/figures-$$case/figures.txt || { echo "test-checks: FAIL: figures-$$case left a figures file"; exit 1; }; \
	done
	@echo "test-checks: the figures passed on their good input and failed on each bad one, for the expected reason"

# the sign-off figures script on a report without the slack check: it must stop, not print figures
test-signoff-figures:
	@rm -rf $(TEST_DIR)/signoff-figures
	@mkdir -p $(TEST_DIR)/signoff-figures
	@printf '{"verdict": "PARTIAL", "figures": {}, "checks": {"clocks": {"items": []}}}\n' \
	    > $(TEST_DIR)/signoff-figures/report.json
	@if $(CHECK_PYTHON) flow/scripts/signoff_figures.py $(TEST_DIR)/signoff-figures > $(TEST_DIR)/signoff-figures.log 2>&1; then \
	    cat $(TEST_DIR)/signoff-figures.log; echo "test-signoff-figures: FAIL: the script passed on a report without slack"; exit 1; \
	fi
	@grep -q 'ERROR: the run has no check slack' $(TEST_DIR)/signoff-figures.log \
	    || { cat $(TEST_DIR)/signoff-figures.log; echo "test-signoff-figures: FAIL: it stopped for another reason"; exit 1; }
	@echo "test-signoff-figures: the script stopped on a report without slack, as expected"

# the grouping of endpoints (flow/scripts/failing_groups.py): a good table passes with its three
# groups below 0; an endpoint that no group takes and a row that can't be read each stop it, and stop
# its grouping by stage (--stages), which passes on tables with a spare flop's scan input and stops
# on a missing hold table and on a stage without endpoints
GROUPS_CASE = $(CHECK_CASES)/groups
.PHONY: test-failing-groups
test-failing-groups:
	@mkdir -p $(TEST_DIR)
	@python3 flow/scripts/failing_groups.py $(GROUPS_CASE)/good > $(TEST_DIR)/groups-good.log 2>&1 \
	    || { cat $(TEST_DIR)/groups-good.log; echo "test-failing-groups: FAIL: the good table failed"; exit 1; }
	@grep -q "^failing_groups: 3 endpoint checks below +0.0 ps over 1 tables" $(TEST_DIR)/groups-good.log \
	    || { cat $(TEST_DIR)/groups-good.log; echo "test-failing-groups: FAIL: the good table did not give 3 checks"; exit 1; }
	@echo "test-failing-groups: good passed with 3 checks below 0"
	@python3 flow/scripts/failing_groups.py --stages $(GROUPS_CASE)/stagesgood > $(TEST_DIR)/groups-stagesgood.log 2>&1 \
	    || { cat $(TEST_DIR)/groups-stagesgood.log; echo "test-failing-groups: FAIL: the good stage tables failed"; exit 1; }
	@grep -q "^hold spare cells  *+11.9  spare_0_dff1/SI" $(TEST_DIR)/groups-stagesgood.log \
	    || { cat $(TEST_DIR)/groups-stagesgood.log; echo "test-failing-groups: FAIL: the spare flop's scan input was not in its group"; exit 1; }
	@echo "test-failing-groups: stages/stagesgood passed with the spare cells' scan input in their group"
	@for case in stray:"no group takes endpoint u_spare.q_reg/D" unread:"can't read: slack" \
	    stages/stray:"no stage takes endpoint u_spare.q_reg/D" stages/unread:"can't read: slack" \
	    stages/good:"good/func/FF/sta.tsv is missing" stages/stagesmissing:"resets               missing"; do \
	    name=$${case%%:*}; message=$${case#*:}; table=$${name#stages/}; \
	    if [ "$$name" = "$$table" ]; then flags=""; else flags="--stages"; fi; \
	    if python3 flow/scripts/failing_groups.py $$flags $(GROUPS_CASE)/$$table > $(TEST_DIR)/groups-$${name/\//-}.log 2>&1; then \
	        echo "test-failing-groups: FAIL: $$name passed"; exit 1; fi; \
	    grep -qF "$$message" $(TEST_DIR)/groups-$${name/\//-}.log \
	        || { cat $(TEST_DIR)/groups-$${name/\//-}.log; echo "test-failing-groups: FAIL: $$name failed for another reason"; exit 1; }; \
	    echo "test-failing-groups: $$name failed as expected: $$message"; \
	done
	@echo "test-failing-groups: 8 passed, 0 failed"

# the two grades' configurations differ only in the period (checks/grades.py), for each pair of
# configurations: the 1.06 GHz grade's configuration and design file, then the 1.15 GHz grade's; the
# base layout's pair, the metal-only ECO's and each derivative's (with its own limits files). A pair is
# added by one line: GRADE_PAIRS += SLOW.toml,SLOW.json,FAST.toml,FAST.json[,SLOW.limits,FAST.limits]
GRADE_PAIRS = signoff/dcmp.toml,design.json,signoff/dcmp_fast.toml,design_fast.json
GRADE_PAIRS += signoff/dcmp_eco.toml,design_eco.json,signoff/dcmp_eco_fast.toml,design_eco_fast.json
GRADE_PAIRS += signoff/dcmp_narrow.toml,design_eco.json,signoff/dcmp_narrow_fast.toml,design_eco_fast.json,$\
    signoff/dcmp_narrow.limits.toml,signoff/dcmp_narrow_fast.limits.toml
GRADE_PAIRS += signoff/dcmp_parity.toml,design_parity.json,signoff/dcmp_parity_fast.toml,design_parity_fast.json,$\
    signoff/dcmp_parity.limits.toml,signoff/dcmp_parity_fast.limits.toml
GRADES_CHECK = $(CHECK_PYTHON) checks/grades.py $(foreach pair,$(GRADE_PAIRS),--pair $(pair))
.PHONY: check-grades test-check-grades
check-grades:
	$(GRADES_CHECK)

# copies of the grades' files, each with one bad file of the 1.15 GHz grade, must each fail that
# file's item alone: the design file runs one bench run more, the configuration loads the outputs
# with 5 fF, the functional entry file takes another setup uncertainty, the derivative's 1.15 GHz
# configuration includes the first outline's limits
# $(1) case, $(2) file to spoil, $(3) its sed script
GRADES_CASE = $(TEST_DIR)/grades
GRADES_FILES = $(sort $(subst $(comma), ,$(GRADE_PAIRS)) flow/constraints/func.sdc flow/constraints/shift.sdc \
    flow/constraints/func_fast.sdc flow/constraints/shift_fast.sdc)
define grades_case
	@rm -rf $(GRADES_CASE)-$(1)
	@for file in $(GRADES_FILES); do mkdir -p $(GRADES_CASE)-$(1)/$$(dirname $$file) && cp $$file $(GRADES_CASE)-$(1)/$$file; done
	@sed -f $(3) $(2) > $(GRADES_CASE)-$(1)/$(2)
	@cmp -s $(2) $(GRADES_CASE)-$(1)/$(2) \
	    && { echo "test-check-grades: FAIL: the bad case $(1) no longer changes $(2)"; exit 1; } || true
endef

test-check-grades:
	$(call grades_case,design,design_fast.json,$(CHECK_CASES)/grades_plusarg.sed)
	$(call expect_failure,grades-design,$(GRADES_CHECK) --root $(GRADES_CASE)-design,\
	    ^FAIL +design rest +design.json and design_fast.json differ in bench,^CHECK grades FAIL: 1 of [0-9]+ items)
	$(call grades_case,config,signoff/dcmp_fast.toml,$(CHECK_CASES)/grades_config.sed)
	$(call expect_failure,grades-config,$(GRADES_CHECK) --root $(GRADES_CASE)-config,\
	    ^FAIL +config rest +signoff/dcmp.toml and signoff/dcmp_fast.toml differ: .load_ff = 4. / .load_ff = 5.,\
	    ^CHECK grades FAIL: 1 of [0-9]+ items)
	$(call grades_case,sdc,flow/constraints/func_fast.sdc,$(CHECK_CASES)/grades_sdc.sed)
	$(call expect_failure,grades-sdc,$(GRADES_CHECK) --root $(GRADES_CASE)-sdc,\
	    ^FAIL +sdc rest +flow/constraints/func.sdc and flow/constraints/func_fast.sdc differ in more than the period: \
	    only in func_fast.sdc: .set_clock_uncertainty -setup 20 \[all_clocks\].,^CHECK grades FAIL: 1 of [0-9]+ items)
	$(call grades_case,limits,signoff/dcmp_narrow_fast.toml,$(CHECK_CASES)/grades_limits.sed)
	$(call expect_failure,grades-limits,$(GRADES_CHECK) --root $(GRADES_CASE)-limits,\
	    ^FAIL +config rest +signoff/dcmp_narrow.toml and signoff/dcmp_narrow_fast.toml differ: \
	    .include = "LIMITS". / .include = "signoff/dcmp_fast.limits.toml".,^CHECK grades FAIL: 1 of [0-9]+ items)
	@echo "test-check-grades: the design file, configuration, constraint entry file and limits file items each failed on their bad input"
