# Equivalence of the placed netlist with the RTL

EQUIV_NETLIST = $(FLOW_DIR)/placed.v
EQUIV_STAGES = $(SYN_DIR)/stages
EQUIV_DIR = build/verif/equiv
EQUIV_THREADS = 4
EQUIV_WALL_S = 1200
EQUIV_LIBS = $(shell cat $(KIT_DIR)/lib_SS.list 2>/dev/null)

# take scan_out off the netlist copy, as off the reference
# The port becomes an inner wire, so that the chain ends keep their drivers.
EQUIV_NO_SCAN = s/,\s*scan_out\s*\)\s*;/);/ or die "no scan_out in the port list\n"; \
    s/\boutput\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/ or die "no scan_out output\n";

# bad case: the output buffer of mc_ready becomes an inverter
EQUIV_BAD_EDIT = s/\bBUFx\w+?_ASAP7_75t_(\w+)(\s+\S+\s*\(\.A\([^()]*\),\s*\.Y\(mc_ready\)\))/INVx1_ASAP7_75t_$$1$$2/ \
    or die "no buffer drives mc_ready\n";

.PHONY: equiv equiv-bad

# prove one netlist against the RTL: $(1) run name, $(2) edit of the netlist copy, $(3) exit code that passes
# The checker refuses paths through a link and inputs in its working folder, so it runs in the real
# folder behind build/, with every input one folder below.
define equiv_run
	@test -f $(EQUIV_NETLIST) || { echo "equiv: FAIL: $(EQUIV_NETLIST) is missing"; exit 1; }
	@test -f $(EQUIV_STAGES)/ladder.txt \
	    || { echo "equiv: FAIL: no synthesis stages in $(EQUIV_STAGES) (synthesis must run with -stages)"; exit 1; }
	@test -n "$(EQUIV_LIBS)" || { echo "equiv: FAIL: no libraries in $(KIT_DIR)/lib_SS.list"; exit 1; }
	@mkdir -p $(EQUIV_DIR)
	@run=$$(realpath $(EQUIV_DIR))/$(1); \
	rm -rf $$run; \
	mkdir -p $$run/in; \
	echo "equiv: $(1): reference of the RTL, scan_out removed"; \
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $$run/in/ref.findings -o $$run/in/ref.v $(RTL_FILES) > $$run/ref.log 2>&1 \
	    || { cat $$run/ref.log; echo "equiv: FAIL: no reference"; exit 1; }; \
	echo "equiv: $(1): copy of $(EQUIV_NETLIST), scan_out removed"; \
	perl -0pe '$(EQUIV_NO_SCAN) $(2)' $(EQUIV_NETLIST) > $$run/in/net.v || exit 1; \
	cp -r $(EQUIV_STAGES) $$run/in/stages; \
	{ \
	    echo "input_paths:"; \
	    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	    echo "verilog_design1_top: '$(DESIGN)'"; \
	    echo "verilog_design2_top: '$(DESIGN)'"; \
	    echo "liberty_files: [$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))',)]" | sed 's/,]$$/]/'; \
	    echo "mode: replace"; \
	    echo "golden_x: free"; \
	    echo "coarse_cells: true"; \
	    echo "clock: ['core_clk', 'apb_clk']"; \
	    echo "control_rule: off"; \
	    echo "constants: {scan_en: 0}"; \
	    echo "hints: ['in/stages']"; \
	    echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	    echo "threads: $(EQUIV_THREADS)"; \
	    echo "report_json: report.json"; \
	    echo "log_file: check.log"; \
	} > $$run/job.yaml; \
	echo "equiv: $(1): checking, at most $(EQUIV_WALL_S) s"; \
	start=$$(date +%s.%N); \
	(cd $$run && $(EQUIV) --config job.yaml > run.log 2>&1); \
	status=$$?; \
	end=$$(date +%s.%N); \
	grep -E "Verdict|diagnosis" $$run/run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] /equiv: /'; \
	echo "equiv: $(1): exit $$status after $$(awk "BEGIN { printf \"%.1f\", $$end - $$start }") s, log $$run/run.log"; \
	test $$status -eq $(3) || { echo "equiv: $(1) FAILED (exit $$status, $(3) expected)"; exit 1; }
endef

# only exit 0, equivalent, passes
equiv:
	$(call equiv_run,$(basename $(notdir $(EQUIV_NETLIST))),,0)
	@echo "equiv: passed"

# the netlist with one output inverted: only exit 1, not equivalent, passes
equiv-bad:
	$(call equiv_run,bad,$(EQUIV_BAD_EDIT),1)
	@echo "equiv-bad: the changed netlist was found not equivalent, as expected"
