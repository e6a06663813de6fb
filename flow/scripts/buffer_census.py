#!/usr/bin/env python3
# Buffer census of a routed layout
"""Buffers and inverters of a routed layout by origin, and hold buffers by the class of path.

    python3 flow/scripts/buffer_census.py --synth SYN.v --kit KIT_DIR --layout-tool 'CMD' FLOW_DIR

FLOW_DIR holds the stage databases of one layout (floorplan, pdn, scan, place, cts, groute, route, eco
and final .odb), the stage logs (place, cts, route, eco) and eco_summary.txt. The layout tool, which
reads those databases, runs flow/scripts/buffer_census_dump.tcl on each of them (CMD is its command
line up to the script, as tools/tools.mk gives it). KIT_DIR holds lib_SS.list and lib/.

Buffer or inverter
    A cell with one signal input and one output whose Liberty function (lib_SS.list) is that input
    (buffer) or its complement (inverter); the kit's HB* and CKINVDC* cells are found so. The flow's
    own summary counts BUF*, INV* and HB* by name, and both counts are printed.

Origin
    An instance dates from the first stage database from which it is present, under its name, in
    every later one, so that a name taken off and used again later dates from its return. It dates
    from synthesis if it is in the floorplan database and in the synthesised netlist, which must hold
    nothing that the floorplan database does not (scan.v is the netlist of scan.odb, which the census
    reads itself). Within a stage, the name given by the repair tells the step: hold* hold repair,
    clkbuf_* the clock tree builder (clkbuf_macro_* the SRAM clock buffers of flow/scripts/cts.tcl),
    input*/output* the port buffers of placement, and any other new name (rebuffer*, load_slew*,
    split*, remap* of rebuilt logic) repair of setup, slew, load and fanout. The groute rows are the
    repairs on global routes in flow/scripts/route.tcl. A name that the stage cannot have given
    (hold* before the clock tree, clkbuf_* after it, a port buffer after placement, any cell added by
    the finish) is counted as origin unclear. The stage logs' counts of inserted hold, port and clock
    buffers bound the counts found: more found than a log inserted fails the run, except hold
    buffers that a stage's setup repair inserted by its own hold passes before the stage's last hold
    repair, whose log gives only part of them: where the last hold repair's count (its last RSZ-0032
    line) leaves room among the older names, the excess is a note. Spare cells are
    not among these rows (below).

Spare cells
    The cells that the placement stage puts in clusters for later metal-only changes
    (flow/scripts/spares.tcl), named spare_<cluster>_tie, spare_<cluster>_dff<i> and
    spare_<cluster>_g<i>_<cell>, are a class of their own, counted by master and in total with
    their clusters (table 4). Their inverters and buffers are not counted by origin: table 1 gives
    them on a row of their own below its total, and the reconciliation with the flow's summary,
    which counts them, names them. The placement log's line "spares: N cells in K clusters" (none:
    no spares) must give the spare cells and clusters found in place.odb and in final.odb, every
    spare cell must date from placement, every cluster hold one tie cell, and an instance named
    spare_* must have one of the forms above, or the run fails.

Class of a hold buffer's path
    From each hold buffer the census walks forward through buffers and inverters, and then through
    logic, to the timing ends (register and clock-gate data pins, SRAM input pins, output ports),
    and backward in the same way to the starts (register and SRAM outputs, input ports). A buffer
    counts once, in the first class of this list that it reaches:
      1. into SRAM input pins (the dictionary's macro, fakeregfile_64x64);
      2. from input ports, by port name: mc_, lc_, apb_, pt_in_, scan_in, others;
      3. scan stitching: a scan flop's SI pin or a scan_out port (shift-mode paths);
      4. into other output ports;
      5. register to register, by the unit of the end (UNIT_GROUPS of flow/flow.mk, or registers
         outside them); of several units, those reached through buffers alone come first, then
         the order of UNIT_GROUPS;
      6. other or unclassified.
    The column "several" counts the buffers of a row that reach more than one end class (SRAM,
    scan, output port, end unit) or start at ports of more than one group.
    The rows of the hold table add up to the hold buffers of the origin table, or the run fails.
    A line under the table counts the hold buffers on a spare flop's scan path: those that reach a
    spare flop's SI pin through buffers and inverters alone, or that buffers and inverters alone
    lead back to from a spare flop's output; they stay in their class (scan stitching, or scan_in
    for a chain that starts at a spare flop).

Exit status 1, with a FAIL line, on a missing or unreadable input, a dump that did not complete,
a synthesised netlist that is not the layout's, or totals that do not add up.
"""

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor

STAGES = ["floorplan", "pdn", "scan", "place", "cts", "groute", "route", "eco", "final"]
STAGE_LOGS = {"place": "place.log", "cts": "cts.log", "groute": "route.log", "eco": "eco.log"}
SUMMARY = "eco_summary.txt"
# the dictionary's master: fakeram7_256x32 unless the layout's settings name another (DICT_MACRO)
MACRO_NAMES = {os.environ.get("DICT_MACRO") or "fakeram7_256x32": "dictionary", "fakeregfile_64x64": "return buffer"}
PORT_GROUPS = ["mc_", "lc_", "apb_", "pt_in_", "scan_in"]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_(\d+)_(tie|dff\d+|g\d+_[A-Za-z0-9]+)")
SPARE_LOG = re.compile(r"^spares:\s+(\d+)\s+cells\s+in\s+(\d+)\s+clusters\s*$", re.M)


class CensusError(Exception):
    pass


def progress(text):
    print("census: " + text, file=sys.stderr, flush=True)


def plain(name):
    """Name without the escapes of DEF and Verilog."""
    return name.replace("\\", "")


# read the inputs

def read_synth_netlist(path):
    """Instance names and cells of the synthesised netlist; a cut or empty file is an error."""
    with open(path, errors="replace") as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    ends = re.findall(r"^\s*endmodule\b", text, re.M)
    if not modules or len(modules) != len(ends):
        raise CensusError("synthesised netlist %s: %d module headers and %d endmodule lines, so it is cut "
                          "or not a netlist" % (path, len(modules), len(ends)))
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) not in keywords:
            cells[plain(match.group(2))] = match.group(1)
    if not cells:
        raise CensusError("synthesised netlist %s: no cell instances found" % path)
    return cells


def read_liberty(kit, wanted):
    """Buffer, inverter, sequential and pin facts of the wanted cells, from the slow corner's Liberty list."""
    listing = os.path.join(kit, "lib_SS.list")
    if not os.path.isfile(listing):
        raise CensusError("library list %s is missing" % listing)
    with open(listing) as handle:
        entries = [line.strip() for line in handle if line.strip()]
    if not entries:
        raise CensusError("library list %s is empty" % listing)
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", re.M)
    pin_start = re.compile(r"^\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", re.M)
    cells = {}
    for entry in entries:
        # the list names files as the flow saw them; take the kit folder's copy of each
        path = entry if os.path.isfile(entry) else os.path.join(kit, "lib", os.path.basename(entry))
        if not os.path.isfile(path):
            raise CensusError("Liberty file %s of %s is missing" % (entry, listing))
        with open(path, errors="replace") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in cell_start.finditer(text)]
        if not starts:
            raise CensusError("Liberty file %s: no cell groups" % path)
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            pin_matches = list(pin_start.finditer(body))
            for pin_index, match in enumerate(pin_matches):
                pin_end = pin_matches[pin_index + 1].start() if pin_index + 1 < len(pin_matches) else len(body)
                pin_body = body[match.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                clock = re.search(r"\bclock\s*:\s*true\b", pin_body)
                pins[match.group(1)] = (direction.group(1) if direction else "",
                                        function.group(1) if function else None, bool(clock))
            sequential = bool(re.search(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|"
                                        r"clock_gating_integrated_cell\s*:", body, re.M))
            inputs = [pin for pin, fact in pins.items() if fact[0] == "input"]
            outputs = [pin for pin, fact in pins.items() if fact[0] == "output"]
            kind = ""
            if not sequential and len(inputs) == 1 and len(outputs) == 1:
                function = re.sub(r"[\s()]", "", pins[outputs[0]][1] or "")
                if function == inputs[0]:
                    kind = "buffer"
                elif function in ("!" + inputs[0], inputs[0] + "'"):
                    kind = "inverter"
            cells[name] = {"kind": kind, "sequential": sequential, "pins": pins}
    return cells


def run_dumps(flow, work, tool, jobs):
    """Dump every stage database with the layout tool, several at once."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "buffer_census_dump.tcl")
    os.makedirs(work, exist_ok=True)

    def dump(stage):
        out = os.path.join(work, stage + ".dump")
        log = os.path.join(work, stage + ".log")
        for stale in (out, out + ".part"):
            if os.path.exists(stale):
                os.remove(stale)
        environment = dict(os.environ, CENSUS_DB=os.path.join(flow, stage + ".odb"), CENSUS_OUT=out,
                           CENSUS_NETS="1" if stage == "final" else "0")
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(tool) + [script], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT).returncode
        return stage, status, out, log

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(dump, STAGES))
    for stage, status, out, log in results:
        if status != 0 or not os.path.isfile(out):
            raise CensusError("dump of %s.odb failed (exit %d), see %s" % (stage, status, log))
    return {stage: out for stage, _, out, _ in results}


def read_dump(path, with_nets):
    """Instances, and for the final stage masters and nets, of one dump; the end mark must be there."""
    instances = {}
    masters = {}
    nets = []
    dbu = None
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            tag = fields[0]
            if tag == "I" and len(fields) == 3:
                instances[plain(fields[1])] = fields[2]
            elif tag == "N" and len(fields) == 3:
                nets.append((plain(fields[1]), fields[2], [], []))
            elif tag == "P" and len(fields) == 4 and nets:
                nets[-1][2].append((plain(fields[1]), fields[2], fields[3]))
            elif tag == "B" and len(fields) == 3 and nets:
                nets[-1][3].append((plain(fields[1]), fields[2]))
            elif tag == "M" and len(fields) == 5:
                masters[fields[1]] = (fields[2] == "1", int(fields[3]), int(fields[4]))
            elif tag == "S" and len(fields) == 3:
                dbu = int(fields[2])
            elif tag == "E" and len(fields) == 1:
                complete = True
            else:
                raise CensusError("%s:%d: can't read: %s" % (path, number, line.strip()[:100]))
    if not complete or dbu is None:
        raise CensusError("%s is incomplete (no end mark or header)" % path)
    if not instances:
        raise CensusError("%s lists no instances" % path)
    if with_nets and (not nets or not masters):
        raise CensusError("%s lists no nets or masters" % path)
    return instances, masters, nets, dbu


def read_logs(flow):
    """Counts of inserted hold, port and clock buffers that each stage log gives."""
    counts = {}
    patterns = {
        "hold": r"RSZ-0032\]\s+Inserted\s+(\d+)\s+hold buffers",
        "port": r"RSZ-002[78]\]\s+Inserted\s+(\d+)\s+\S+\s+(?:input|output) buffers",
        "clock": r"CTS-0018\]\s+Created\s+(\d+)\s+clock buffers",
        "macro_clock": r"^cts:\s+(\d+)\s+SRAM clock buffers added",
    }
    for stage, name in STAGE_LOGS.items():
        path = os.path.join(flow, name)
        with open(path, errors="replace") as handle:
            text = handle.read()
        if not text.strip():
            raise CensusError("stage log %s is empty" % path)
        counts[stage] = {key: sum(int(value) for value in re.findall(pattern, text, re.M))
                         for key, pattern in patterns.items()}
        # the stage's last hold repair: the last RSZ-0032 count (earlier ones come from the setup
        # repair's own hold passes, whose log gives only part of what they insert)
        holds = re.findall(patterns["hold"], text, re.M)
        counts[stage]["hold_last"] = int(holds[-1]) if holds else 0
    return counts


def read_spare_log(flow):
    """Spare cells and clusters that the placement log's "spares: N cells in K clusters" line gives;
    no such line is no spares, two of them or a spares line about clusters in another form is an error."""
    path = os.path.join(flow, STAGE_LOGS["place"])
    with open(path, errors="replace") as handle:
        text = handle.read()
    counts = [(int(cells), int(clusters)) for cells, clusters in SPARE_LOG.findall(text)]
    unread = [line for line in text.splitlines() if line.startswith("spares:") and "clusters" in line
              and not SPARE_LOG.match(line)]
    if unread or len(counts) > 1:
        raise CensusError("%s: can't read the spare cells: %s" % (path, "; ".join(unread[:2]) or
                                                                  "%d lines 'spares: N cells in K clusters'" % len(counts)))
    return counts[0] if counts else (0, 0)


def spare_cluster(name):
    """Cluster of a spare cell's name, or None for a name not of the spare forms."""
    match = SPARE_NAME.fullmatch(name)
    return int(match.group(1)) if match else None


def read_summary(flow):
    path = os.path.join(flow, SUMMARY)
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and re.fullmatch(r"-?\d+(\.\d+)?", fields[1]):
                figures[fields[0]] = float(fields[1])
    for key in ("cells", "buffers"):
        if key not in figures:
            raise CensusError("%s has no '%s' line" % (path, key))
    return figures


def unit_groups(value):
    """Pairs of unit name and cell pattern from UNIT_GROUPS."""
    fields = value.split()
    if not fields or len(fields) % 2:
        raise CensusError("UNIT_GROUPS must be pairs of unit name and cell pattern, not: %r" % value)
    return [(fields[index], fields[index + 1]) for index in range(0, len(fields), 2)]


def default_units():
    if os.environ.get("UNIT_GROUPS"):
        return os.environ["UNIT_GROUPS"]
    settings = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow.mk")
    with open(settings) as handle:
        text = handle.read().replace("\\\n", " ")
    match = re.search(r"^export\s+UNIT_GROUPS\s*=\s*(.+)$", text, re.M)
    if not match:
        raise CensusError("no UNIT_GROUPS in %s" % settings)
    return match.group(1)


# origin of each buffer and inverter

def name_form(name):
    """Short pattern of an instance name: digits and what follows the first of them become *."""
    return re.sub(r"\d.*$", "*", name) if re.search(r"\d", name) else name


def name_kind(name):
    if re.fullmatch(r"hold\d+", name):
        return "hold"
    if name.startswith("clkbuf_macro_"):
        return "macro_clock"
    if name.startswith(("clkbuf_", "clkload", "clkinv")):
        return "clock"
    if re.fullmatch(r"(input|output)\d+", name):
        return "port"
    return "repair"


ORIGIN_ROWS = [
    # key, origin, stage
    ("synthesis", "synthesis", "netlist"),
    ("early", "floorplan and scan stages", "fp-scan"),
    ("place_port", "placement: port buffers", "place"),
    ("place_repair", "placement: slew, load, fanout, timing repair", "place"),
    ("clock", "clock tree: tree builder", "cts"),
    ("macro_clock", "clock tree: SRAM clock buffers", "cts"),
    ("setup_cts", "setup and limit repair", "cts"),
    ("setup_groute", "setup and limit repair", "groute"),
    ("setup_route", "setup and limit repair", "route"),
    ("hold_cts", "hold repair", "cts"),
    ("hold_groute", "hold repair", "groute"),
    ("hold_route", "hold repair", "route"),
    ("hold_eco", "hold repair, ECO (routed repair)", "eco"),
    ("setup_eco", "ECO (routed repair): setup, limits", "eco"),
    ("unclear", "origin unclear", "-"),
]
HOLD_ROWS = ["hold_cts", "hold_groute", "hold_route", "hold_eco"]


def origin_of(name, first, synth):
    kind = name_kind(name)
    if first in ("floorplan", "pdn", "scan"):
        if first == "floorplan" and name in synth:
            return "synthesis"
        return "early"
    if first == "place":
        return {"port": "place_port", "repair": "place_repair"}.get(kind, "unclear")
    if first == "cts":
        return {"clock": "clock", "macro_clock": "macro_clock", "hold": "hold_cts",
                "repair": "setup_cts"}.get(kind, "unclear")
    if first in ("groute", "route", "eco"):
        return {"hold": "hold_" + first, "repair": "setup_" + first}.get(kind, "unclear")
    return "unclear"


# path classes of the hold buffers

class Graph:
    def __init__(self, instances, masters, nets, liberty, units):
        self.instances = instances
        self.liberty = liberty
        self.units = units
        self.block = {name for name, fact in masters.items() if fact[0]}
        self.driver = {}
        self.sinks = defaultdict(list)
        self.in_pins = defaultdict(dict)
        self.out_net = defaultdict(dict)
        for net, _, pins, ports in nets:
            for port, direction in ports:
                if direction == "INPUT":
                    self.driver[net] = ("port", port)
                else:
                    self.sinks[net].append(("port", port, None))
            for inst, pin, direction in pins:
                if direction == "OUTPUT":
                    self.driver[net] = ("pin", inst, pin)
                    self.out_net[inst][pin] = net
                elif direction == "INPUT":
                    self.sinks[net].append(("pin", inst, pin))
                    self.in_pins[inst][pin] = net
        self.forward_memo = {}
        self.backward_memo = {}

    def cell(self, inst):
        return self.liberty.get(self.instances[inst], {})

    def is_buffer(self, inst):
        return self.cell(inst).get("kind") in ("buffer", "inverter")

    def unit(self, inst):
        for unit, pattern in self.units:
            if fnmatch.fnmatchcase(inst, pattern):
                return unit
        return "other registers"

    def end_class(self, inst, pin):
        """Class of a sink pin that ends the walk, or None to walk on through logic."""
        master = self.instances[inst]
        if master in self.block:
            return ("macro", master, re.sub(r"\[.*", "", pin))
        cell = self.cell(inst)
        if cell.get("sequential"):
            if cell["pins"].get(pin, ("", None, False))[2]:
                return ("clock pin", inst)
            if pin == "SI":
                return ("scan", "SI spare" if spare_cluster(inst) is not None else "SI")
            return ("reg", self.unit(inst))
        return None

    def forward(self, net, buffers_only):
        """Classes of the ends reached from a net; through buffers only, or through all logic."""
        key = (net, buffers_only)
        if key in self.forward_memo:
            return self.forward_memo[key]
        self.forward_memo[key] = frozenset()
        found = set()
        for sink in self.sinks.get(net, []):
            if sink[0] == "port":
                port = sink[1]
                found.add(("scan", "scan_out") if port.startswith("scan_out") else ("out", port))
                continue
            _, inst, pin = sink
            ended = self.end_class(inst, pin)
            if ended:
                found.add(ended)
            elif self.is_buffer(inst) or not buffers_only:
                for out in self.out_net.get(inst, {}).values():
                    found |= self.forward(out, buffers_only)
            else:
                found.add(("logic", inst))
        self.forward_memo[key] = frozenset(found)
        return self.forward_memo[key]

    def backward(self, net):
        """Classes of the starts that drive a net, through buffers and logic."""
        if net in self.backward_memo:
            return self.backward_memo[net]
        self.backward_memo[net] = frozenset()
        found = set()
        driver = self.driver.get(net)
        if driver is None:
            found.add(("undriven", net))
        elif driver[0] == "port":
            found.add(("in", driver[1]))
        else:
            _, inst, _ = driver
            master = self.instances[inst]
            cell = self.cell(inst)
            if master in self.block:
                found.add(("macro out", master))
            elif cell.get("sequential"):
                found.add(("reg", self.unit(inst)))
            elif not self.in_pins.get(inst):
                found.add(("constant", master))
            else:
                for source in self.in_pins[inst].values():
                    found |= self.backward(source)
        self.backward_memo[net] = frozenset(found)
        return self.backward_memo[net]


def port_group(port):
    for prefix in PORT_GROUPS:
        if port.startswith(prefix):
            return prefix
    return "others"


def classify(graph, inst, unit_order):
    """Row of one hold buffer, its end classes, its input port groups, and its start and end units."""
    out = next(iter(graph.out_net.get(inst, {}).values()), None)
    source = next(iter(graph.in_pins.get(inst, {}).values()), None)
    if out is None or source is None:
        return "other or unclassified", [], [], None, None
    ends = graph.forward(out, False)
    near = graph.forward(out, True)
    starts = graph.backward(source)

    # ends and port starts that the buffer reaches, each kind in the order of the header's list
    end_units = {end[1] for end in ends if end[0] == "reg"}
    near_units = {end[1] for end in near if end[0] == "reg"}
    ordered = sorted(end_units, key=lambda unit: (unit not in near_units, unit_order.index(unit)))
    macros = sorted({end[1] for end in ends if end[0] == "macro"})
    end_classes = ["into SRAM pins: %s (%s)" % (master, MACRO_NAMES.get(master, "macro")) for master in macros]
    if any(end[0] == "scan" for end in ends):
        end_classes.append("scan stitching (SI pins, scan_out)")
    if any(end[0] == "out" for end in ends):
        end_classes.append("into other output ports")
    end_classes += ["register to register, end in %s" % unit for unit in ordered]
    groups = sorted({port_group(start[1]) for start in starts if start[0] == "in"},
                    key=lambda group: (PORT_GROUPS + ["others"]).index(group))
    port_classes = ["from input ports: %s" % group for group in groups]

    # the first class of the list takes the buffer
    if macros:
        row = end_classes[0]
    elif port_classes:
        row = port_classes[0]
    elif end_classes:
        row = end_classes[0]
    else:
        row = "other or unclassified"
    start_units = sorted({start[1] for start in starts if start[0] == "reg"} |
                         {"SRAM read" for start in starts if start[0] == "macro out"},
                         key=lambda unit: unit_order.index(unit))
    start_unit = start_units[0] if start_units else "-"
    end_unit = ordered[0] if ordered else None
    return row, end_classes, port_classes, start_unit, end_unit


def spare_scan(graph, inst):
    """Whether a hold buffer sits on a spare flop's scan path: (into a spare flop's SI pin through
    buffers and inverters alone, out of a spare flop's output through buffers and inverters alone)."""
    out = next(iter(graph.out_net.get(inst, {}).values()), None)
    into = out is not None and ("scan", "SI spare") in graph.forward(out, True)
    net = next(iter(graph.in_pins.get(inst, {}).values()), None)
    seen = set()
    from_spare = False
    while net is not None:
        driver = graph.driver.get(net)
        if driver is None or driver[0] != "pin" or driver[1] in seen:
            break
        seen.add(driver[1])
        if graph.is_buffer(driver[1]):
            net = next(iter(graph.in_pins.get(driver[1], {}).values()), None)
            continue
        from_spare = bool(graph.cell(driver[1]).get("sequential")) and spare_cluster(driver[1]) is not None
        break
    return into, from_spare


def short_class(name):
    """End class in a few words, for the detail lines."""
    for prefix, short in (("into SRAM pins: ", ""), ("register to register, end in ", ""),
                          ("scan stitching (SI pins, scan_out)", "scan"), ("into other output ports", "output")):
        if name.startswith(prefix):
            return short or name[len(prefix):].split(" ")[0]
    return name


def macro_pins(graph, inst):
    out = next(iter(graph.out_net[inst].values()))
    return sorted({end[2] for end in graph.forward(out, False) if end[0] == "macro"})


def other_ports(graph, inst):
    source = next(iter(graph.in_pins[inst].values()))
    return sorted({re.sub(r"\[.*", "", start[1]) for start in graph.backward(source)
                   if start[0] == "in" and port_group(start[1]) == "others"})


# tables

def fmt_int(value):
    return "{:,}".format(value)


def main():
    parser = argparse.ArgumentParser(description="Buffers and inverters of a routed layout by origin, "
                                     "and hold buffers by the class of path.")
    parser.add_argument("flow", help="layout folder with the stage databases and logs")
    parser.add_argument("--synth", required=True, help="synthesised netlist of the layout")
    parser.add_argument("--kit", required=True, help="library set folder with lib_SS.list")
    parser.add_argument("--layout-tool", default=os.environ.get("CENSUS_LAYOUT_TOOL"),
                        help="command line of the layout tool that runs the dump script")
    parser.add_argument("--work", default=None, help="folder of the dumps (default build/census/RUN)")
    parser.add_argument("--out", default=None, help="copy of the tables (default WORK/census.txt)")
    parser.add_argument("--run", default=None, help="name of the run (default from the layout folder)")
    parser.add_argument("--units", default=None, help="UNIT_GROUPS (default the environment, else flow/flow.mk)")
    parser.add_argument("--jobs", type=int, default=4, help="dumps at once (default 4)")
    args = parser.parse_args()

    started = time.time()
    flow = os.path.abspath(args.flow)
    run = args.run or os.path.basename(os.path.dirname(flow) if os.path.basename(flow) == "flow" else flow)
    work = args.work or os.path.join("build", "census", run)
    try:
        # check that every input is there before any work
        progress("layout %s, run %s" % (flow, run))
        missing = [os.path.join(flow, stage + ".odb") for stage in STAGES]
        missing += [os.path.join(flow, name) for name in list(STAGE_LOGS.values()) + [SUMMARY]]
        missing += [args.synth, os.path.join(args.kit, "lib_SS.list")]
        missing = [path for path in missing if not os.path.isfile(path)]
        if missing:
            raise CensusError("missing input: " + ", ".join(missing))
        if not args.layout_tool:
            raise CensusError("no layout tool given (--layout-tool or CENSUS_LAYOUT_TOOL)")
        units = unit_groups(args.units or default_units())
        unit_order = [unit for unit, _ in units] + ["other registers", "SRAM read", "-"]

        # read the synthesised netlist, the logs and the summary
        progress("reading the synthesised netlist %s" % args.synth)
        synth = read_synth_netlist(args.synth)
        logs = read_logs(flow)
        spare_log = read_spare_log(flow)
        summary = read_summary(flow)

        # dump every stage database, then read them
        progress("dumping %d stage databases into %s" % (len(STAGES), work))
        dumps = run_dumps(flow, work, args.layout_tool, args.jobs)
        stage_instances = {}
        for stage in STAGES[:-1]:
            stage_instances[stage] = read_dump(dumps[stage], False)[0]
        stage_instances["final"], masters, nets, dbu = read_dump(dumps["final"], True)
        final = stage_instances["final"]
        missing_synth = [name for name in synth if name not in stage_instances["floorplan"]]
        if missing_synth:
            raise CensusError("%d of %d instances of the synthesised netlist are not in floorplan.odb (%s ...): "
                              "the netlist is not this layout's" % (len(missing_synth), len(synth),
                                                                    ", ".join(missing_synth[:3])))

        progress("reading the Liberty files of %s" % args.kit)
        liberty = read_liberty(args.kit, set(masters) | set(synth.values()))
        unknown = sorted(master for master in masters if master not in liberty and not master.startswith(PHYSICAL))
        if unknown:
            raise CensusError("cells of final.odb without a Liberty view: " + ", ".join(unknown))
    except (CensusError, OSError) as error:
        print("FAIL census: %s" % error)
        print("CENSUS FAIL: input")
        return 1

    failures = []
    notes = []

    # first stage of each instance's unbroken presence up to the final database
    first = {}
    for name in final:
        stage_index = len(STAGES) - 1
        while stage_index > 0 and name in stage_instances[STAGES[stage_index - 1]]:
            stage_index -= 1
        first[name] = STAGES[stage_index]

    def area(master):
        _, width, height = masters[master]
        return width * height / float(dbu * dbu)

    # spare cells, a class of their own: out of the buffers by origin
    spares = {name: master for name, master in final.items() if name.startswith(SPARE_PREFIX)}
    all_buffers = {name: master for name, master in final.items()
                   if liberty.get(master, {}).get("kind") in ("buffer", "inverter")}
    spare_buffers = {name: master for name, master in all_buffers.items() if name in spares}
    buffers = {name: master for name, master in all_buffers.items() if name not in spares}
    origin = {name: origin_of(name, first[name], synth) for name in buffers}
    by_name = {name for name, master in final.items() if master.startswith(("BUF", "INV", "HB"))}
    spare_by_name = by_name & set(spares)
    cells = [name for name, master in final.items() if master not in masters or not masters[master][0]]
    cells = [name for name in cells if not final[name].startswith(PHYSICAL)]
    synth_not_buffer = sorted(name for name in buffers if origin[name] == "synthesis"
                              and liberty.get(synth[name], {}).get("kind") not in ("buffer", "inverter"))

    # origin table
    lines = []
    say = lines.append
    say("Buffer census of run %s, generated by flow/scripts/buffer_census.py (rules in its header)" % run)
    say("layout %s, synthesised netlist %s" % (flow, os.path.abspath(args.synth)))
    say("")
    say("1. Buffers and inverters of final.odb by origin")
    say("")
    header = "%-46s %-8s %-30s %7s %9s %7s %9s %8s" % ("origin", "stage", "names", "buffers", "inverters",
                                                       "total", "area um2", "log")
    say(header)
    say("-" * len(header))
    rows = defaultdict(list)
    for name in buffers:
        rows[origin[name]].append(name)
    log_bounds = {
        "place_port": logs["place"]["port"],
        "clock": logs["cts"]["clock"],
        "macro_clock": logs["cts"]["macro_clock"],
        "hold_cts": logs["cts"]["hold"],
        "hold_groute": logs["groute"]["hold"],
        "hold_eco": logs["eco"]["hold"],
    }
    total = Counter()
    total_area = 0.0
    for key, label, stage in ORIGIN_ROWS:
        names = rows.get(key, [])
        if not names and key in ("early", "setup_route", "hold_route", "unclear"):
            continue
        kinds = Counter(liberty[buffers[name]]["kind"] for name in names)
        forms = Counter(name_form(name) for name in names)
        shown = ",".join(form for form, _ in forms.most_common(3)) + (",..." if len(forms) > 3 else "")
        row_area = sum(area(buffers[name]) for name in names)
        bound = log_bounds.get(key)
        say("%-46s %-8s %-30s %7s %9s %7s %9.1f %8s" % (label, stage, shown or "-", fmt_int(kinds["buffer"]),
                                                        fmt_int(kinds["inverter"]), fmt_int(len(names)), row_area,
                                                        "-" if bound is None else fmt_int(bound)))
        total.update(kinds)
        total_area += row_area
        if bound is not None and len(names) > bound:
            excess = len(names) - bound
            last = logs.get(stage, {}).get("hold_last", 0) if key.startswith("hold_") else 0
            numbered = sorted((int(name[4:]) for name in names if re.fullmatch(r"hold\d+", name)), reverse=True)
            # hold buffers beyond the log are taken as the setup repair's only if the stage's last hold
            # repair (its last RSZ-0032 line) accounts for the newest names, so that the excess falls
            # among the names that the setup repair's own passes gave before it
            if last and len(numbered) == len(names) and len(names) - last >= excess:
                notes.append("%s at %s: %d found, %d more than its log's %d: the setup repair's own hold passes "
                             "before the last hold repair (whose %d the log gives) logged only part of theirs"
                             % (label, stage, len(names), excess, bound, last))
            else:
                failures.append("%s at %s: %d found, but the stage log inserted %d" % (label, stage, len(names), bound))
    say("-" * len(header))
    say("%-46s %-8s %-30s %7s %9s %7s %9.1f" % ("total, without the spare cells", "", "", fmt_int(total["buffer"]),
                                               fmt_int(total["inverter"]), fmt_int(len(buffers)), total_area))
    spare_kinds = Counter(liberty[master]["kind"] for master in spare_buffers.values())
    spare_buffer_area = sum(area(master) for master in spare_buffers.values())
    say("%-46s %-8s %-30s %7s %9s %7s %9.1f %8s" % ("spare cells' buffers and inverters (table 4)", "place", "spare_*",
                                                    fmt_int(spare_kinds["buffer"]), fmt_int(spare_kinds["inverter"]),
                                                    fmt_int(len(spare_buffers)), spare_buffer_area, "-"))
    say("%-46s %-8s %-30s %7s %9s %7s %9.1f" % ("all buffers and inverters of final.odb", "", "",
                                               fmt_int(total["buffer"] + spare_kinds["buffer"]),
                                               fmt_int(total["inverter"] + spare_kinds["inverter"]),
                                               fmt_int(len(buffers) + len(spare_buffers)), total_area + spare_buffer_area))
    say("")
    say("log: buffers that the stage log says its repair inserted (RSZ-0027/0028 port, CTS-0018 tree,")
    say("cts.tcl SRAM clock buffers, RSZ-0032 hold); the rows may be lower where a later repair took some out.")
    say("Stages whose databases added no buffer or inverter (floorplan, pdn, scan, route, final) have no row.")
    if any(spare_log):
        say("Spare cells are in neither the rows by origin nor their total: %s says that placement put %s spare cells"
            % (STAGE_LOGS["place"], fmt_int(spare_log[0])))
        say("in %s clusters; table 4 counts them against that line, the spare row gives their buffers and inverters."
            % fmt_int(spare_log[1]))
    else:
        say("Spare cells are in neither the rows by origin nor their total; %s has no spares line (no spare cells)," %
            STAGE_LOGS["place"])
        say("and table 4 counts them against that; the spare row gives their buffers and inverters.")
    if rows.get("unclear"):
        say("origin unclear: " + ", ".join(sorted(rows["unclear"])[:20]))
    if synth_not_buffer:
        say("synthesised instances that are buffers only in the layout: %d (%s)" %
            (len(synth_not_buffer), ", ".join(synth_not_buffer[:5])))
    if sum(len(names) for names in rows.values()) + len(spare_buffers) != len(all_buffers):
        failures.append("origin rows hold %d and the spare row %d of %d buffers and inverters"
                        % (sum(len(names) for names in rows.values()), len(spare_buffers), len(all_buffers)))

    # reconciliation with the flow's own count
    differ = Counter(final[name] for name in set(all_buffers) ^ by_name)
    spare_cells = [name for name in cells if name in spares]
    say("")
    say("Cells of final.odb without fill, taps and macros: %s, of them %s spare cells (%s: cells %s)" %
        (fmt_int(len(cells)), fmt_int(len(spare_cells)), SUMMARY, fmt_int(int(summary["cells"]))))
    say("Buffers and inverters by Liberty function: %s = %s by origin + %s spare; by the flow's name rule" %
        (fmt_int(len(all_buffers)), fmt_int(len(buffers)), fmt_int(len(spare_buffers))))
    say("BUF*/INV*/HB*: %s = %s + %s spare (%s: buffers %s, the spare cells included)" %
        (fmt_int(len(by_name)), fmt_int(len(by_name) - len(spare_by_name)), fmt_int(len(spare_by_name)), SUMMARY,
         fmt_int(int(summary["buffers"]))))
    if differ:
        say("cells that the two rules count differently: " +
            ", ".join("%s %d" % (master, count) for master, count in sorted(differ.items())))
    if len(cells) != int(summary["cells"]) or len(by_name) != int(summary["buffers"]):
        failures.append("cell or buffer count differs from %s: the summary is not this layout's" % SUMMARY)

    # hold buffers by the class of path
    progress("walking the paths of %d hold buffers" % sum(len(rows.get(key, [])) for key in HOLD_ROWS))
    sys.setrecursionlimit(100000)
    graph = Graph(final, masters, nets, liberty, units)
    hold = {name: key for key in HOLD_ROWS for name in rows.get(key, [])}
    class_order = (["into SRAM pins: %s (%s)" % (master, label) for master, label in MACRO_NAMES.items()] +
                   ["from input ports: %s" % prefix for prefix in PORT_GROUPS + ["others"]] +
                   ["scan stitching (SI pins, scan_out)", "into other output ports"] +
                   ["register to register, end in %s" % unit for unit in unit_order[:-2]] +
                   ["other or unclassified"])
    placed = defaultdict(list)
    several = Counter()
    pairs = Counter()
    port_ends = defaultdict(Counter)
    spare_rows = Counter()
    spare_ways = Counter()
    for name in sorted(hold):
        row, end_classes, port_classes, start_unit, end_unit = classify(graph, name, unit_order)
        into, from_spare = spare_scan(graph, name)
        if into or from_spare:
            spare_rows[row] += 1
            spare_ways["into"] += into
            spare_ways["out of"] += from_spare
            spare_ways["both"] += into and from_spare
        if row not in class_order:
            class_order.insert(len(class_order) - 1, row)
        placed[row].append(name)
        if len(end_classes) > 1 or len(port_classes) > 1:
            several[row] += 1
        if row.startswith("from input ports"):
            port_ends[row][" + ".join(short_class(end) for end in end_classes) or "none"] += 1
        if row.startswith("register to register"):
            pairs[(start_unit, end_unit)] += 1

    say("")
    say("2. Hold buffers by the class of path they sit on (one row each; first class of the header's list)")
    say("")
    stage_names = [key.split("_")[1] for key in HOLD_ROWS if rows.get(key)]
    header = "%-52s" % "class" + "".join("%8s" % stage for stage in stage_names) + \
        "%8s %9s %8s" % ("total", "area um2", "several")
    say(header)
    say("-" * len(header))
    column_total = Counter()
    placed_total = 0
    for row in class_order:
        names = placed.get(row, [])
        counts = Counter(hold[name].split("_")[1] for name in names)
        column_total.update(counts)
        placed_total += len(names)
        row_area = sum(area(final[name]) for name in names)
        say("%-52s" % row + "".join("%8s" % fmt_int(counts[stage]) for stage in stage_names) +
            "%8s %9.1f %8s" % (fmt_int(len(names)), row_area, fmt_int(several[row])))
        if row.startswith("into SRAM pins") and names:
            pins = Counter(pin for name in names for pin in macro_pins(graph, name))
            say("%-52s" % ("    pins: " + ", ".join("%s %d" % item for item in pins.most_common(6))))
        if row.startswith("from input ports") and names:
            say("    ends: " + ", ".join("%s %d" % item for item in port_ends[row].most_common(4)))
        if row == "from input ports: others" and names:
            ports = Counter(port for name in names for port in other_ports(graph, name))
            say("    ports: " + ", ".join("%s %d" % item for item in ports.most_common(8)))
    say("-" * len(header))
    hold_area = sum(area(final[name]) for name in hold)
    say("%-52s" % "total" + "".join("%8s" % fmt_int(column_total[stage]) for stage in stage_names) +
        "%8s %9.1f %8s" % (fmt_int(placed_total), hold_area, fmt_int(sum(several.values()))))
    say("")
    say("several: buffers of the row that reach more than one end class (SRAM, scan, output port, end unit)")
    say("or start at ports of more than one group; ends: the end classes of a port row's buffers.")
    origin_hold = {stage: len(rows.get("hold_" + stage, [])) for stage in stage_names}
    say("Per-class rows sum to %s; the hold rows of table 1 hold %s (%s)." %
        (fmt_int(placed_total), fmt_int(len(hold)),
         ", ".join("%s %s" % (stage, fmt_int(origin_hold[stage])) for stage in stage_names)))
    if placed_total != len(hold) or any(column_total[stage] != origin_hold[stage] for stage in stage_names):
        failures.append("hold classes sum to %d, table 1 has %d hold buffers" % (placed_total, len(hold)))
    say("On a spare flop's scan path: %s hold buffers (%s); into a spare flop's SI %s, out of one %s, both %s." %
        (fmt_int(sum(spare_rows.values())),
         ", ".join("%s %s" % (re.sub(r" \(.*|^from input ports: ", "", row), fmt_int(spare_rows[row]))
                   for row in class_order if spare_rows[row]) or "in no row",
         fmt_int(spare_ways["into"]), fmt_int(spare_ways["out of"]), fmt_int(spare_ways["both"])))

    # start and end units of the register-to-register rows
    if pairs:
        say("")
        say("3. Register-to-register hold buffers by unit of start (rows) and end (columns)")
        say("")
        ends = [unit for unit in unit_order if any(pair[1] == unit for pair in pairs)]
        starts = [unit for unit in unit_order if any(pair[0] == unit for pair in pairs)]
        width = max(len(unit) for unit in ends) + 1
        say("%-16s" % "start \\ end" + "".join("%*s" % (width, unit) for unit in ends) + "%*s" % (width, "total"))
        for start in starts:
            say("%-16s" % start + "".join("%*s" % (width, fmt_int(pairs[(start, end)]) if pairs[(start, end)] else ".")
                                          for end in ends) +
                "%*s" % (width, fmt_int(sum(pairs[(start, end)] for end in ends))))
        say("%-16s" % "total" + "".join("%*s" % (width, fmt_int(sum(pairs[(start, end)] for start in starts)))
                                        for end in ends) + "%*s" % (width, fmt_int(sum(pairs.values()))))
        say("start: the first of the start's units in UNIT_GROUPS order ('-': from constants only,")
        say("'SRAM read': an SRAM output); end: the unit of the row in table 2.")

    # spare cells by master, their clusters, and their count against the placement log
    say("")
    say("4. Spare cells of final.odb by master (spare_<cluster>_<kind>, placed for metal-only changes)")
    say("")
    header = "%-28s %-10s %7s %9s %9s" % ("master", "function", "cells", "clusters", "area um2")
    say(header)
    say("-" * len(header))
    clusters = defaultdict(list)
    for name, master in spares.items():
        cluster = spare_cluster(name)
        if cluster is not None:
            clusters[cluster].append(name)

    def function(master):
        cell = liberty.get(master, {})
        inputs = [pin for pin, fact in cell.get("pins", {}).items() if fact[0] == "input"]
        if cell.get("kind"):
            return cell["kind"]
        if cell.get("sequential"):
            return "scan flop" if "SI" in inputs else "register"
        return "gate" if inputs else "tie"

    function_order = ["inverter", "buffer", "gate", "scan flop", "register", "tie"]
    by_master = Counter(spares.values())
    spare_area = 0.0
    for master in sorted(by_master, key=lambda master: (function_order.index(function(master)), master)):
        held = sum(1 for names in clusters.values() if any(spares[name] == master for name in names))
        spare_area += by_master[master] * area(master)
        say("%-28s %-10s %7s %9s %9.1f" % (master, function(master), fmt_int(by_master[master]), fmt_int(held),
                                           by_master[master] * area(master)))
    say("-" * len(header))
    say("%-28s %-10s %7s %9s %9.1f" % ("total", "", fmt_int(len(spares)), fmt_int(len(clusters)), spare_area))
    say("")
    sizes = Counter(len(names) for names in clusters.values())
    say("clusters: %s (%s)" % (fmt_int(len(clusters)), ", ".join("%d of %d cells" % (sizes[size], size)
                                                                 for size in sorted(sizes, reverse=True)) or "none"))
    place_spares = [name for name in stage_instances["place"] if name.startswith(SPARE_PREFIX)]
    place_clusters = {spare_cluster(name) for name in place_spares} - {None}
    log_line = "spares: %d cells in %d clusters" % spare_log
    say("%s; place.odb holds %s spare cells in %s clusters, final.odb %s in %s" %
        ("%s: \"%s\"" % (STAGE_LOGS["place"], log_line) if any(spare_log) else
         "%s: no line \"spares: N cells in K clusters\" (no spares)" % STAGE_LOGS["place"],
         fmt_int(len(place_spares)), fmt_int(len(place_clusters)), fmt_int(len(spares)), fmt_int(len(clusters))))
    flops = [name for name, master in spares.items() if liberty.get(master, {}).get("sequential")]
    chained = [name for name in flops if graph.driver.get(graph.in_pins[name].get("SI"), ("none",))[0] != "none"]
    clocked = [name for name in flops if graph.driver.get(graph.in_pins[name].get("CLK"), ("none",))[0] != "none"]
    say("spare flops: %s, with a driven SI pin (on a scan chain) %s, with a driven CLK pin %s" %
        (fmt_int(len(flops)), fmt_int(len(chained)), fmt_int(len(clocked))))
    resized = sorted(name for name in spares if stage_instances["place"].get(name, spares[name]) != spares[name])
    say("spare cells whose master changed since place.odb: %s%s" %
        (fmt_int(len(resized)), (" (%s)" % ", ".join(resized[:5])) if resized else ""))
    say("The spare cells are counted in the cells of %s and their buffers and inverters in its buffers;" % SUMMARY)
    say("table 1 keeps them out of its rows by origin and its total.")
    if (len(place_spares), len(place_clusters), len(spares), len(clusters)) != spare_log * 2:
        failures.append("spare cells: %s says %d cells in %d clusters, but place.odb holds %d in %d and final.odb %d in %d"
                        % (STAGE_LOGS["place"], spare_log[0], spare_log[1], len(place_spares), len(place_clusters),
                           len(spares), len(clusters)))
    malformed = sorted(name for name in spares if spare_cluster(name) is None)
    if malformed:
        failures.append("%d instances named %s* are not spare_<cluster>_tie, _dff<i> or _g<i>_<cell>: %s"
                        % (len(malformed), SPARE_PREFIX, ", ".join(malformed[:5])))
    not_placed = sorted(name for name in spares if first[name] != "place")
    if not_placed:
        failures.append("%d spare cells do not date from place.odb: %s"
                        % (len(not_placed), ", ".join("%s (%s)" % (name, first[name]) for name in not_placed[:5])))
    ties = Counter(spare_cluster(name) for name, master in spares.items() if function(master) == "tie")
    odd = sorted(cluster for cluster in clusters if ties[cluster] != 1)
    if odd:
        failures.append("%d spare clusters without exactly one tie cell: %s"
                        % (len(odd), ", ".join("spare_%d (%d)" % (cluster, ties[cluster]) for cluster in odd[:5])))

    say("")
    for note in notes:
        say("note: " + note)
    for failure in failures:
        say("FAIL census: " + failure)
    elapsed = time.time() - started
    if failures:
        say("CENSUS FAIL: %d of the totals do not add up (%.1f s)" % (len(failures), elapsed))
    else:
        say("CENSUS PASS: %s buffers and inverters and %s spare cells (%s of them buffers and inverters), %s hold "
            "buffers, every one in exactly one row (%.1f s)"
            % (fmt_int(len(buffers)), fmt_int(len(spares)), fmt_int(len(spare_buffers)), fmt_int(len(hold)), elapsed))
    for line in lines:
        print(line)
    out = args.out or os.path.join(work, "census.txt")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    progress("tables written to %s" % out)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
