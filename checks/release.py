# Release-compliance report

import json
import os
import re
import sys
from collections import Counter

# macros of the block and the shape withdrawn by the new SRAM release, the bench's latency bounds and
# its throughput target
# (specification "dcmp: read-path dictionary word decompressor", section "Targets")
WITHDRAWN = "fakeram_256x64"
# The dictionary's master is fakeram7_256x32 unless the layout's settings name another (DICT_MACRO);
# a product on another master must hold none of fakeram7_256x32 either.
DICT_MACRO = os.environ.get("DICT_MACRO") or "fakeram7_256x32"
MACROS = {DICT_MACRO: 16, "fakeregfile_64x64": 4}
REPLACED = [] if DICT_MACRO == "fakeram7_256x32" else ["fakeram7_256x32"]
LATENCY_BOUND = 9
PASS_THROUGH = 2
THROUGHPUT_TARGET = 500
WORKLOAD = "test=workload"

# The inputs are those of the product that ships (make check-release names them): the netlist and GDS
# of its hand-off views, its synthesised netlist, the routed DEF of the layout that the views were made
# from, and the logs of its bench's runs, one per run of the design file, {run} standing for the run's
# name. The defaults are release 1.3's product, the metal-only ECO. A netlist may be given a column
# name as NAME=PATH; a netlist without one takes its file name.
KIT_DIR = os.environ.get("KIT_DIR", "build/kit")
NETLISTS = os.environ.get("RELEASE_NETLISTS", "synthesised=build/syn/dcmp.v hand-off=build/handoff/dcmp.v").split()
GDS = os.environ.get("RELEASE_GDS", "build/handoff/dcmp.gds")
DEF = os.environ.get("RELEASE_DEF", "build/metal-eco/final.def")
DESIGN = os.environ.get("RELEASE_DESIGN", "design_eco.json")
BENCH_LOG = os.environ.get("RELEASE_BENCH_LOG", "build/eco/bench/0.943/{run}.log")
REPORT = os.environ.get("RELEASE_REPORT", "build/release/compliance.rpt")

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam", "function", "task", "endmodule"}

# DEF orientation and the GDS reference's rotation and mirror that place a cell the same way
ORIENTATIONS = {"N": "r0", "S": "r180", "W": "r90", "E": "r270", "FN": "m90", "FS": "m0", "FW": "m45", "FE": "m135"}

failures = []
lines = []


def say(line):
    print(line, flush=True)
    lines.append(line)


def result(ok, name, text):
    say("%s  %-16s %s" % ("PASS" if ok else "FAIL", name, text))
    if not ok:
        failures.append(name)


def lef_macros():
    """Read name and size of every CLASS BLOCK macro in the flow's LEF list."""
    macros = {}
    with open(os.path.join(KIT_DIR, "lef.list")) as listing:
        paths = [line.strip() for line in listing if line.strip()]
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) and size:
                macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), path)
    return macros


def netlist_cells(path):
    """Count the instances of each cell type, name the memory instances and list the modules that a netlist defines."""
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read(), flags=re.S)
    counts = Counter()
    memories = {}
    modules = set(re.findall(r"^\s*module\s+(\\?\S+?)\s*[(#;]", text, re.M))
    for match in re.finditer(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(",
                             text, re.M | re.S):
        if match.group(1) not in KEYWORDS:
            cell = match.group(1).lstrip("\\")
            counts[cell] += 1
            if cell.startswith("fake"):
                memories[match.group(2).lstrip("\\")] = cell
    return counts, memories, modules


def def_macros(path):
    """Memory instances of the routed DEF: name -> (cell, x um, y um, orientation)."""
    placed = {}
    scale = 1000.0
    with open(path) as handle:
        for line in handle:
            units = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = float(units.group(1))
            match = re.match(r"^\s*-\s+(\S+)\s+(fake\S*)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                placed[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / scale,
                                                            int(match.group(4)) / scale, match.group(5))
            if line.startswith("END COMPONENTS"):
                break
    return placed


def gds_cells(path, macros):
    """Count the references of each cell under the top cells of a GDS, and place each memory reference."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    counts = Counter()
    references = []
    for top in layout.top_cells():
        for inst in top.each_inst():
            counts[inst.cell.name] += inst.size()
            if inst.cell.name.startswith("fake"):
                width, height = macros.get(inst.cell.name, (0.0, 0.0, ""))[:2]
                for trans in ([inst.dcplx_trans] if inst.size() == 1 else
                              [kdb.DCplxTrans(inst.da * a + inst.db * b) * inst.dcplx_trans
                               for a in range(inst.na) for b in range(inst.nb)]):
                    box = kdb.DBox(0, 0, width, height).transformed(trans)
                    code = str(trans).split()[0]
                    references.append((inst.cell.name, round(box.left, 3), round(box.bottom, 3), code))
    return counts, {cell.name for cell in layout.each_cell()}, references


def netlist_columns(entries):
    """Column name and path of each netlist: NAME=PATH, or else the file name (the path if that name is taken)."""
    columns = []
    for entry in entries:
        name, _, path = entry.rpartition("=")
        if not name:
            name = os.path.basename(path)
            if name in [taken for taken, _ in columns]:
                name = path
        columns.append((name, path))
    return columns


def bench_runs():
    """Name each bench run of the design file and find its log."""
    with open(DESIGN) as design_file:
        design = json.load(design_file)
    sources = design["files"] + design["bench"]["files"] + [DESIGN]
    newest = max(sources, key=os.path.getmtime)
    runs = []
    for args in design["bench"]["plusargs"]:
        name = args.replace("+", "").replace(" ", ",")
        runs.append((name, BENCH_LOG.format(run=name)))
    return runs, newest


say("# generated by checks/release.py: release-compliance report of dcmp")
say("release: withdrawn shape %s, netlists %s, GDS %s, routed DEF %s, bench logs %s of the runs of %s" % (
    WITHDRAWN, " ".join(NETLISTS), GDS, DEF, BENCH_LOG, DESIGN))

# read the macro shapes of the flow's LEF views
try:
    macros = lef_macros()
    result(bool(macros), "macro views", "%d macro shapes in %s/lef.list" % (len(macros), KIT_DIR))
except OSError as error:
    macros = {}
    result(False, "macro views", "cannot read the LEF list: %s" % error)
result(WITHDRAWN not in macros, "macro views",
       "%s %s the flow's LEF views" % (WITHDRAWN, "is in" if WITHDRAWN in macros else "is not in"))

# count the macros and the withdrawn shape in every netlist, and name each memory instance
columns = []
instances = {}
for stage, path in netlist_columns(NETLISTS):
    if not os.path.exists(path):
        result(False, "inputs", "netlist %s is missing" % path)
        continue
    counts, memories, modules = netlist_cells(path)
    columns.append((stage, counts))
    found = counts[WITHDRAWN] + (WITHDRAWN in modules)
    result(found == 0, "withdrawn shape", "%s: %d instances, %s" % (
        path, counts[WITHDRAWN], "a module definition" if WITHDRAWN in modules else "no definition"))
    for name in REPLACED:
        result(counts[name] + (name in modules) == 0, "replaced shape", "%s: %d instances of %s, %s" % (
            path, counts[name], name, "a module definition" if name in modules else "no definition"))
    unknown = sorted(name for name in counts if name.startswith("fake") and name not in macros)
    result(not unknown, "macro views", "%s: %d memory masters without a LEF view%s" % (
        path, len(unknown), ": " + " ".join(unknown) if unknown else ""))
    shapes = {name: counts[name] for name in MACROS}
    result(shapes == MACROS, "macro count", "%s: %s, the specification's %s" % (
        path, ", ".join("%d %s" % (counts[name], name) for name in MACROS),
        ", ".join("%d %s" % (number, name) for name, number in MACROS.items())))
    for name, cell in memories.items():
        instances.setdefault(name, {})[stage] = cell

# search the GDS for the withdrawn shape, and find each memory reference at its routed DEF placement
placements = {}
if not os.path.exists(DEF):
    result(False, "inputs", "routed DEF %s is missing" % DEF)
else:
    placements = def_macros(DEF)
if not os.path.exists(GDS):
    result(False, "inputs", "GDS %s is missing" % GDS)
else:
    try:
        references, names, located = gds_cells(GDS, macros)
        columns.append(("GDS", references))
        hits = sorted(name for name in names if WITHDRAWN in name.lower())
        result(not hits, "withdrawn shape", "%s: %d cells of %d named like %s%s" % (
            GDS, len(hits), len(names), WITHDRAWN, ": " + " ".join(hits) if hits else ""))
        for replaced in REPLACED:
            hits = sorted(name for name in names if replaced in name.lower())
            result(not hits, "replaced shape", "%s: %d cells of %d named like %s%s" % (
                GDS, len(hits), len(names), replaced, ": " + " ".join(hits) if hits else ""))
        shapes = {name: references[name] for name in MACROS}
        result(shapes == MACROS, "macro count", "%s: %s references, the specification's %s" % (
            GDS, ", ".join("%d %s" % (references[name], name) for name in MACROS),
            ", ".join("%d %s" % (number, name) for name, number in MACROS.items())))
        unplaced = list(located)
        for name, (cell, x, y, orientation) in placements.items():
            wanted = (cell, round(x, 3), round(y, 3), ORIENTATIONS.get(orientation, orientation))
            if wanted in unplaced:
                unplaced.remove(wanted)
                instances.setdefault(name, {})["GDS"] = cell
        result(bool(placements) and not unplaced and all("GDS" in instances.get(name, {}) for name in placements), "macro placement",
               "%d memory references in the GDS, %d at a memory placement of the routed DEF%s" % (
                   len(located), len(located) - len(unplaced),
                   "; not placed by the DEF: " + ", ".join("%s at %.3f %.3f %s" % entry for entry in unplaced[:4]) if unplaced else ""))
    except ImportError:
        result(False, "inputs", "no klayout module in %s: run with $PYTHON_EXE" % sys.executable)
    except Exception as error:
        result(False, "inputs", "cannot read %s: %s" % (GDS, error))

# list every macro shape with its count in each netlist and the GDS
say("")
say("Macro shapes (size from the LEF views; instances in each netlist, references in the GDS)")
say("%-20s %-16s %8s" % ("shape", "size um", "planned") + "".join(" %12s" % stage for stage, _ in columns))
for name in sorted(set(macros) | set(MACROS) | set(REPLACED)) + [WITHDRAWN]:
    size = "%.3f x %.3f" % macros[name][:2] if name in macros else ("withdrawn" if name == WITHDRAWN else "no view")
    say("%-20s %-16s %8d" % (name, size, MACROS.get(name, 0)) + "".join(" %12d" % counts[name] for _, counts in columns))
say("")

# list every memory instance with its shape, in each netlist and in the GDS
stages = [stage for stage, _ in columns]
say("Memory instances (shape in each netlist; in the GDS, the routed DEF's placement of a reference)")
say("%-40s %-18s" % ("instance", "shape") + "".join(" %11s" % stage for stage in stages) + "  placement um")
differ = []
for name in sorted(instances, key=lambda text: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]):
    seen = instances[name]
    cells = set(seen.values())
    if len(cells) != 1 or len(seen) != len(stages):
        differ.append(name)
    place = placements.get(name)
    say("%-40s %-18s" % (name, "/".join(sorted(cells))) + "".join(" %11s" % ("yes" if stage in seen else "no") for stage in stages)
        + ("  %.3f %.3f %s" % place[1:] if place else "  none"))
result(bool(instances) and not differ, "macro instances", "%d memory instances, each of one shape in %s%s" % (
    len(instances), ", ".join(stages) if stages else "no input", "; not in every one: " + " ".join(differ[:4]) if differ else ""))
say("")

# read the latency and throughput figures of every bench run
worst = None
pass_through = []
throughput = None
try:
    runs, newest = bench_runs()
except (OSError, KeyError, ValueError) as error:
    runs = []
    result(False, "inputs", "cannot read the bench runs of %s: %s" % (DESIGN, error))
for name, path in runs:
    if not os.path.exists(path):
        result(False, "inputs", "bench log %s is missing" % path)
        continue
    with open(path) as log:
        text = log.read()
    # The simulator's closing lines begin with "- ", and sign-off's bench logs end with lines of its own.
    verdict = [line for line in text.splitlines() if line.strip() and not line.startswith(("- ", "SIGNOFF "))]
    figures = {figure: [int(value) for value in re.findall(r"^FIGURE %s (\d+)\s*$" % figure, text, re.M)]
               for figure in ("latency_cycles", "pt_latency_cycles", "lines_per_kcycle")}
    wanted = ["latency_cycles", "pt_latency_cycles"] + (["lines_per_kcycle"] if name == WORKLOAD else [])
    absent = [figure for figure in wanted if not figures[figure]]
    problems = []
    if not verdict or verdict[-1] != "BENCH PASS" or "BENCH FAIL" in verdict:
        problems.append("no BENCH PASS")
    if os.path.getmtime(path) < os.path.getmtime(newest):
        problems.append("older than %s" % newest)
    if problems:
        result(False, "bench logs", "%s: %s" % (path, ", ".join(problems)))
    if absent:
        result(False, "bench figures", "%s: no FIGURE %s" % (path, ", no FIGURE ".join(absent)))
        continue
    line = "bench %-20s latency_cycles %d, pt_latency_cycles %d to %d" % (
        name, max(figures["latency_cycles"]), min(figures["pt_latency_cycles"]), max(figures["pt_latency_cycles"]))
    if name == WORKLOAD:
        throughput = min(figures["lines_per_kcycle"])
        line += ", lines_per_kcycle %d" % throughput
    say(line)
    worst = max(figures["latency_cycles"] + ([worst] if worst is not None else []))
    pass_through += figures["pt_latency_cycles"]
if runs and not any(name == WORKLOAD for name, _ in runs):
    result(False, "bench figures", "%s has no %s run to measure the throughput" % (DESIGN, WORKLOAD))

# report the measured latency and throughput
# The bounds are held by the sign-off goals on the bench figures; this report states the figures.
if worst is not None and throughput is not None:
    say("Measured latency: worst line %d core cycles over all %d bench runs on the RTL (bound %d); pass-through %d to %d "
        "cycles (exactly %d)" % (worst, len(runs), LATENCY_BOUND, min(pass_through), max(pass_through), PASS_THROUGH))
    say("Measured throughput: %d lines per 1000 cycles in the %s run (target at least %d)" % (
        throughput, WORKLOAD, THROUGHPUT_TARGET))
else:
    result(False, "bench figures", "the bench runs gave no worst latency or no throughput")

# write the report and finish with the verdict
if failures:
    say("CHECK release FAIL: %d items failed (%s)" % (len(failures), ", ".join(sorted(set(failures)))))
else:
    say("CHECK release PASS: no %s in %d netlists and the GDS; %d memory instances; figures of %d bench runs" % (
        " or ".join([WITHDRAWN] + REPLACED), len(NETLISTS), len(instances), len(runs)))
os.makedirs(os.path.dirname(REPORT) or ".", exist_ok=True)
with open(REPORT, "w") as report:
    report.write("\n".join(lines) + "\n")
print("release: wrote %s" % REPORT)
sys.exit(1 if failures else 0)
