# Hand-off views of the routed block

.PHONY: handoff

export HANDOFF_SRC = $(FLOW_DIR)
export HANDOFF_DIR = build/handoff
export HANDOFF_RUN = build/handoff-run
export HANDOFF_THREADS = 4
HANDOFF_CORNERS = SS TT FF
HANDOFF_READER = openroad -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_PYTHON = python3

# run a step of the hand-off and show the end of its log when it fails
# $(1) step, $(2) log name, $(3) command
define handoff_step
	@echo "== handoff: $(1)"
	@$(3) > $(HANDOFF_RUN)/$(2).log 2>&1 || { tail -20 $(HANDOFF_RUN)/$(2).log; \
	    echo "handoff: FAIL: $(1), see $(HANDOFF_RUN)/$(2).log"; exit 1; }
endef

# GDS, netlist, abstract, parasitics, constraints, timing models and pin order, then read them back
handoff: layout
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_RUN)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_RUN)
	@echo "== handoff: views of $(HANDOFF_SRC) into $(HANDOFF_DIR)"
	cp $(HANDOFF_SRC)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(HANDOFF_SRC)/final.v $(HANDOFF_DIR)/$(DESIGN).v
	$(call handoff_step,abstract LEF,abstract,$(PNR_RUN) flow/scripts/handoff_abstract.tcl)
	$(call handoff_step,parasitics,spef,$(PNR_RUN) flow/scripts/handoff_spef.tcl)
	$(call handoff_step,functional constraints,sdc,$(PNR_RUN) flow/scripts/handoff_sdc.tcl)
	@# copy the functional constraints without set_driving_cell, for the timing models
	@sed '/set_driving_cell/d' flow/constraints/dcmp.sdc > $(HANDOFF_RUN)/dcmp.sdc
	@sed 's|flow/constraints/dcmp.sdc|$(HANDOFF_RUN)/dcmp.sdc|' $(SDC_FUNC) > $(HANDOFF_RUN)/func.sdc
	@if grep -q set_driving_cell $(HANDOFF_RUN)/dcmp.sdc $(HANDOFF_RUN)/func.sdc \
	    || ! grep -q '^source $(HANDOFF_RUN)/dcmp.sdc$$' $(HANDOFF_RUN)/func.sdc; then \
	    echo "handoff: FAIL: the copy of $(SDC_FUNC) still has a driving cell or reads the original"; exit 1; \
	fi
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "== handoff: timing model at $$corner"; \
	    HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_RUN)/func.sdc $(PNR_RUN) flow/scripts/handoff_model.tcl \
	        > $(HANDOFF_RUN)/model_$$corner.log 2>&1 || { tail -20 $(HANDOFF_RUN)/model_$$corner.log; \
	        echo "handoff: FAIL: timing model at $$corner, see $(HANDOFF_RUN)/model_$$corner.log"; exit 1; }; \
	done
	$(call handoff_step,pin order,pins,tclsh flow/scripts/handoff_pins.tcl $(HANDOFF_SRC)/final.def $(HANDOFF_DIR)/$(DESIGN)_pins.csv)
	@echo "== handoff: checks"
	@$(HANDOFF_PYTHON) -c 'import sys, klayout.db as db; \
	    layout = db.Layout(); layout.read(sys.argv[1]); \
	    tops = [cell.name for cell in layout.top_cells()]; box = layout.top_cell().dbbox(); \
	    size = f"{box.width():.3f} x {box.height():.3f}"; ok = tops == [sys.argv[2]] and size == sys.argv[3]; \
	    word = "pass" if ok else "FAIL"; \
	    print(f"handoff-check: {word}: gds: top cells {tops}, {size} um, the abstract {sys.argv[3]} um"); \
	    sys.exit(not ok)' $(HANDOFF_DIR)/$(DESIGN).gds $(DESIGN) \
	    "$$(awk '$$1 == "SIZE" {printf "%.3f x %.3f", $$2, $$4}' $(HANDOFF_DIR)/$(DESIGN).lef)"
	@$(HANDOFF_READER) flow/scripts/handoff_check.tcl 2>&1 | tee $(HANDOFF_RUN)/check.log \
	    | grep --line-buffered '^handoff-check:'; status=$${PIPESTATUS[0]}; \
	    if [ $$status -ne 0 ] || ! grep -q '^handoff-check: [0-9]* passed, 0 failed$$' $(HANDOFF_RUN)/check.log; then \
	        tail -5 $(HANDOFF_RUN)/check.log; echo "handoff: FAIL: the read-back checks, see $(HANDOFF_RUN)/check.log"; exit 1; \
	    fi
	@ls -l $(HANDOFF_DIR)
