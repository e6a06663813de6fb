# Buffer census of a routed layout

# layout, synthesised netlist and library set of the census; any layout folder of the flow will do
CENSUS_FLOW = $(FLOW_DIR)
CENSUS_SYNTH = $(NETLIST)
CENSUS_KIT = $(KIT_DIR)
CENSUS_DIR = build/census
CENSUS_JOBS = 4
CENSUS_TOOL = $(PNR) -threads 1 -no_splash -exit
CENSUS_RUN = $(notdir $(patsubst %/flow,%,$(abspath $(CENSUS_FLOW))))
census_command = python3 flow/scripts/buffer_census.py --synth $(1) --kit $(2) --layout-tool '$(CENSUS_TOOL)' \
    --jobs $(CENSUS_JOBS) --work $(4) $(3)

.PHONY: census test-census

# buffers and inverters by origin, hold buffers by the class of path, spare cells by master
census:
	$(call census_command,$(CENSUS_SYNTH),$(CENSUS_KIT),$(CENSUS_FLOW),$(CENSUS_DIR)/$(CENSUS_RUN))

# the census on a layout folder without its ECO database, then on a cut synthesised netlist
CENSUS_CASE = $(CHECK_DIR)/test/census
CENSUS_INPUTS = floorplan.odb pdn.odb scan.odb place.odb cts.odb groute.odb route.odb eco.odb final.odb \
    place.log cts.log route.log eco.log eco_summary.txt
test-checks: test-census
test-census:
	@rm -rf $(CENSUS_CASE)
	@mkdir -p $(CENSUS_CASE)/flow $(CENSUS_CASE)/kit
	@cd $(CENSUS_CASE)/flow && touch $(filter-out eco.odb,$(CENSUS_INPUTS))
	@touch $(CENSUS_CASE)/kit/lib_SS.list
	$(call expect_failure,census-missing,\
	    $(call census_command,$(CHECK_CASES)/census_cut.v,$(CENSUS_CASE)/kit,$(CENSUS_CASE)/flow,$(CENSUS_CASE)/work),\
	    ^FAIL census: missing input: /.*/census/flow/eco.odb$$,^CENSUS FAIL: input)
	@touch $(CENSUS_CASE)/flow/eco.odb
	$(call expect_failure,census-cut,\
	    $(call census_command,$(CHECK_CASES)/census_cut.v,$(CENSUS_CASE)/kit,$(CENSUS_CASE)/flow,$(CENSUS_CASE)/work),\
	    ^FAIL census: synthesised netlist $(CHECK_CASES)/census_cut.v: 1 module headers and 0 endmodule lines,\
	    ^CENSUS FAIL: input)
	@echo "test-census: the census failed on each bad input, for the expected reason"

# the census on a routed layout folder whose placement log's spare line disagrees with the spare
# cells of its databases; it needs every stage of a layout, so make signoff runs it after make layout
# (make ci builds through placement alone)
.PHONY: test-census-spares
test-census-spares:
	@rm -rf $(CENSUS_CASE)/spares
	@mkdir -p $(CENSUS_CASE)/spares
	@for input in $(CENSUS_INPUTS); do \
	    test -f $(CENSUS_FLOW)/$$input || { echo "test-census: FAIL: $(CENSUS_FLOW)/$$input is missing"; exit 1; }; \
	    ln -sf $(abspath $(CENSUS_FLOW))/$$input $(CENSUS_CASE)/spares/$$input; \
	done
	@rm $(CENSUS_CASE)/spares/place.log
	sed -f $(CHECK_CASES)/census_spares.sed $(CENSUS_FLOW)/place.log > $(CENSUS_CASE)/spares/place.log
	$(call expect_failure,census-spares,\
	    $(call census_command,$(CENSUS_SYNTH),$(CENSUS_KIT),$(CENSUS_CASE)/spares,$(CENSUS_CASE)/work),\
	    ^FAIL census: spare cells: place.log says 1 cells in 1 clusters$(comma) but place.odb holds [0-9]+ in [0-9]+,\
	    ^CENSUS FAIL: 1 of the totals do not add up)
	@echo "test-census-spares: the census failed on the placement log's spare line, as expected"

# Picture of the layout with its spare-cell clusters (red boxes) over the macros and standard cells
SPARE_PICTURE_DEF = $(FLOW_DIR)/final.def
SPARE_PICTURE_PNG = build/flow/spares.png
SPARE_PICTURE_PYTHON = $(or $(PYTHON_EXE),/opt/eda/bin/python3)

.PHONY: spare-picture
spare-picture:
	@mkdir -p $(dir $(SPARE_PICTURE_PNG))
	$(SPARE_PICTURE_PYTHON) flow/scripts/spare_picture.py --def $(SPARE_PICTURE_DEF) --lef-list $(KIT_DIR)/lef.list \
	    --out $(SPARE_PICTURE_PNG)

# the spare clusters of a layout as the table of the integration notes (section Spare cells)
.PHONY: spare-table
spare-table:
	python3 flow/scripts/spare_table.py $(FLOW_DIR)/spares.rpt
