# Figures of the hand-off timing models

import hashlib
import os
import re
import subprocess
import sys
from decimal import ROUND_HALF_UP, Decimal

DESIGN = os.environ.get("DESIGN", "dcmp")
VIEWS = os.environ.get("HANDOFF_DIR", "build/handoff")
CORNERS = os.environ.get("HANDOFF_CORNERS", "SS TT FF").split()
OUTPUT = os.environ.get("HANDOFF_FIGURES_OUT", os.path.join(VIEWS, "%s_model_figures.txt" % DESIGN))
SCRIPT = "flow/scripts/handoff_figures.py"

CONSTRAINTS = ("rise_constraint", "fall_constraint")
DELAYS = ("cell_rise", "cell_fall")

# figure, pin, related pin, timing type, tables taken
# Setup, hold and late delays take the larger of the rise and fall tables, since that one binds at
# the top. The insertion takes the rising edge alone, because every register of the block captures on
# it and the falling edge only shapes the pulse width.
ROWS = [
    ("model: mc_data[0] setup", "mc_data[0]", "core_clk", "setup_rising", CONSTRAINTS),
    ("model: mc_data[0] hold", "mc_data[0]", "core_clk", "hold_rising", CONSTRAINTS),
    ("model: mc_last to mc_ready, late", "mc_ready", "mc_last", "combinational", DELAYS),
    ("model: core_clk to lc_valid, late", "lc_valid", "core_clk", "rising_edge", DELAYS),
    ("model: core_clk insertion, late", "core_clk", "", "max_clock_tree_path", ("cell_rise",)),
    ("model: core_clk minimum period", "core_clk", "core_clk", "minimum_period", CONSTRAINTS),
]
TRANSITIONS = ("input_net_transition", "related_pin_transition", "constrained_pin_transition")
LOADS = ("total_output_net_capacitance",)


class Failure(Exception):
    pass


def say(text):
    print("handoff_figures: %s" % text, flush=True)


# Liberty: groups and attributes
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
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("/*", "\\"))]
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise Failure("%s: a closing brace without a group at token %d" % (path, index))
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            value = []
            index += 2
            while index < len(tokens) and tokens[index] not in (";", "}"):
                value.append(tokens[index])
                index += 1
            stack[-1].attrs[token] = unquote(" ".join(value))
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            args = []
            index += 2
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(unquote(tokens[index]))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attrs.setdefault(token, []).append(args)
        else:
            raise Failure("%s: cannot read token %d: %r" % (path, index, token))
    if len(stack) != 1:
        raise Failure("%s: group %s(%s) is not closed" % (path, stack[-1].kind, ",".join(stack[-1].args)))
    return root


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        raise Failure("%s: not a list of numbers: %r" % (where, text[:80]))


# first point of a table, with the variables that it stands at
def first_point(table, templates, where):
    values = table.attrs.get("values")
    if not values or not values[0]:
        raise Failure("%s: %s has no values" % (where, table.kind))
    rows = [numbers(row, where) for row in values[0]]
    name = table.args[0] if table.args else "scalar"
    if name == "scalar":
        if [len(row) for row in rows] != [1]:
            raise Failure("%s: scalar %s has %d values" % (where, table.kind, sum(len(row) for row in rows)))
        return rows[0][0], {}
    if name not in templates:
        raise Failure("%s: %s uses template %s, which the library does not define" % (where, table.kind, name))
    template = templates[name]
    point = {}
    axes = []
    for number in (1, 2, 3):
        variable = template.attrs.get("variable_%d" % number)
        index = table.attrs.get("index_%d" % number) or template.attrs.get("index_%d" % number)
        if variable is None and index is None:
            continue
        if variable is None or not index:
            raise Failure("%s: template %s has no variable or index %d" % (where, name, number))
        axis = numbers(index[0][0], where)
        if axis != sorted(axis):
            raise Failure("%s: index %d of %s is not ascending, so its first point is not the least %s" % (
                where, number, table.kind, variable))
        if variable in TRANSITIONS and axis[0] != 0:
            raise Failure("%s: %s starts at %s, not at no slew" % (where, variable, axis[0]))
        if variable not in TRANSITIONS + LOADS:
            raise Failure("%s: %s has the variable %s, which this reading does not know" % (where, table.kind, variable))
        point[variable] = axis[0]
        axes.append(axis)
    shape = [len(row) for row in rows]
    want = [len(axes[0])] if len(axes) == 1 else [len(axes[1])] * len(axes[0]) if len(axes) == 2 else None
    if shape != want:
        raise Failure("%s: %s has rows of %s values, not the %s of its indices" % (
            where, table.kind, ",".join(str(length) for length in shape), ",".join(str(length) for length in want or [])))
    return rows[0][0], point


def time_scale(library, path):
    unit = re.match(r"^\s*(\d+)\s*(ps|ns)\s*$", library.attrs.get("time_unit", ""))
    if not unit:
        raise Failure("%s: time unit %r is not read" % (path, library.attrs.get("time_unit")))
    return float(unit.group(1)) * (1000.0 if unit.group(2) == "ns" else 1.0)


def cell_pins(group):
    for child in group.children:
        if child.kind == "pin":
            yield child.args[0], child
        elif child.kind == "bus":
            yield from cell_pins(child)


# the arc of one figure: the group of its type and related pin that holds late times
# An arc can come twice, the early times in the group with an sdf_cond, so that group is left out.
def read_figure(cell, templates, scale, row, where):
    figure, pin_name, related, kind, kinds = row
    pins = [group for name, group in cell_pins(cell) if name == pin_name]
    if len(pins) != 1:
        raise Failure("%s: %d pins %s in cell %s" % (where, len(pins), pin_name, DESIGN))
    arcs = [timing for timing in pins[0].find("timing")
            if timing.attrs.get("timing_type", "combinational") == kind and timing.attrs.get("related_pin", "") == related
            and "sdf_cond" not in timing.attrs]
    arc_text = "%s arc of %s%s" % (kind, pin_name, " from %s" % related if related else "")
    if len(arcs) != 1:
        raise Failure("%s: %s: %d found, not one" % (where, arc_text, len(arcs)))
    tables = {}
    for table_kind in kinds:
        found = arcs[0].find(table_kind)
        if len(found) != 1:
            raise Failure("%s: %s: %d %s tables, not one" % (where, arc_text, len(found), table_kind))
        value, point = first_point(found[0], templates, "%s: %s" % (where, arc_text))
        tables[table_kind] = (value * scale, point)
    taken = max(tables, key=lambda table_kind: tables[table_kind][0])
    return {"figure": figure, "value": tables[taken][0], "taken": taken, "tables": tables}


def read_model(corner):
    path = os.path.join(VIEWS, "%s_%s.lib" % (DESIGN, corner))
    if not os.path.isfile(path):
        raise Failure("%s is missing" % path)
    say("reading %s" % path)
    libraries = parse_liberty(path).find("library")
    if len(libraries) != 1:
        raise Failure("%s: %d libraries, not one" % (path, len(libraries)))
    library = libraries[0]
    if library.args != ["%s_%s" % (DESIGN, corner)]:
        raise Failure("%s: library %s, not %s_%s" % (path, " ".join(library.args), DESIGN, corner))
    scale = time_scale(library, path)
    templates = {group.args[0]: group for group in library.find("lu_table_template") if group.args}
    cells = [cell for cell in library.find("cell") if cell.args == [DESIGN]]
    if len(cells) != 1:
        raise Failure("%s: %d cells %s, not one" % (path, len(cells), DESIGN))
    # see that no arc uses the falling edge of core_clk, whose insertion is not read
    falling = sorted({name for name, pin in cell_pins(cells[0]) for timing in pin.find("timing")
                      if timing.attrs.get("related_pin") == "core_clk" and "falling" in timing.attrs.get("timing_type", "")})
    if falling:
        raise Failure("%s: %d pins have arcs on the falling edge of core_clk (%s)" % (path, len(falling), " ".join(falling[:4])))
    figures = [read_figure(cells[0], templates, scale, row, path) for row in ROWS]
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    return {"path": path, "digest": digest, "figures": figures}


# setup uncertainty of core_clk in the functional constraints, which the minimum period counts
def setup_uncertainty():
    path = os.path.join(VIEWS, "%s_func.sdc" % DESIGN)
    if not os.path.isfile(path):
        raise Failure("%s is missing" % path)
    pattern = re.compile(r"^set_clock_uncertainty\s+-setup\s+(\S+)\s+(?:core_clk|\[get_clocks\s+\{?core_clk\}?\])\s*$")
    found = []
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                found.append(match.group(1))
    if len(found) != 1:
        raise Failure("%s: %d setup uncertainties of core_clk, not one" % (path, len(found)))
    return float(found[0]), path


def checkout():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "no git checkout"
    return "commit %s%s" % (commit, " with local changes" if changed else "")


# round to 0.1 ps as the figure is written, a half up, so 47.15 gives 47.2
def tenths(value):
    return str(Decimal(repr(value)).quantize(Decimal("0.1"), rounding=ROUND_HALF_UP))


def rows_text(models):
    lines = ["%-40s %s" % ("figure", " / ".join(CORNERS))]
    for number, row in enumerate(ROWS):
        values = [tenths(models[corner]["figures"][number]["value"]) for corner in CORNERS]
        lines.append("%-40s %s" % (row[0], " / ".join(values)))
    return lines


def tables_text(models):
    lines = ["%-6s %-40s %-16s %s" % ("corner", "figure", "table", "first point (ps) at")]
    for corner in CORNERS:
        for figure in models[corner]["figures"]:
            for table_kind, (value, point) in figure["tables"].items():
                at = ", ".join("%s %g" % (variable, point[variable]) for variable in sorted(point)) or "scalar"
                mark = " (taken)" if table_kind == figure["taken"] and len(figure["tables"]) > 1 else ""
                lines.append("%-6s %-40s %-16s %.2f at %s%s" % (corner, figure["figure"], table_kind, value, at, mark))
    return lines


def main():
    say("figures of the timing models in %s, corners %s" % (VIEWS, " ".join(CORNERS)))
    models = {corner: read_model(corner) for corner in CORNERS}
    uncertainty, sdc = setup_uncertainty()
    say("setup uncertainty of core_clk in %s: %g ps" % (sdc, uncertainty))
    header = [
        "# %s model figures: generated by %s (make handoff) from the Liberty models in %s" % (DESIGN, SCRIPT, VIEWS),
        "# checkout %s; models %s" % (checkout(), ", ".join(
            "%s sha256 %s" % (os.path.basename(models[corner]["path"]), models[corner]["digest"][:16]) for corner in CORNERS)),
        "# Times in ps to 0.1 ps, %s. Each table is read at its first point: no input slew, the least load." % " / ".join(CORNERS),
        "# Setup, hold and late delays are the larger of the rise and fall tables; the insertion is the rising edge.",
        "# The minimum period is the model's own and counts the setup uncertainty (%g ps on core_clk in %s);" % (
            uncertainty, os.path.basename(sdc)),
        "# the setup and hold arcs count none.",
    ]
    text = header + [""] + rows_text(models) + [""] + tables_text(models)
    with open(OUTPUT, "w") as handle:
        handle.write("\n".join(text) + "\n")
    for line in rows_text(models):
        print(line)
    say("written to %s" % OUTPUT)


try:
    main()
except Exception as error:
    print("FAIL handoff_figures: %s" % (error if isinstance(error, Failure) else "stopped: %s: %s" % (type(error).__name__, error)),
          flush=True)
    if os.path.exists(OUTPUT):
        os.remove(OUTPUT)
    sys.exit(1)
