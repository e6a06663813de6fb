# Flow-to-sign-off hold spread by end class

# The hold margin's flow part (flow/flow.mk, HOLD_MARGIN) is the spread between the flow's hold slack
# and sign-off's on sign-off's worst hold path of each end class at FF: SRAM pins, pt_in_, mc_, scan
# (shift mode) and register to register, with lc_ and apb_ beside them. The flow's slack is that of
# its repair (flow/scripts/cts.tcl, route.tcl, eco.tcl): SS and FF in one session on its own
# extraction, the port budgets counting from its own reference registers. The flow's timer on
# sign-off's parasitics, with sign-off's reference registers, tells the wires from the timers.
# make hold-spread [HS_LAYOUT=folder with final.odb] [HS_SIGNOFF=sign-off run folder]
HS_LAYOUT = $(FLOW_DIR)
HS_SIGNOFF = build/signoff/$(DESIGN)$(if $(filter narrow parity,$(LAYOUT)),_$(LAYOUT))
HS_DIR = $(FLOW_DIR)/hold-spread
# sign-off's worst hold ends of each class that are timed; a layout's settings may take more than one
HS_ENDS = 1

# one timing session on the ends of sign-off's classes (flow/scripts/path_report.tcl, mode ends)
# $(1) report, $(2) corners, $(3) SPEF, $(4) constraints, $(5) scan_en, $(6) port budgets, $(7) mode of the ends
define hold_spread_view
	@echo "hold-spread: timing $(1)"
	@PR_PATHS=ends PR_ENDS_FILE=$(HS_DIR)/ends.tsv PR_ENDS_MODE=$(7) PR_BUDGETS=$(6) PR_ODB=$(HS_LAYOUT)/final.odb \
	    PR_CORNERS="$(2)" PR_SPEF=$(3) PR_SDC=$(4) PR_SCAN_EN=$(5) PR_OUT=$(HS_DIR)/$(1).rpt \
	    $(PNR_RUN) flow/scripts/path_report.tcl > $(HS_DIR)/$(1).log 2>&1 \
	    || { echo "hold-spread: FAIL: the $(1) session stopped: $$(grep -m1 -iE 'error' $(HS_DIR)/$(1).log)"; exit 1; }
endef

.PHONY: hold-spread test-hold-spread
hold-spread:
	@mkdir -p $(HS_DIR)
	@rm -f $(HS_DIR)/ends.tsv $(HS_DIR)/*.rpt $(HS_DIR)/spread.tsv
	@python3 flow/scripts/hold_spread.py ends $(HS_SIGNOFF) $(HS_DIR) $(HS_ENDS)
	@for file in $(HS_LAYOUT)/final.odb $(HS_SIGNOFF)/parasitics/FF.spef; do \
	    test -f $$file || { echo "hold-spread: FAIL: $$file is missing"; exit 1; }; done
	$(call hold_spread_view,flow,SS FF,,$(SDC_FUNC),free,own,)
	$(call hold_spread_view,flow_reference,SS FF,,$(SDC_FUNC),free,signoff,)
	$(call hold_spread_view,wires_func,FF,$(HS_SIGNOFF)/parasitics/FF.spef,$(SDC_FUNC),mode,signoff,func)
	$(call hold_spread_view,wires_shift,FF,$(HS_SIGNOFF)/parasitics/FF.spef,$(SDC_SHIFT),mode,signoff,shift)
	@python3 flow/scripts/hold_spread.py table $(HS_DIR) | tee $(HS_DIR)/spread.txt

# the layout's hold margin (HOLD_MARGIN) holds the 6 ps kept for the chip and at least the flow part
# that make hold-spread gives on the layout: fails where the margin is short, or the spread has no
# margin line
HOLD_KEPT = 6
.PHONY: check-hold-margin test-check-hold-margin
check-hold-margin: hold-spread
	@part=$$(sed -n 's/^hold-spread: margin flow part \([0-9][0-9]*\) ps .*/\1/p' $(HS_DIR)/spread.txt); \
	test -n "$$part" || { echo "CHECK hold-margin FAIL: no margin line in $(HS_DIR)/spread.txt"; exit 1; }; \
	if [ $$(( $(HOLD_MARGIN) - $(HOLD_KEPT) )) -ge $$part ]; then \
	    echo "CHECK hold-margin PASS: HOLD_MARGIN $(HOLD_MARGIN) ps = $(HOLD_KEPT) ps kept + $$(( $(HOLD_MARGIN) - $(HOLD_KEPT) )) ps, the spread's flow part $$part ps"; \
	else \
	    echo "CHECK hold-margin FAIL: HOLD_MARGIN $(HOLD_MARGIN) ps leaves $$(( $(HOLD_MARGIN) - $(HOLD_KEPT) )) ps beside the $(HOLD_KEPT) ps kept, under the spread's flow part $$part ps"; \
	    exit 1; \
	fi

# the check on the same layout with the margin one ps under the 6 ps kept and the flow part: must fail
test-check-hold-margin: hold-spread
	@part=$$(sed -n 's/^hold-spread: margin flow part \([0-9][0-9]*\) ps .*/\1/p' $(HS_DIR)/spread.txt); \
	short=$$(( $(HOLD_KEPT) + part - 1 )); \
	echo "test-check-hold-margin: HOLD_MARGIN $$short, expecting a failure"; \
	if $(MAKE) --no-print-directory check-hold-margin HOLD_MARGIN=$$short > $(HS_DIR)/test-margin.log 2>&1; then \
	    cat $(HS_DIR)/test-margin.log; echo "test-check-hold-margin: FAIL: a short margin passed"; exit 1; fi; \
	grep '^CHECK hold-margin FAIL: HOLD_MARGIN' $(HS_DIR)/test-margin.log \
	    || { cat $(HS_DIR)/test-margin.log; echo "test-check-hold-margin: FAIL: it failed for another reason"; exit 1; }; \
	echo "test-check-hold-margin: failed as expected"

# each bad input must stop it, for its reason: sign-off's tables without the scan class, a row that
# can't be read, a missing SPEF, and an end that the flow's timer can't find (this one times the
# layout in HS_LAYOUT); the good tables must pass the reading of the classes
# With two ends a class, the tables with the budgets of the second ends' ports (copies of the first
# ends' rows) must give two ends of each of the five classes; the tables as they are must stop at the
# first port without a budget, and a count of 0 must stop it.
HS_CASES = tests/cases/hold_spread
HS_TEST_DIR = $(HS_DIR)/test
test-hold-spread:
	@rm -rf $(HS_TEST_DIR)
	@mkdir -p $(HS_TEST_DIR)
	@python3 flow/scripts/hold_spread.py ends $(HS_CASES)/signoff $(HS_TEST_DIR)/good > $(HS_TEST_DIR)/good.log 2>&1 \
	    || { cat $(HS_TEST_DIR)/good.log; echo "test-hold-spread: FAIL: the good tables failed"; exit 1; }
	@grep -q "classes beyond the five: lc_, apb_" $(HS_TEST_DIR)/good.log \
	    || { cat $(HS_TEST_DIR)/good.log; echo "test-hold-spread: FAIL: the good tables did not give seven classes"; exit 1; }
	@echo "test-hold-spread: good passed with seven classes"
	@for mode in func shift; do \
	    mkdir -p $(HS_TEST_DIR)/two/timing/$$mode/FF; \
	    awk -F'\t' '{print} $$1 == "sdc" && $$2 == "set_input_delay" && $$6 == "-min" && $$NF == "ports:pt_in_data[403]" \
	        {sub(/pt_in_data\[403\]$$/, "pt_in_data[406]"); print} \
	        $$1 == "sdc" && $$2 == "set_input_delay" && $$6 == "-min" && $$NF == "ports:mc_data[245]" \
	        {sub(/mc_data\[245\]$$/, "mc_data[11]"); print} \
	        $$1 == "sdc" && $$2 == "set_output_delay" && $$6 == "-min" && $$NF == "ports:mc_ready" \
	        {sub(/mc_ready$$/, "pt_out_data[68]"); print}' \
	        $(HS_CASES)/signoff/timing/$$mode/FF/sta.tsv > $(HS_TEST_DIR)/two/timing/$$mode/FF/sta.tsv; \
	done
	@python3 flow/scripts/hold_spread.py ends $(HS_TEST_DIR)/two $(HS_TEST_DIR)/two/out 2 > $(HS_TEST_DIR)/two.log 2>&1 \
	    || { cat $(HS_TEST_DIR)/two.log; echo "test-hold-spread: FAIL: the good tables failed with two ends a class"; exit 1; }
	@for name in "SRAM pins" pt_in_ mc_ scan "register to register"; do \
	    count=$$(awk -F'\t' -v name="$$name" '$$1 == name' $(HS_TEST_DIR)/two/out/ends.tsv | wc -l); \
	    test "$$count" = 2 || { cat $(HS_TEST_DIR)/two.log; echo "test-hold-spread: FAIL: $$count ends of $$name, not 2"; exit 1; }; \
	done
	@echo "test-hold-spread: two ends a class passed with two ends of each of the five classes"
	@for case in 2:"0 hold budgets of the input pt_in_data[406], not one" 0:"the count of ends a class is '0'"; do \
	    count=$${case%%:*}; message=$${case#*:}; \
	    echo "test-hold-spread: $$count ends a class on the tables as they are, expecting a failure"; \
	    if python3 flow/scripts/hold_spread.py ends $(HS_CASES)/signoff $(HS_TEST_DIR)/count-$$count $$count \
	        > $(HS_TEST_DIR)/count-$$count.log 2>&1; then \
	        cat $(HS_TEST_DIR)/count-$$count.log; echo "test-hold-spread: FAIL: $$count ends a class passed"; exit 1; fi; \
	    grep '^hold-spread: FAIL' $(HS_TEST_DIR)/count-$$count.log; \
	    grep -qF -- "$$message" $(HS_TEST_DIR)/count-$$count.log \
	        || { cat $(HS_TEST_DIR)/count-$$count.log; echo "test-hold-spread: FAIL: $$count ends failed for another reason"; exit 1; }; \
	    echo "test-hold-spread: $$count ends a class failed as expected"; \
	done
	@for name in no-scan unread no-spef unknown-end; do \
	    mkdir -p $(HS_TEST_DIR)/$$name/timing/func/FF $(HS_TEST_DIR)/$$name/timing/shift/FF $(HS_TEST_DIR)/$$name/parasitics; \
	    cp $(HS_CASES)/signoff/timing/func/FF/sta.tsv $(HS_TEST_DIR)/$$name/timing/func/FF/sta.tsv; \
	    cp $(HS_CASES)/signoff/timing/shift/FF/sta.tsv $(HS_TEST_DIR)/$$name/timing/shift/FF/sta.tsv; \
	    touch $(HS_TEST_DIR)/$$name/parasitics/FF.spef; \
	done
	@awk -F'\t' '!($$1 == "slack" && ($$6 ~ /\/SI$$/ || $$6 ~ /^scan_out/))' $(HS_CASES)/signoff/timing/shift/FF/sta.tsv \
	    > $(HS_TEST_DIR)/no-scan/timing/shift/FF/sta.tsv
	@sed -i '0,/^slack\tmin/s/^\(slack\tmin\t[^\t]*\t[^\t]*\t\)[^\t]*/\1n\/a/' $(HS_TEST_DIR)/unread/timing/func/FF/sta.tsv
	@rm $(HS_TEST_DIR)/no-spef/parasitics/FF.spef
	@sed -i 's/u_bank0\.u_ram\/addr_in\[4\]/u_bank0.u_ram\/addr_in[40]/' $(HS_TEST_DIR)/unknown-end/timing/func/FF/sta.tsv
	@for case in no-scan:"no hold end of class scan in" unread:"can't read the slack of" \
	    no-spef:"no-spef/parasitics/FF.spef is missing" unknown-end:"finds no pin or port g_lane[1].u_lane.u_bank0.u_ram/addr_in[40]"; do \
	    name=$${case%%:*}; message=$${case#*:}; \
	    echo "test-hold-spread: $$name, expecting a failure"; \
	    if $(MAKE) --no-print-directory hold-spread HS_SIGNOFF=$(HS_TEST_DIR)/$$name HS_DIR=$(HS_TEST_DIR)/$$name/out \
	        > $(HS_TEST_DIR)/$$name.log 2>&1; then \
	        cat $(HS_TEST_DIR)/$$name.log; echo "test-hold-spread: FAIL: $$name passed"; exit 1; fi; \
	    grep '^hold-spread: FAIL' $(HS_TEST_DIR)/$$name.log; \
	    grep -qF -- "$$message" $(HS_TEST_DIR)/$$name.log \
	        || { cat $(HS_TEST_DIR)/$$name.log; echo "test-hold-spread: FAIL: $$name failed for another reason"; exit 1; }; \
	    echo "test-hold-spread: $$name failed as expected"; \
	done
	@echo "test-hold-spread: 8 passed, 0 failed"
