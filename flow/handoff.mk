# Hand-off views of the routed block

.PHONY: handoff views

# the released layout is the metal-only ECO on the base (eco/layout.mk)
export HANDOFF_SRC = $(METAL_ECO_OUT)
export HANDOFF_DIR = build/handoff
export HANDOFF_RUN = build/handoff-run
export HANDOFF_THREADS = 4
export HANDOFF_CORNERS = SS TT FF
# constraint views: each mode of each grade, from its entry file (view name:file); the 1.06 GHz
# grade's keep 1.1's names, the 1.15 GHz grade's take _fast
export HANDOFF_MODES = func shift func_fast shift_fast
HANDOFF_SDC_VIEWS = func:flow/constraints/func.sdc shift:flow/constraints/shift.sdc \
    func_fast:flow/constraints/func_fast.sdc shift_fast:flow/constraints/shift_fast.sdc
# the read-back check takes each view's source from SDC_<VIEW>
HANDOFF_SOURCES = SDC_FUNC=flow/constraints/func.sdc SDC_SHIFT=flow/constraints/shift.sdc \
    SDC_FUNC_FAST=flow/constraints/func_fast.sdc SDC_SHIFT_FAST=flow/constraints/shift_fast.sdc
# M8 and M9 carry the power grid alone, and the chip's grid joins it there.
export HANDOFF_GRID_LAYERS = M8 M9
HANDOFF_PNR = $(PNR) -threads $(HANDOFF_THREADS) -no_splash -exit

# figures of the timing models for the integration notes, read from the models just written
HANDOFF_FIGURES = python3 flow/scripts/handoff_figures.py

# views kept in the repository, each held to the one just built by sign-off's rebuilt check
VIEWS_DIR = views
VIEWS = $(DESIGN).lef $(DESIGN)_pins.csv

# run a step of the hand-off and show the end of its log when it fails
# $(1) step, $(2) log name, $(3) command
define handoff_step
	@echo "== handoff: $(1)"
	@$(3) > $(HANDOFF_RUN)/$(2).log 2>&1 || { tail -20 $(HANDOFF_RUN)/$(2).log; \
	    echo "handoff: FAIL: $(1), see $(HANDOFF_RUN)/$(2).log"; exit 1; }
endef

# GDS, netlist, abstract, parasitics, constraints of each mode, timing models and pin order, then read them back
HANDOFF_DEPS = metal-eco
handoff: $(HANDOFF_DEPS)
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_RUN)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_RUN)
	@echo "== handoff: views of $(HANDOFF_SRC) into $(HANDOFF_DIR)"
	cp $(HANDOFF_SRC)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(HANDOFF_SRC)/final.v $(HANDOFF_DIR)/$(DESIGN).v
	$(call handoff_step,abstract LEF,abstract,$(HANDOFF_PNR) flow/scripts/handoff_abstract.tcl)
	$(call handoff_step,parasitics,spef,$(HANDOFF_PNR) flow/scripts/handoff_spef.tcl)
	@for item in $(HANDOFF_SDC_VIEWS); do \
	    view=$${item%%:*}; source=$${item#*:}; \
	    echo "== handoff: constraints $$view from $$source"; \
	    HANDOFF_MODE=$$view HANDOFF_MODE_SDC=$$source $(HANDOFF_PNR) flow/scripts/handoff_sdc.tcl \
	        > $(HANDOFF_RUN)/sdc_$$view.log 2>&1 || { tail -20 $(HANDOFF_RUN)/sdc_$$view.log; \
	        echo "handoff: FAIL: constraints $$view, see $(HANDOFF_RUN)/sdc_$$view.log"; exit 1; }; \
	    test -f $(HANDOFF_DIR)/$(DESIGN)_$$view.sdc || { echo "handoff: FAIL: no $(HANDOFF_DIR)/$(DESIGN)_$$view.sdc"; exit 1; }; \
	done
	@# copy the functional constraints without set_driving_cell, for the timing models
	@sed '/set_driving_cell/d' flow/constraints/dcmp.sdc > $(HANDOFF_RUN)/dcmp.sdc
	@sed 's|flow/constraints/dcmp.sdc|$(HANDOFF_RUN)/dcmp.sdc|' $(SDC_FUNC) > $(HANDOFF_RUN)/func.sdc
	@if grep -q set_driving_cell $(HANDOFF_RUN)/dcmp.sdc $(HANDOFF_RUN)/func.sdc \
	    || ! grep -q '^source $(HANDOFF_RUN)/dcmp.sdc$$' $(HANDOFF_RUN)/func.sdc; then \
	    echo "handoff: FAIL: the copy of $(SDC_FUNC) still has a driving cell or reads the original"; exit 1; \
	fi
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "== handoff: timing model at $$corner"; \
	    HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_RUN)/func.sdc $(HANDOFF_PNR) flow/scripts/handoff_model.tcl \
	        > $(HANDOFF_RUN)/model_$$corner.log 2>&1 || { tail -20 $(HANDOFF_RUN)/model_$$corner.log; \
	        echo "handoff: FAIL: timing model at $$corner, see $(HANDOFF_RUN)/model_$$corner.log"; exit 1; }; \
	done
	@echo "== handoff: figures of the timing models"
	@$(HANDOFF_FIGURES) 2>&1 | tee $(HANDOFF_RUN)/figures.log; \
	    if [ $${PIPESTATUS[0]} -ne 0 ]; then \
	        echo "handoff: FAIL: figures of the timing models, see $(HANDOFF_RUN)/figures.log"; exit 1; \
	    fi
	$(call handoff_step,pin order,pins,tclsh flow/scripts/handoff_pins.tcl $(HANDOFF_SRC)/final.def $(HANDOFF_DIR)/$(DESIGN)_pins.csv)
	@echo "== handoff: read-back of the views against the layout"
	@HANDOFF_CHECK_DIR=$(HANDOFF_RUN)/check $(HANDOFF_SOURCES) $(HANDOFF_CHECK) 2>&1 | tee $(HANDOFF_RUN)/check.log; \
	    status=$${PIPESTATUS[0]}; \
	    if [ $$status -ne 0 ] || ! grep -q '^CHECK handoff PASS' $(HANDOFF_RUN)/check.log; then \
	        echo "handoff: FAIL: the read-back, see $(HANDOFF_RUN)/check.log"; exit 1; \
	    fi
	@ls -l $(HANDOFF_DIR)

# copy the views that the repository keeps from the last hand-off
views:
	@for view in $(VIEWS); do \
	    test -f $(HANDOFF_DIR)/$$view || { echo "views: FAIL: $(HANDOFF_DIR)/$$view is missing, run make handoff"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_DIR)
	@for view in $(VIEWS); do \
	    cp $(HANDOFF_DIR)/$$view $(VIEWS_DIR)/$$view; \
	    echo "views: $(VIEWS_DIR)/$$view from $(HANDOFF_DIR)/$$view: $$(head -1 $(VIEWS_DIR)/$$view)"; \
	done
