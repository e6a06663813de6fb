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

# buffers and inverters by origin, hold buffers by the class of path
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
