# Release 1.3's files held byte for byte ("Design review", row R14-3; "dcmp releases", section
# "Release 1.4"): the base's synthesis, placed and final netlists, final DEF and GDS, the patched
# RTL's synthesis and the metal ECO's DEF, GDS and netlist, compared with the checksums recorded from
# the build of release 1.3 (commit 9dee6b8). A GDS is compared with the dates of its BGNLIB and BGNSTR
# records zeroed (the time it was written); every other file byte for byte (checks/release_sums.py).
# Include after checks/checks.mk, whose run_check, expect_failure and folders it takes.

ifeq ($(origin run_check),undefined)
include checks/checks.mk
endif

BASE_SUMS = checks/release-1.3.sums
BASE_SUMS_BUILD = build
RELEASE_SUMS = $(CHECK_PYTHON) checks/release_sums.py

.PHONY: check-base-sums test-base-sums

# the build folder against the sums of release 1.3; needs the routed layout and the metal ECO
check-base-sums:
	$(call run_check,base-sums,$(RELEASE_SUMS) compare $(BASE_SUMS_BUILD) $(BASE_SUMS))

# the comparison on a small build folder of its own: a netlist and a GDS of the test cases with sums
# recorded for them; it passes on them and on a copy whose GDS dates alone differ, and fails on a
# changed byte of the netlist, a moved shape of the GDS, a GDS cut short, a missing file and a sums
# line that doesn't parse. Needs no layout.
SUMS_TEST = $(TEST_DIR)/sums
# copy the good build folder to a case: $(1) case
sums_copy = rm -rf $(SUMS_TEST)/$(1) && cp -r $(SUMS_TEST)/good $(SUMS_TEST)/$(1)
# compare a case that must pass: $(1) case, $(2) sums file
define sums_pass
	@echo "test-base-sums: $(1), expecting a pass"
	@$(RELEASE_SUMS) compare $(SUMS_TEST)/$(1) $(2) > $(SUMS_TEST)/$(1).log 2>&1 \
	    || { cat $(SUMS_TEST)/$(1).log; echo "test-base-sums: FAIL: $(1) failed on a good input"; exit 1; }
	@grep -E '^(PASS|CHECK)' $(SUMS_TEST)/$(1).log
endef

test-base-sums:
	@rm -rf $(SUMS_TEST)
	@mkdir -p $(SUMS_TEST)/good/flow
	cp $(CHECK_CASES)/handoff/dcmp.v $(SUMS_TEST)/good/flow/final.v
	$(CHECK_PYTHON) $(CHECK_CASES)/sums_gds.py $(SUMS_TEST)/good/flow/final.gds
	$(RELEASE_SUMS) record --commit test $(SUMS_TEST)/good $(SUMS_TEST)/good.sums flow/final.v flow/final.gds
	$(call sums_pass,good,$(SUMS_TEST)/good.sums)
	@$(call sums_copy,text)
	sed -i '0,/q_out/s/q_out/q_oup/' $(SUMS_TEST)/text/flow/final.v
	@test "$$(cmp -l $(SUMS_TEST)/good/flow/final.v $(SUMS_TEST)/text/flow/final.v | wc -l)" = 1 \
	    || { echo "test-base-sums: FAIL: the text case does not change one byte"; exit 1; }
	$(call expect_failure,sums-text,$(RELEASE_SUMS) compare $(SUMS_TEST)/text $(SUMS_TEST)/good.sums,\
	    ^FAIL +flow/final.v +bytes differs,^PASS +flow/final.gds,^CHECK base-sums FAIL: 1 of 2 files failed \(flow/final.v\))
	@$(call sums_copy,moved)
	$(CHECK_PYTHON) $(CHECK_CASES)/sums_gds.py $(SUMS_TEST)/moved/flow/final.gds moved
	$(call expect_failure,sums-moved,$(RELEASE_SUMS) compare $(SUMS_TEST)/moved $(SUMS_TEST)/good.sums,\
	    ^FAIL +flow/final.gds +gds-dates-zeroed differs,^PASS +flow/final.v,^CHECK base-sums FAIL: 1 of 2 files failed \(flow/final.gds\))
	@$(call sums_copy,dates)
	$(CHECK_PYTHON) $(CHECK_CASES)/sums_gds.py --redate $(SUMS_TEST)/good/flow/final.gds $(SUMS_TEST)/dates/flow/final.gds
	@! cmp -s $(SUMS_TEST)/good/flow/final.gds $(SUMS_TEST)/dates/flow/final.gds \
	    || { echo "test-base-sums: FAIL: the dates case has the same bytes as the good GDS"; exit 1; }
	$(call sums_pass,dates,$(SUMS_TEST)/good.sums)
	@$(call sums_copy,cut)
	head -c 200 $(SUMS_TEST)/good/flow/final.gds > $(SUMS_TEST)/cut/flow/final.gds
	$(call expect_failure,sums-cut,$(RELEASE_SUMS) compare $(SUMS_TEST)/cut $(SUMS_TEST)/good.sums,\
	    ^FAIL +flow/final.gds +.* is not a GDS stream,^CHECK base-sums FAIL: 1 of 2 files failed)
	@$(call sums_copy,missing)
	rm $(SUMS_TEST)/missing/flow/final.v
	$(call expect_failure,sums-missing,$(RELEASE_SUMS) compare $(SUMS_TEST)/missing $(SUMS_TEST)/good.sums,\
	    ^FAIL +flow/final.v +missing,^CHECK base-sums FAIL: 1 of 2 files failed \(flow/final.v\))
	sed '/flow\/final.v$$/s/^\([0-9a-f]*\)  bytes/\1 bytes/' $(SUMS_TEST)/good.sums > $(SUMS_TEST)/garbled.sums
	@! cmp -s $(SUMS_TEST)/good.sums $(SUMS_TEST)/garbled.sums \
	    || { echo "test-base-sums: FAIL: the garbled sums file is the good one"; exit 1; }
	$(call expect_failure,sums-garbled,$(RELEASE_SUMS) compare $(SUMS_TEST)/good $(SUMS_TEST)/garbled.sums,\
	    ^FAIL +$(SUMS_TEST)/garbled.sums:[0-9]+ +line not understood,^CHECK base-sums FAIL: 0 of 1 files failed; faults of the sums file: 1)
	$(call expect_failure,sums-none,$(RELEASE_SUMS) compare $(SUMS_TEST)/good $(SUMS_TEST)/none.sums,\
	    ^FAIL +$(SUMS_TEST)/none.sums +cannot read the sums file,^CHECK base-sums FAIL)
	@echo "test-base-sums: the good input and a change of GDS dates alone passed; a changed byte, a moved shape, a cut GDS, a missing file, a garbled sums line and a missing sums file each failed, for the expected reason"
