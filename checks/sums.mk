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

# Release 1.5's derivative held byte for byte ("dcmp releases", section "Release 1.5"): its final DEF
# and netlist, GDS and hand-off views (GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF, SDC of each
# mode and grade, pin order), compared with the checksums recorded from the build of 3231331 by
#   checks/release_sums.py record --commit 3231331 --folder build/narrow --check narrow-sums \
#       build/narrow checks/release-1.5.sums $(NARROW_SUMS_FILES)
# GDS with their dates zeroed, every other file byte for byte. The model figures name the checkout's
# commit and are left out (checks/release_sums.py).
NARROW_SUMS = checks/release-1.5.sums
NARROW_SUMS_BUILD = build/narrow
NARROW_SUMS_FILES = flow/final.def flow/final.v flow/final.gds handoff/dcmp.gds handoff/dcmp.v handoff/dcmp.lef \
    handoff/dcmp_SS.lib handoff/dcmp_TT.lib handoff/dcmp_FF.lib handoff/dcmp.spef handoff/dcmp_func.sdc \
    handoff/dcmp_shift.sdc handoff/dcmp_func_fast.sdc handoff/dcmp_shift_fast.sdc handoff/dcmp_pins.csv
NARROW_SUMS_COMPARE = $(RELEASE_SUMS) compare --check narrow-sums

.PHONY: check-narrow-sums test-narrow-sums

# the derivative's build folder against the sums of release 1.5; needs make LAYOUT=narrow layout handoff
check-narrow-sums:
	$(call run_check,narrow-sums,$(NARROW_SUMS_COMPARE) $(NARROW_SUMS_BUILD) $(NARROW_SUMS))

# the comparison on a small folder laid out as the derivative's, every file of NARROW_SUMS_FILES made
# from the hand-off check's cases: it passes on it and on a copy whose GDS dates alone differ, and
# fails on a changed byte of a Liberty model, a date written into the SPEF's empty *DATE and a missing
# pin order. Needs no layout.
NARROW_SUMS_TEST = $(TEST_DIR)/narrow-sums
NARROW_SUMS_CASE = $(NARROW_SUMS_TEST)/good
# copy the good folder to a case: $(1) case
narrow_sums_copy = rm -rf $(NARROW_SUMS_TEST)/$(1) && cp -r $(NARROW_SUMS_CASE) $(NARROW_SUMS_TEST)/$(1)
# compare a case that must pass: $(1) case
define narrow_sums_pass
	@echo "test-narrow-sums: $(1), expecting a pass"
	@$(NARROW_SUMS_COMPARE) $(NARROW_SUMS_TEST)/$(1) $(NARROW_SUMS_TEST)/good.sums > $(NARROW_SUMS_TEST)/$(1).log 2>&1 \
	    || { cat $(NARROW_SUMS_TEST)/$(1).log; echo "test-narrow-sums: FAIL: $(1) failed on a good input"; exit 1; }
	@grep -E '^CHECK' $(NARROW_SUMS_TEST)/$(1).log
	@grep -qE '^CHECK narrow-sums PASS: $(words $(NARROW_SUMS_FILES)) files' $(NARROW_SUMS_TEST)/$(1).log \
	    || { echo "test-narrow-sums: FAIL: $(1) did not compare $(words $(NARROW_SUMS_FILES)) files"; exit 1; }
endef

test-narrow-sums:
	@rm -rf $(NARROW_SUMS_TEST)
	@mkdir -p $(NARROW_SUMS_CASE)/flow $(NARROW_SUMS_CASE)/handoff
	cp $(CHECK_CASES)/handoff/dcmp.def $(NARROW_SUMS_CASE)/flow/final.def
	cp $(CHECK_CASES)/handoff/dcmp.v $(NARROW_SUMS_CASE)/flow/final.v
	$(CHECK_PYTHON) $(CHECK_CASES)/sums_gds.py $(NARROW_SUMS_CASE)/flow/final.gds
	cp $(NARROW_SUMS_CASE)/flow/final.gds $(NARROW_SUMS_CASE)/handoff/dcmp.gds
	cp $(CHECK_CASES)/handoff/dcmp.v $(CHECK_CASES)/handoff/dcmp.lef $(CHECK_CASES)/handoff/dcmp.spef \
	    $(CHECK_CASES)/handoff/dcmp_SS.lib $(CHECK_CASES)/handoff/dcmp_TT.lib $(CHECK_CASES)/handoff/dcmp_FF.lib \
	    $(NARROW_SUMS_CASE)/handoff/
	for mode in func shift; do \
	    cp $(CHECK_CASES)/handoff/$$mode.sdc $(NARROW_SUMS_CASE)/handoff/dcmp_$$mode.sdc; \
	    sed 's/-period 943 /-period 869 /' $(CHECK_CASES)/handoff/$$mode.sdc > $(NARROW_SUMS_CASE)/handoff/dcmp_$${mode}_fast.sdc; \
	done
	tclsh flow/scripts/handoff_pins.tcl $(NARROW_SUMS_CASE)/flow/final.def $(NARROW_SUMS_CASE)/handoff/dcmp_pins.csv
	$(RELEASE_SUMS) record --commit test --folder build/narrow --check narrow-sums $(NARROW_SUMS_CASE) \
	    $(NARROW_SUMS_TEST)/good.sums $(NARROW_SUMS_FILES)
	$(call narrow_sums_pass,good)
	@$(call narrow_sums_copy,dates)
	for gds in flow/final.gds handoff/dcmp.gds; do \
	    $(CHECK_PYTHON) $(CHECK_CASES)/sums_gds.py --redate $(NARROW_SUMS_CASE)/$$gds $(NARROW_SUMS_TEST)/dates/$$gds || exit 1; \
	    ! cmp -s $(NARROW_SUMS_CASE)/$$gds $(NARROW_SUMS_TEST)/dates/$$gds \
	        || { echo "test-narrow-sums: FAIL: the dates case has the same bytes as the good $$gds"; exit 1; }; \
	done
	$(call narrow_sums_pass,dates)
	@$(call narrow_sums_copy,text)
	sed -i '0,/capacitance : 0.55/s//capacitance : 0.56/' $(NARROW_SUMS_TEST)/text/handoff/dcmp_SS.lib
	@test "$$(cmp -l $(NARROW_SUMS_CASE)/handoff/dcmp_SS.lib $(NARROW_SUMS_TEST)/text/handoff/dcmp_SS.lib | wc -l)" = 1 \
	    || { echo "test-narrow-sums: FAIL: the text case does not change one byte"; exit 1; }
	$(call expect_failure,narrow-sums-text,$(NARROW_SUMS_COMPARE) $(NARROW_SUMS_TEST)/text $(NARROW_SUMS_TEST)/good.sums,\
	    ^FAIL +handoff/dcmp_SS.lib +bytes differs,^PASS +handoff/dcmp_TT.lib,\
	    ^CHECK narrow-sums FAIL: 1 of $(words $(NARROW_SUMS_FILES)) files failed \(handoff/dcmp_SS.lib\))
	@$(call narrow_sums_copy,spef-date)
	sed -i 's/^\*DATE ""$$/*DATE "Mon Dec 21 14:27:00 2026"/' $(NARROW_SUMS_TEST)/spef-date/handoff/dcmp.spef
	@! cmp -s $(NARROW_SUMS_CASE)/handoff/dcmp.spef $(NARROW_SUMS_TEST)/spef-date/handoff/dcmp.spef \
	    || { echo "test-narrow-sums: FAIL: the spef-date case has the good SPEF's bytes"; exit 1; }
	$(call expect_failure,narrow-sums-spef-date,$(NARROW_SUMS_COMPARE) $(NARROW_SUMS_TEST)/spef-date $(NARROW_SUMS_TEST)/good.sums,\
	    ^FAIL +handoff/dcmp.spef +bytes differs,^CHECK narrow-sums FAIL: 1 of $(words $(NARROW_SUMS_FILES)) files failed \(handoff/dcmp.spef\))
	@$(call narrow_sums_copy,missing)
	rm $(NARROW_SUMS_TEST)/missing/handoff/dcmp_pins.csv
	$(call expect_failure,narrow-sums-missing,$(NARROW_SUMS_COMPARE) $(NARROW_SUMS_TEST)/missing $(NARROW_SUMS_TEST)/good.sums,\
	    ^FAIL +handoff/dcmp_pins.csv +missing,^CHECK narrow-sums FAIL: 1 of $(words $(NARROW_SUMS_FILES)) files failed \(handoff/dcmp_pins.csv\))
	@echo "test-narrow-sums: the good input and a change of GDS dates alone passed; a changed byte of a Liberty model, a date in the SPEF and a missing pin order each failed, for the expected reason"
