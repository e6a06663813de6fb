# Read-back of the hand-off views against the routed layout

import bisect
import hashlib
import os
import re
import shlex
import subprocess
import sys
import threading
import time

DESIGN = os.environ.get("DESIGN", "dcmp")
VIEWS = os.environ.get("HANDOFF_DIR", "build/handoff")
LAYOUT = os.environ.get("HANDOFF_SRC", "build/flow")
KIT_DIR = os.environ.get("KIT_DIR", "build/kit")
WORK = os.environ.get("HANDOFF_CHECK_DIR", os.path.join(os.environ.get("HANDOFF_RUN", "build/handoff-run"), "check"))
CORNERS = os.environ.get("HANDOFF_CORNERS", "SS TT FF").split()
MODES = os.environ.get("HANDOFF_MODES", "func shift").split()
GRID_LAYERS = os.environ.get("HANDOFF_GRID_LAYERS", "M8 M9").split()
STA = shlex.split(os.environ.get("HANDOFF_CHECK_STA", "openroad -no_splash -exit -threads 1"))
JOBS = int(os.environ.get("HANDOFF_CHECK_JOBS", "4"))
MINUTES = float(os.environ.get("HANDOFF_CHECK_MINUTES", "30"))
TIMING_MODE = "func"

# tolerance of the timing model against the layout's own port timing
# A model that reads faster than the layout hides a miss at the top, so it may be at most 3 ps
# optimistic: the model writer and OpenSTA were seen to agree within 1.4 ps on most arcs, and 3 ps
# leaves room for the tables' rounding. A slower model only costs the top margin, so it may be up to
# 2% of the core period pessimistic: the two timers were seen to differ by up to 12 ps on paths
# through one complex cell (OA332x1), and the largest pessimism on the layout of release 1.2 (r32)
# is 12.0 ps (setup of an APB input at SS).
# The read-back is done once for both grades: one layout and one model at each corner serve both,
# and the arcs compared (setup and hold of the inputs, clock to output) are delays that the period
# does not move, so the timing session reads the layout with its input and output delays taken out.
# The one bound is therefore the tighter grade's: 2% of the 1.15 GHz grade's 869 ps, 17.4 ps, which
# also keeps within the 1.06 GHz grade's 18.9 ps (2% of 943 ps).
OPTIMISM_PS = 3.0
PESSIMISM_PS = 17.4

failures = []
count = 0


def result(ok, name, text):
    global count
    count += 1
    print("%s  %-22s %s" % ("PASS" if ok else "FAIL", name, text), flush=True)
    if not ok:
        failures.append(name)


def say(text):
    print("handoff: %s" % text, flush=True)


def first_few(names, limit=4):
    names = sorted(names)
    return " ".join(names[:limit]) + (" and %d more" % (len(names) - limit) if len(names) > limit else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# geometry
def nm(text, scale):
    return int(round(float(text) * scale))


def orient(x, y, code):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[code]


def placed_rect(rect, origin, code):
    (x0, y0), (x1, y1) = orient(rect[0], rect[1], code), orient(rect[2], rect[3], code)
    return (origin[0] + min(x0, x1), origin[1] + min(y0, y1), origin[0] + max(x0, x1), origin[1] + max(y0, y1))


def um(rect):
    return "(%s)" % ", ".join("%.3f" % (value / 1000.0) for value in rect)


# routed DEF: die, signal and supply pins, grid-layer wires
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path):
    layout = {"pins": {}, "grid": {}, "signal_grid_wires": 0}
    section = None
    text = []
    net = None
    scale = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                scale = 1000.0 / float(words[3])
            elif words[0] == "DESIGN" and section is None:
                layout["design"] = words[1]
            elif words[0] == "DIEAREA":
                points = [(nm(x, scale), nm(y, scale)) for x, y in POINT.findall(line)]
                if len(points) != 2:
                    raise ValueError("the die is not a rectangle")
                layout["die"] = (points[0][0], points[0][1], points[1][0], points[1][1])
            elif words[0] in ("PINS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                text.append(line)
                if line.rstrip().endswith(";"):
                    read_def_pin(" ".join(text), scale, layout)
                    text = []
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                read_def_wire(line, net, scale, layout)
            elif section == "NETS":
                for layer in re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(\S+)", line):
                    if layer in GRID_LAYERS:
                        layout["signal_grid_wires"] += 1
    if scale is None or "die" not in layout:
        raise ValueError("no units or die area")
    return layout


def read_def_pin(text, scale, layout):
    head = re.match(r"\s*-\s+(\S+)", text)
    if not head:
        raise ValueError("a pin entry without a name: %s" % text.strip()[:60])
    name = head.group(1).replace("\\", "")
    use = re.search(r"\+\s*USE\s+(\S+)", text)
    direction = re.search(r"\+\s*DIRECTION\s+(\S+)", text)
    if "POLYGON" in text:
        raise ValueError("pin %s has a polygon, which this check does not read" % name)
    shapes = []
    for port in re.split(r"\+\s*PORT\b", text)[1:] or [text]:
        rects = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                           r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
        if rects and not place:
            raise ValueError("pin %s has shapes but no placement" % name)
        for layer, *corners in rects:
            rect = tuple(nm(value, scale) for value in corners)
            origin = (nm(place.group(1), scale), nm(place.group(2), scale))
            shapes.append((layer, placed_rect(rect, origin, place.group(3))))
    layout["pins"][name] = {"use": use.group(1) if use else "SIGNAL",
                            "direction": direction.group(1) if direction else "", "shapes": shapes}


def read_def_wire(line, net, scale, layout):
    if re.search(r"\b(?:RECT|POLYGON)\s+(?:%s)\b" % "|".join(GRID_LAYERS), line):
        raise ValueError("special net %s has a rectangle or polygon on a grid layer, which this check does not read" % net)
    wire = re.search(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)\s+(\d+)(.*)", line)
    if not wire or wire.group(1) not in GRID_LAYERS:
        return
    layer, width, rest = wire.group(1), nm(wire.group(2), scale), wire.group(3)
    points = []
    for x, y in POINT.findall(rest):
        previous = points[-1] if points else (None, None)
        points.append((previous[0] if x == "*" else nm(x, scale), previous[1] if y == "*" else nm(y, scale)))
    if len(points) < 2 or width == 0:
        return
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 != x1 and y0 != y1:
            raise ValueError("special net %s has a diagonal wire on %s" % (net, layer))
        half = width // 2
        if x0 == x1:
            rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        else:
            rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        layout["grid"].setdefault(net, set()).add((layer, rect))


# LEF: the abstract's macro, and the kit's routing layers
def read_lef(path):
    macro = None
    where = None
    layer = None
    with open(path) as handle:
        lines = handle.readlines()
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO" and words[1] == DESIGN:
            macro = {"size": None, "pins": {}, "obs": {}}
            where = "macro"
        elif macro is None or where is None:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (nm(words[1], 1000), nm(words[3], 1000))
        elif words[0] == "PIN":
            pin = macro["pins"].setdefault(words[1], {"use": "SIGNAL", "direction": "", "shapes": []})
            where = "pin"
        elif words[0] == "OBS":
            where = "obs"
        elif words[0] == "USE" and where == "pin":
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and where == "pin":
            pin["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "POLYGON":
            raise ValueError("%s has a polygon, which this check does not read" % path)
        elif words[0] == "RECT":
            numbers = [nm(value, 1000) for value in words[1:] if re.match(r"^-?[\d.]+$", value)][-4:]
            rect = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                    max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            if where == "pin":
                pin["shapes"].append((layer, rect))
            elif where == "obs":
                macro["obs"].setdefault(layer, []).append(rect)
        elif words[0] == "END" and len(words) > 1:
            if words[1] == DESIGN:
                where = None
            elif where == "pin":
                where = "macro"
        elif words[0] == "END" and where == "obs":
            where = "macro"
    return macro


def routing_layers():
    layers = []
    for path in read_list(os.path.join(KIT_DIR, "lef.list")):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", match.group(2), re.M) and match.group(1) not in layers:
                layers.append(match.group(1))
    return layers


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


# Liberty: a small reader of groups and attributes
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\s*\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) > 1 and text[0] == '"' and text[-1] == '"' else text


def parse_liberty(path):
    with open(path) as handle:
        tokens = [tok for tok in TOKEN.findall(handle.read()) if not tok.startswith("/*") and not tok.startswith("\\")]
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        tok = tokens[index]
        if tok == "}":
            if len(stack) == 1:
                raise ValueError("a closing brace without a group at token %d" % index)
            stack.pop()
            index += 1
        elif tok == ";":
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            value = []
            index += 2
            while index < len(tokens) and tokens[index] not in (";", "}"):
                value.append(tokens[index])
                index += 1
            stack[-1].attrs[tok] = unquote(" ".join(value))
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            args = []
            index += 2
            while tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(unquote(tokens[index]))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(tok, args)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attrs.setdefault(tok, []).append(args)
        else:
            raise ValueError("cannot read token %d: %r" % (index, tok))
    if len(stack) != 1:
        raise ValueError("a group is not closed")
    return root


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, point)))
    x0, x1 = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - x0) / (x1 - x0)


def table_value(table, templates, point):
    """Value of a table at a point given by its variables, by linear interpolation."""
    template = templates.get(table.args[0] if table.args else "scalar", {})
    rows = [numbers(row) for row in table.attrs["values"][0]]
    axes = []
    for number in (1, 2, 3):
        index = table.attrs.get("index_%d" % number) or template.get("index_%d" % number)
        variable = template.get("variable_%d" % number)
        if index:
            axes.append((variable, numbers(index[0][0])))
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0], point[axes[0][0]])
    if len(axes) > 2:
        raise ValueError("a table of three variables")
    column = [interpolate(axes[1][1], row, point[axes[1][0]]) for row in rows]
    return interpolate(axes[0][1], column, point[axes[0][0]])


def read_model(path):
    """Pins and port timing of the model: pin -> direction, and arcs at the first point of each table."""
    root = parse_liberty(path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError("%d libraries" % len(libraries))
    library = libraries[0]
    templates = {group.args[0]: {key: value for key, value in group.attrs.items()}
                 for group in library.find("lu_table_template")}
    bus_types = {group.args[0]: group.attrs for group in library.find("type")}
    cells = [cell for cell in library.find("cell") if cell.args == [DESIGN]]
    if len(cells) != 1:
        raise ValueError("no single cell %s" % DESIGN)
    pins = []
    for child in cells[0].children:
        if child.kind == "pin":
            pins.append((child.args[0], child))
        elif child.kind == "bus":
            bits = child.find("pin")
            if not bits:
                kind = bus_types.get(child.attrs.get("bus_type"), {})
                low, high = sorted((int(kind.get("bit_from", 0)), int(kind.get("bit_to", 0))))
                bits = [Group("pin", ["%s[%d]" % (child.args[0], bit)]) for bit in range(low, high + 1)]
                for bit in bits:
                    bit.attrs = dict(child.attrs)
                    bit.children = child.children
            for bit in bits:
                bit.attrs.setdefault("direction", child.attrs.get("direction", ""))
                pins.append((bit.args[0], bit))
    model = {"library": library.args[0], "pins": {}, "checks": {}, "delays": {}}
    for name, pin in pins:
        model["pins"][name] = pin.attrs.get("direction", "")
        load = float(pin.attrs.get("capacitance", "0"))
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            clock = timing.attrs.get("related_pin", "")
            check = re.match(r"^(setup|hold)_(rising|falling)$", kind)
            if check:
                values = [table_value(table, templates, {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0})
                          for table in timing.children if table.kind in ("rise_constraint", "fall_constraint")]
                key = (check.group(1), name, clock)
                model["checks"][key] = max(values + [model["checks"].get(key, float("-inf"))])
            elif kind in ("rising_edge", "falling_edge"):
                for table in timing.children:
                    if table.kind not in ("cell_rise", "cell_fall"):
                        continue
                    value = table_value(table, templates, {"input_net_transition": 0.0, "total_output_net_capacitance": load})
                    key = (name, clock, table.kind[5:])
                    late, early = model["delays"].get(key, (float("-inf"), float("inf")))
                    model["delays"][key] = (max(late, value), min(early, value))
    return model


# OpenSTA sessions
def constraints_copy(source, target_dir, drop):
    """Copy a mode's constraints and the project files that they source, without the commands in drop."""
    os.makedirs(target_dir, exist_ok=True)
    target = os.path.join(target_dir, os.path.basename(source))
    with open(source) as handle:
        lines = handle.read().splitlines()
    kept = []
    skipping = False
    for line in lines:
        words = line.split()
        if skipping or (words and words[0] in drop):
            skipping = line.rstrip().endswith("\\")
            continue
        sourced = re.match(r"^(\s*source\s+)(\S+)\s*$", line)
        if sourced and not os.path.isabs(sourced.group(2)):
            line = sourced.group(1) + constraints_copy(sourced.group(2), target_dir, drop)
        kept.append(line)
    with open(target, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    return target


def run_sessions(sessions):
    """Run OpenSTA sessions, a few at a time; each is (name, script, environment, output)."""
    waiting = list(sessions)
    running = []
    finished = {}
    while waiting or running:
        while waiting and len(running) < JOBS:
            name, script, env, output = waiting.pop(0)
            if os.path.exists(output):
                os.remove(output)
            log = open(os.path.join(WORK, name + ".log"), "w")
            process = subprocess.Popen(STA + [script], env=dict(os.environ, **env), stdout=log, stderr=subprocess.STDOUT)
            running.append((name, process, log, output, time.time()))
            say("session %s started" % name)
        time.sleep(1)
        for entry in list(running):
            name, process, log, output, start = entry
            late = time.time() - start > MINUTES * 60
            if late:
                process.kill()
            if process.poll() is None and not late:
                continue
            process.wait()
            log.close()
            running.remove(entry)
            lines = []
            if os.path.exists(output):
                with open(output) as handle:
                    lines = [line.rstrip("\n").split("\t") for line in handle]
            complete = bool(lines) and lines[-1] == ["done"] and process.returncode == 0
            problem = "" if complete else "%s after %.0f s (exit %s), see %s" % (
                "timed out" if late else "stopped", time.time() - start, process.returncode,
                os.path.join(WORK, name + ".log"))
            finished[name] = (lines if complete else None, problem)
            say("session %s %s" % (name, "finished in %.0f s" % (time.time() - start) if complete else problem))
    return finished


# the check
def main():
    os.makedirs(WORK, exist_ok=True)
    here = os.path.dirname(os.path.abspath(__file__))
    paths = {"gds": "%s.gds" % DESIGN, "netlist": "%s.v" % DESIGN, "lef": "%s.lef" % DESIGN,
             "spef": "%s.spef" % DESIGN, "pins": "%s_pins.csv" % DESIGN}
    paths.update({"sdc/%s" % mode: "%s_%s.sdc" % (DESIGN, mode) for mode in MODES})
    paths.update({"lib/%s" % corner: "%s_%s.lib" % (DESIGN, corner) for corner in CORNERS})
    paths = {name: os.path.join(VIEWS, path) for name, path in paths.items()}
    layout_paths = {name: os.path.join(LAYOUT, "final.%s" % name) for name in ("def", "gds", "v")}
    sources = {mode: os.environ.get("SDC_%s" % mode.upper(), "") for mode in MODES}
    say("views of %s in %s against the layout in %s; corners %s, modes %s" % (
        DESIGN, VIEWS, LAYOUT, " ".join(CORNERS), " ".join(MODES)))

    # every input present
    missing = [path for path in list(paths.values()) + list(layout_paths.values()) + list(sources.values())
               + [os.path.join(KIT_DIR, "lef.list")] if path and not os.path.isfile(path)]
    missing += ["the constraints of mode %s (SDC_%s)" % (mode, mode.upper()) for mode, path in sources.items() if not path]
    result(not missing, "inputs", "%d views, the routed DEF, GDS and netlist, and the mode constraints%s" % (
        len(paths), ": missing " + " ".join(missing) if missing else " are present"))
    if missing:
        return

    # read the layout
    try:
        layout = read_def(layout_paths["def"])
    except (OSError, ValueError, KeyError, IndexError) as error:
        result(False, "layout", "cannot read %s: %s" % (layout_paths["def"], error))
        return
    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    die = layout["die"]
    say("layout: die %s um, %d signal pins, supplies %s" % (um(die), len(signal), " ".join(sorted(supply))))

    # read the models first: the clock of each output steers the timing sessions
    models = {}
    for corner in CORNERS:
        try:
            models[corner] = read_model(paths["lib/%s" % corner])
        except (OSError, ValueError, KeyError, IndexError) as error:
            result(False, "lib %s" % corner, "cannot read %s: %s" % (paths["lib/%s" % corner], error))

    # start the sessions: one for each corner on the layout, two for each mode on the netlist
    timing_sdc = constraints_copy(sources[TIMING_MODE], os.path.join(WORK, "constraints"),
                                  ("set_driving_cell", "set_input_delay", "set_output_delay", "set_load"))
    sessions = []
    for corner, model in models.items():
        clocks = os.path.join(WORK, "clocks_%s.tsv" % corner)
        with open(clocks, "w") as handle:
            for pin, clock in sorted({(pin, clock) for pin, clock, _ in model["delays"]}):
                handle.write("%s\t%s\n" % (pin, clock))
        sessions.append(("timing_%s" % corner, os.path.join(here, "handoff_timing.tcl"), {
            "HANDOFF_CHECK_CORNER": corner, "HANDOFF_CHECK_DEF": layout_paths["def"], "HANDOFF_CHECK_SPEF": paths["spef"],
            "HANDOFF_CHECK_SDC": timing_sdc, "HANDOFF_CHECK_CLOCKS": clocks,
            "HANDOFF_CHECK_OUT": os.path.join(WORK, "timing_%s.tsv" % corner)}, os.path.join(WORK, "timing_%s.tsv" % corner)))
    for mode in MODES:
        for kind, sdc in (("view", paths["sdc/%s" % mode]), ("source", sources[mode])):
            name = "sdc_%s_%s" % (mode, kind)
            sessions.append((name, os.path.join(here, "handoff_views.tcl"), {
                "HANDOFF_CHECK_NETLIST": paths["netlist"], "HANDOFF_CHECK_SDC": sdc, "HANDOFF_CHECK_LEF": paths["lef"],
                "HANDOFF_CHECK_OUT": os.path.join(WORK, name + ".tsv")}, os.path.join(WORK, name + ".tsv")))
    # The sessions take minutes; the file checks below run meanwhile in this process.
    outcome = {}
    worker = threading.Thread(target=lambda: outcome.update(run_sessions(sessions)))
    worker.start()

    # netlist and GDS are the routed ones
    for name, key in (("netlist", "v"), ("gds", "gds")):
        same = sha256(paths[name]) == sha256(layout_paths[key])
        result(same, "%s copy" % name, "%s %s %s" % (paths[name], "equals" if same else "differs from", layout_paths[key]))

    # abstract: size, signal pins, supply pins and obstructions
    try:
        macro = read_lef(paths["lef"])
        layers = routing_layers()
    except (OSError, ValueError, KeyError, IndexError) as error:
        macro, layers = None, []
        result(False, "lef", "cannot read %s or the kit's layers: %s" % (paths["lef"], error))
    if macro is None and layers:
        result(False, "lef", "%s has no macro %s" % (paths["lef"], DESIGN))
    with open(paths["lef"]) as handle:
        header = handle.readline().rstrip("\n")
    named = re.match(r"^# .*generated by \S+", header) is not None
    result(named, "lef header", "first line %r" % header[:160])
    if macro is not None and layers:
        size = macro["size"]
        result(size == (die[2] - die[0], die[3] - die[1]) and die[:2] == (0, 0), "lef size",
               "%s.lef is %s x %s um, the die %s um" % (DESIGN, *(("%.3f" % (value / 1000.0)) for value in size or (0, 0)), um(die)))
        lef_signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        extra = set(lef_signal) - set(signal)
        absent = set(signal) - set(lef_signal)
        result(not extra and not absent, "lef pins", "%d signal pins against %d in the DEF%s%s" % (
            len(lef_signal), len(signal), "; not in the DEF: " + first_few(extra) if extra else "",
            "; missing: " + first_few(absent) if absent else ""))
        moved = [name for name in set(signal) & set(lef_signal) if sorted(signal[name]["shapes"]) != sorted(lef_signal[name]["shapes"])]
        turned = [name for name in set(signal) & set(lef_signal)
                  if signal[name]["direction"] and lef_signal[name]["direction"] != signal[name]["direction"]]
        example = ""
        if moved:
            name = sorted(moved)[0]
            example = ": %s is %s in the LEF, %s in the DEF" % (name, " ".join("%s %s" % (layer, um(rect)) for layer, rect in lef_signal[name]["shapes"]),
                                                               " ".join("%s %s" % (layer, um(rect)) for layer, rect in signal[name]["shapes"]))
        result(not moved and not turned, "lef pin shapes", "%d pins differ in layer or position%s%s" % (
            len(moved), example, "; %d differ in direction: %s" % (len(turned), first_few(turned)) if turned else ""))
        problems = []
        for name in sorted(set(supply) | {name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}):
            lef_pin = macro["pins"].get(name)
            if lef_pin is None or name not in supply:
                problems.append("%s is not a supply pin of both" % name)
                continue
            want = {(layer, rect) for layer, rect in supply[name]["shapes"]} | layout["grid"].get(name, set())
            have = set(lef_pin["shapes"])
            if have != want:
                problems.append("%s: %d shapes in the LEF, %d on the DEF's pins and grid layers, %d differ" % (
                    name, len(have), len(want), len(have ^ want)))
        grid_nets = set(layout["grid"]) - set(supply)
        if grid_nets:
            problems.append("the DEF has grid-layer wires of %s, which is no supply pin" % first_few(grid_nets))
        if layout["signal_grid_wires"]:
            problems.append("the DEF has %d signal wires on %s" % (layout["signal_grid_wires"], " ".join(GRID_LAYERS)))
        shapes = sum(len(macro["pins"][name]["shapes"]) for name in supply if name in macro["pins"])
        result(not problems, "lef supply", "%s: %d shapes on %s%s" % (
            " ".join(sorted(supply)), shapes, " ".join(sorted({layer for name in supply if name in macro["pins"]
                                                               for layer, _ in macro["pins"][name]["shapes"]})),
            "; " + "; ".join(problems) if problems else ", equal to the DEF's supply pins and grid wires"))
        # the routing layers below the grid carry the signals
        lowest = min((layers.index(layer) for layer in GRID_LAYERS if layer in layers), default=len(layers))
        signal_layers = layers[:lowest]
        uncovered = [layer for layer in signal_layers
                     if not any(rect[0] <= die[0] and rect[1] <= die[1] and rect[2] >= die[2] and rect[3] >= die[3]
                                for rect in macro["obs"].get(layer, []))]
        blocked = [layer for layer in GRID_LAYERS if layer in macro["obs"]]
        result(not uncovered and not blocked, "lef obstructions", "%s blocked over the die%s; %s %s" % (
            "-".join([signal_layers[0], signal_layers[-1]]) if signal_layers else "no layer",
            " except " + " ".join(uncovered) if uncovered else "", " ".join(GRID_LAYERS),
            "blocked: " + " ".join(blocked) if blocked else "left to the chip's grid"))

    # GDS: one top cell of the abstract's size
    try:
        import klayout.db as kdb
        stream = kdb.Layout()
        stream.read(paths["gds"])
        tops = sorted(cell.name for cell in stream.top_cells())
        want = macro["size"] if macro else None
        abstract = "%.3f x %.3f um" % (want[0] / 1000.0, want[1] / 1000.0) if want else "unread"
        if len(tops) == 1:
            box = stream.top_cell().dbbox()
            size = (int(round(box.width() * 1000)), int(round(box.height() * 1000)))
            origin = (int(round(box.left * 1000)), int(round(box.bottom * 1000)))
            result(tops == [DESIGN] and size == want and origin == (0, 0), "gds",
                   "top cell %s, %.3f x %.3f um at (%.3f, %.3f), the abstract %s" % (
                       tops[0], box.width(), box.height(), box.left, box.bottom, abstract))
        else:
            result(False, "gds", "top cells %s, not one cell %s of the abstract's %s" % (" ".join(tops) or "none", DESIGN, abstract))
        reread = kdb.Layout()
        reread.read(paths["lef"])
        names = [cell.name for cell in reread.top_cells()]
        result(names == [DESIGN], "lef reads", "KLayout reads %s.lef as the cell %s" % (DESIGN, " ".join(names)))
    except ImportError:
        result(False, "gds", "no klayout module in %s: run with $PYTHON_EXE" % sys.executable)
    except Exception as error:
        result(False, "gds", "cannot read %s or the abstract: %s" % (paths["gds"], error))

    # pin order: one row per signal pin at the centre of its shape, in order along each edge
    with open(paths["pins"]) as handle:
        lines = [line.rstrip("\n") for line in handle]
    named = bool(lines) and re.match(r"^# .*generated by \S+", lines[0]) is not None
    body = [line for line in lines if not line.startswith("#")]
    rows = [line.split(",") for line in body[1:]]
    problems = []
    if not named:
        problems.append("no generator in the first line")
    if not body or body[0] != "pin,side,layer,x_um,y_um":
        problems.append("the columns are not pin,side,layer,x_um,y_um")
    listed = {}
    for row in rows:
        if len(row) != 5 or row[0] in listed:
            problems.append("row %s is malformed or repeated" % ",".join(row))
            continue
        listed[row[0]] = row
    sides = {"west": 0, "north": 1, "east": 2, "south": 3}
    order = []
    for name, pin in signal.items():
        row = listed.get(name)
        if row is None or len(pin["shapes"]) != 1:
            continue
        layer, rect = pin["shapes"][0]
        x, y = (rect[0] + rect[2]) / 2000.0, (rect[1] + rect[3]) / 2000.0
        touching = [side for side, ok in (("west", rect[0] == die[0]), ("east", rect[2] == die[2]),
                                          ("south", rect[1] == die[1]), ("north", rect[3] == die[3])) if ok]
        try:
            wrong = row[1] not in touching or row[2] != layer or abs(float(row[3]) - x) > 0.0015 or abs(float(row[4]) - y) > 0.0015
        except ValueError:
            wrong = True
        if wrong:
            problems.append("%s is %s, the DEF has %s %s at (%.3f, %.3f)" % (name, ",".join(row[1:]), "/".join(touching), layer, x, y))
    for index, row in enumerate(rows):
        if len(row) == 5 and row[1] in sides:
            try:
                order.append((sides[row[1]], float(row[4]) if row[1] in ("west", "east") else float(row[3]), index, row[0]))
            except ValueError:
                pass
    if [entry[2] for entry in sorted(order)] != [entry[2] for entry in order]:
        problems.append("rows are not in order along the edges")
    absent = set(signal) - set(listed)
    extra = set(listed) - set(signal)
    if absent or extra:
        problems.append("%d pins missing (%s), %d not in the DEF (%s)" % (len(absent), first_few(absent), len(extra), first_few(extra)))
    counts = {}
    for row in listed.values():
        counts[row[1]] = counts.get(row[1], 0) + 1
    result(not problems, "pin order", "%d rows (%s)%s" % (len(listed), ", ".join("%s %d" % item for item in sorted(counts.items(), key=lambda item: sides.get(item[0], 9))),
                                                          ": " + "; ".join(problems[:3]) + (" and %d more" % (len(problems) - 3) if len(problems) > 3 else "") if problems else ", each at its DEF pin, in order"))

    # wait for the sessions
    worker.join()

    # netlist ports and constraints of each mode
    ports = None
    for mode in MODES:
        view, view_problem = outcome.get("sdc_%s_view" % mode, (None, "did not run"))
        source, source_problem = outcome.get("sdc_%s_source" % mode, (None, "did not run"))
        if view is None or source is None:
            result(False, "sdc %s" % mode, "session %s" % (view_problem or source_problem))
            continue
        if ports is None:
            ports = {fields[1]: fields[2] for fields in view if fields[0] == "port"}
            cells = [fields[1] for fields in view if fields[0] == "cells"]
            directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}
            wrong = [name for name in ports if name not in signal or directions.get(signal[name]["direction"], "") != ports[name]]
            absent = set(signal) - set(ports)
            result(not wrong and not absent, "netlist ports", "%s.v links with %d ports and %s cells%s" % (
                DESIGN, len(ports), cells[0] if cells else "no", "; %d differ from the DEF's pins (%s), %d missing (%s)" % (
                    len(wrong), first_few(wrong), len(absent), first_few(absent)) if wrong or absent else ", the DEF's pins"))
            masters = [fields for fields in view if fields[0] == "abstract"]
            errors = [fields[1] for fields in view if fields[0] == "abstract_error"]
            result(bool(masters) and masters[0][1] == DESIGN and not errors, "lef reads openroad", "OpenROAD reads %s.lef: %s" % (
                DESIGN, "macro %s, %s x %s um" % tuple(masters[0][1:4]) if masters else "no macro %s %s" % (DESIGN, " ".join(errors)[:200])))

        def summary(lines):
            errors = [fields[1] for fields in lines if fields[0] == "error"]
            clocks = sorted("%s %g" % (fields[1], float(fields[2])) for fields in lines if fields[0] == "clock")
            held = sorted("%s=%s" % (fields[1], fields[2]) for fields in lines if fields[0] == "constant")
            return errors, clocks, held
        view_errors, view_clocks, view_held = summary(view)
        source_errors, source_clocks, source_held = summary(source)
        ok = not view_errors and not source_errors and view_clocks == source_clocks and view_held == source_held and view_clocks
        result(ok, "sdc %s" % mode, "%s reads alone on the netlist: clock periods %s; held %s%s" % (
            os.path.basename(paths["sdc/%s" % mode]), ", ".join(view_clocks) or "none", " ".join(view_held) or "nothing",
            "" if ok else "; %s gives clock periods %s; held %s%s" % (
                sources[mode], ", ".join(source_clocks) or "none", " ".join(source_held) or "nothing",
                "; errors: " + " ".join(view_errors + source_errors)[:200] if view_errors or source_errors else "")))

    # each model: the netlist's ports, and port timing against the layout
    worst = {}
    for corner in CORNERS:
        model = models.get(corner)
        if model is None:
            continue
        library = "%s_%s" % (DESIGN, corner)
        if ports is None:
            result(False, "lib %s" % corner, "the netlist's ports are unread")
        else:
            directions = {"input": "input", "output": "output", "inout": "bidirect"}
            extra = set(model["pins"]) - set(ports)
            absent = set(ports) - set(model["pins"])
            turned = [name for name in set(ports) & set(model["pins"]) if directions.get(model["pins"][name]) != ports[name]]
            ok = model["library"] == library and not extra and not absent and not turned
            faults = ["%d %s (%s)" % (len(names), word, first_few(names))
                      for word, names in (("missing", absent), ("extra", extra), ("of another direction", turned)) if names]
            if model["library"] != library:
                faults.append("the library is not %s" % library)
            result(ok, "lib %s" % corner, "library %s, cell %s, %d pins for %d netlist ports%s" % (
                model["library"], DESIGN, len(model["pins"]), len(ports), "; " + ", ".join(faults) if faults else ", the same"))
        lines, problem = outcome.get("timing_%s" % corner, (None, "did not run"))
        if lines is None:
            result(False, "timing %s" % corner, "session %s" % problem)
            continue
        annotation = [fields for fields in lines if fields[0] == "annotation"]
        ok = bool(annotation) and len(annotation[0]) == 4 and annotation[0][1:3] == ["0", "0"]
        result(ok, "spef %s" % corner, "%s.spef on the routed DEF: %s unannotated, %s partially annotated drivers "
               "(%s open outputs apart)" % (DESIGN, *(annotation[0][1:4] if annotation and len(annotation[0]) > 3
                                                       else ("unread", "unread", "unread"))))
        layout_checks = {}
        layout_delays = {}
        for fields in lines:
            if fields[0] in ("setup", "hold"):
                layout_checks[(fields[0], fields[1], fields[2])] = float(fields[3])
            elif fields[0] in ("late", "early"):
                value = float(fields[4])
                late, early = layout_delays.get((fields[1], fields[2], fields[3]), (float("-inf"), float("inf")))
                layout_delays[(fields[1], fields[2], fields[3])] = (max(late, value) if fields[0] == "late" else late,
                                                                    min(early, value) if fields[0] == "early" else early)
        for kind in ("setup", "hold", "late", "early"):
            if kind in ("setup", "hold"):
                model_arcs = {key[1:]: value for key, value in model["checks"].items() if key[0] == kind}
                layout_arcs = {key[1:]: value for key, value in layout_checks.items() if key[0] == kind}
                label = "%s of inputs" % kind
            else:
                slot = 0 if kind == "late" else 1
                model_arcs = {key: value[slot] for key, value in model["delays"].items()}
                layout_arcs = {key: value[slot] for key, value in layout_delays.items() if abs(value[slot]) != float("inf")}
                label = "%s clock to output" % kind
            only_model = set(model_arcs) - set(layout_arcs)
            only_layout = set(layout_arcs) - set(model_arcs)
            # pessimism: how much slower the model reads than the layout, for the top's check
            differences = []
            for key in set(model_arcs) & set(layout_arcs):
                pessimism = model_arcs[key] - layout_arcs[key] if kind != "early" else layout_arcs[key] - model_arcs[key]
                differences.append((pessimism, key))
            differences.sort()
            outside = [entry for entry in differences if not -OPTIMISM_PS <= entry[0] <= PESSIMISM_PS]
            largest = max(differences, key=lambda entry: abs(entry[0])) if differences else None
            if largest and (corner not in worst or abs(largest[0]) > abs(worst[corner][0])):
                worst[corner] = (largest[0], kind, largest[1])
            text = "%d arcs" % len(differences)
            if differences:
                low, high = differences[0], differences[-1]
                text += ", model pessimism %+.2f to %+.2f ps (most optimistic %s, most pessimistic %s)" % (
                    low[0], high[0], "/".join(low[1]), "/".join(high[1]))
            if outside:
                pessimism, key = max(outside, key=lambda entry: abs(entry[0]))
                text += "; %d outside -%g/+%g ps, worst %s: model %.2f, layout %.2f ps" % (
                    len(outside), OPTIMISM_PS, PESSIMISM_PS, "/".join(key), model_arcs[key], layout_arcs[key])
            if only_model:
                text += "; %d arcs with no path in the layout (%s)" % (len(only_model), first_few("/".join(key) for key in only_model))
            if only_layout:
                text += "; %d paths with no arc (%s)" % (len(only_layout), first_few("/".join(key) for key in only_layout))
            result(bool(differences) and not outside and not only_model and not only_layout, "timing %s %s" % (corner, kind.split()[0]),
                   "%s: %s" % (label, text))
    for corner in CORNERS:
        if corner in worst:
            pessimism, kind, key = worst[corner]
            say("worst difference at %s: %+.2f ps (model %s than the layout), %s %s" % (
                corner, pessimism, "slower" if pessimism > 0 else "faster", kind, "/".join(key)))


try:
    main()
except Exception as error:
    result(False, "check", "stopped: %s: %s" % (type(error).__name__, error))
if failures:
    print("CHECK handoff FAIL: %d of %d items failed (%s)" % (len(failures), count, ", ".join(sorted(set(failures)))))
    sys.exit(1)
print("CHECK handoff PASS: %d items on the views in %s" % (count, VIEWS))
