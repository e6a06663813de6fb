#!/usr/bin/env python3
"""Per-layer comparison of two layouts from their DEFs, for a metal-only ECO.

Compares the base and the ECO layout (eco/layout.rst):
- components: name, master, placement status, place and orientation; cells added, removed,
  moved (place or orientation), resized (master) and re-fixed (status) are listed;
- wiring: for every routing and cut layer (M1..M9, V1..V9, and any other layer met), the shapes of
  all nets, regular and special, the fill and the pins: each wire segment (with its width,
  extension, taper and mask), each patch and each via. A via counts on its cut layer and on both
  of its metal layers, since it draws on all three masks. Shapes are compared exactly, so a moved
  or widened wire shows as one removed and one added.
It prints a table of shapes added and removed per layer with the nets that changed there, and the
nets rerouted. It exits 1 if any cell changed or a layer outside --allow changed, and 2 if it
cannot read an input (an unknown via, a line it does not understand, a missing file).

usage: compare_layers.py BASE.def ECO.def --lef TECH.lef [--lef ...] --allow "M1 M2 V1"
                         [--out layers.txt]
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

LAYERS = [f"M{i}" for i in range(1, 10)] + [f"V{i}" for i in range(1, 10)]


class ParseError(Exception):
    pass


def lef_vias(paths):
    """Via name -> list of its layers, from LEF files."""
    vias = {}
    for path in paths:
        current = None
        with open(path) as f:
            for line in f:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2 and not line.strip().endswith(";"):
                    current = words[1]
                    vias[current] = []
                elif words[0] == "END" and current is not None and len(words) >= 2 and words[1] == current:
                    current = None
                elif current is not None and words[0] == "LAYER":
                    vias[current].append(words[1])
    return vias


def read_def(path, vias):
    """Components and shapes of a DEF. shapes: Counter of (layer, owner, key)."""
    with open(path) as f:
        text = f.read()
    lines = text.split("\n")
    components = {}
    shapes = Counter()
    vias = dict(vias)
    section = None
    entry = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped:
            continue
        m = re.match(r"^(COMPONENTS|NETS|SPECIALNETS|VIAS|PINS|FILLS)\s+\d+\s*;", stripped)
        if m and section is None:
            section = m.group(1)
            entry = []
            continue
        if section and stripped == f"END {section}":
            if entry:
                raise ParseError(f"{path}:{number}: entry without ';' before END {section}")
            section = None
            continue
        if section is None:
            continue
        if not entry and not stripped.startswith("-"):
            raise ParseError(f"{path}:{number}: line in {section} not understood: {stripped[:80]}")
        entry.append(stripped)
        if not stripped.endswith(";"):
            continue
        words = " ".join(entry).replace("(", " ( ").replace(")", " ) ").split()
        entry = []
        try:
            if section == "VIAS":
                add_via(words, vias)
            elif section == "COMPONENTS":
                add_component(words, components)
            elif section in ("NETS", "SPECIALNETS"):
                add_net(words, section == "SPECIALNETS", vias, shapes)
            elif section == "PINS":
                add_pin(words, shapes)
            elif section == "FILLS":
                add_fill(words, shapes)
        except (IndexError, ValueError, KeyError) as error:
            raise ParseError(f"{path}:{number}: {section} entry not understood ({error}): {' '.join(words)[:120]}")
    if section is not None:
        raise ParseError(f"{path}: no END {section}")
    return components, shapes


def add_via(words, vias):
    name = words[1]
    layers = []
    if "LAYERS" in words:
        i = words.index("LAYERS")
        layers = words[i + 1:i + 4]
    for i, word in enumerate(words):
        if word in ("RECT", "POLYGON") and words[i - 1] == "+":
            if words[i + 1] not in layers:
                layers.append(words[i + 1])
    if not layers:
        raise ValueError(f"via {name} has no layers")
    vias[name] = layers


def add_component(words, components):
    name, master = words[1], words[2]
    status, place, orient = "UNPLACED", None, None
    for i, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[i - 1] == "+":
            status = word
            place = (int(words[i + 2]), int(words[i + 3]))
            orient = words[i + 5]
        elif word == "UNPLACED" and words[i - 1] == "+":
            status = word
    components[name] = (master, status, place, orient)


def point(words, i, last):
    """Parse '( x y [ext] )' at i; '*' repeats the last value. Returns ((x, y, ext), next index)."""
    if words[i] != "(":
        raise ValueError(f"expected '(' at word {i}")
    j = words.index(")", i)
    values = words[i + 1:j]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = values[2] if len(values) > 2 else None
    return (x, y, ext), j + 1


def add_net(words, special, vias, shapes):
    name = words[1]
    owner = ("S:" if special else "N:") + name
    # the routing statements: from the first '+ ROUTED|FIXED|COVER|NOSHIELD', split at NEW and at
    # each further '+ ROUTED...' (special nets may have several)
    statements = []
    current = None
    i = 0
    while i < len(words):
        word = words[i]
        if word == "+" and i + 1 < len(words) and words[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            current = []
            statements.append(current)
            i += 2
            continue
        if word == "+" and current is not None and i + 1 < len(words) and words[i + 1] in (
                "USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "ORIGINAL", "PATTERN",
                "ESTCAP", "FIXEDBUMP", "FREQUENCY", "VOLTAGE", "SHIELDNET", "SUBNET", "XTALK"):
            current = None
            i += 2
            continue
        if current is not None:
            if word == "NEW":
                current = []
                statements.append(current)
            elif word != ";":
                current.append(word)
        i += 1
    for statement in statements:
        add_statement(statement, special, owner, vias, shapes)


def add_statement(words, special, owner, vias, shapes):
    if not words:
        return
    layer = words[0]
    i = 1
    width = None
    attributes = []
    if special and i < len(words) and re.fullmatch(r"-?\d+", words[i]):
        width = int(words[i])
        i += 1
    last = None
    while i < len(words):
        word = words[i]
        if word == "+" and words[i + 1] == "RECT":
            # a special net's own box: + RECT layer ( x y ) ( x y )
            a, j = point(words, i + 3, last)
            b, j = point(words, j, a)
            shapes[(words[i + 2], owner, ("box", a[:2], b[:2], tuple(attributes)))] += 1
            i = j
        elif word == "+" and words[i + 1] in ("SHAPE", "MASK", "STYLE"):
            attributes.append(f"{words[i + 1]}={words[i + 2]}")
            i += 3
        elif word == "+":
            raise ValueError(f"'+ {words[i + 1]}' in wiring is not read")
        elif word in ("TAPER",):
            attributes.append(word)
            i += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            attributes.append(f"{word}={words[i + 1]}")
            i += 2
        elif word == "(":
            p, i = point(words, i, last)
            if last is not None:
                a, b = sorted([last, p], key=lambda q: (q[0], q[1]))
                key = ("wire", a, b, width, tuple(attributes))
                shapes[(layer, owner, key)] += 1
            last = p
        elif word == "RECT":
            dx = [int(words[i + 2]), int(words[i + 3]), int(words[i + 4]), int(words[i + 5])]
            if words[i + 1] != "(" or words[i + 6] != ")":
                raise ValueError("RECT without its box")
            box = (last[0] + dx[0], last[1] + dx[1], last[0] + dx[2], last[1] + dx[3])
            shapes[(layer, owner, ("rect", box, tuple(attributes)))] += 1
            i += 7
        elif word == "VIRTUAL":
            p, i = point(words, i + 1, last)
            last = p
        elif word == "DO":
            # a via array on the last via: DO n BY m STEP dx dy
            key = ("array", words[i + 1], words[i + 3], words[i + 5], words[i + 6])
            for via_layer in vias[previous_via]:
                shapes[(via_layer, owner, ("via", previous_via, last[:2], key))] += 1
            i += 7
        else:
            if word not in vias:
                raise KeyError(f"unknown via or word {word}")
            previous_via = word
            if i + 1 < len(words) and words[i + 1] == "DO":
                i += 1
                continue
            for via_layer in vias[word]:
                shapes[(via_layer, owner, ("via", word, last[:2], tuple(attributes)))] += 1
            # the statement goes on on the via's other metal layer
            metals = [l for l in vias[word] if l != layer and l.startswith("M")]
            if metals:
                layer = metals[-1] if layer in vias[word] else metals[0]
            i += 1


def add_pin(words, shapes):
    name = words[1]
    owner = "P:" + name
    layer = None
    place = None
    boxes = []
    for i, word in enumerate(words):
        if word == "LAYER" and words[i - 1] == "+":
            layer = words[i + 1]
            boxes.append((layer, tuple(int(w) for w in words[i + 3:i + 5] + words[i + 7:i + 9])))
        elif word in ("PLACED", "FIXED", "COVER") and words[i - 1] == "+":
            place = (int(words[i + 2]), int(words[i + 3]), words[i + 5])
    for layer, box in boxes:
        shapes[(layer, owner, ("pin", box, place))] += 1


def add_fill(words, shapes):
    layer = words[words.index("LAYER") + 1]
    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
    shapes[(layer, "F:fill", ("fill", tuple(numbers)))] += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--allow", required=True, help="layers that may change, as 'M2 M3 V2'")
    parser.add_argument("--out")
    args = parser.parse_args()
    allowed = set(args.allow.replace(",", " ").split())
    unknown = allowed - set(LAYERS)
    if unknown:
        print(f"compare_layers: ERROR: --allow names layers that are not M1..M9, V1..V9: {sorted(unknown)}")
        return 2

    try:
        vias = lef_vias(args.lef)
        if not vias:
            raise ParseError("no via in the LEF files")
        base_cells, base_shapes = read_def(args.base, vias)
        eco_cells, eco_shapes = read_def(args.eco, vias)
    except (OSError, ParseError) as error:
        print(f"compare_layers: ERROR: {error}")
        return 2
    if not base_cells or not base_shapes:
        print(f"compare_layers: ERROR: {args.base} has no components or no wiring")
        return 2

    report = []

    def say(text=""):
        print(text)
        report.append(text)

    # components
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    moved, resized, refixed = [], [], []
    for name in sorted(set(base_cells) & set(eco_cells)):
        b, e = base_cells[name], eco_cells[name]
        if b[0] != e[0]:
            resized.append(f"{name} {b[0]} -> {e[0]}")
        if b[2] != e[2] or b[3] != e[3]:
            moved.append(f"{name} {b[2]} {b[3]} -> {e[2]} {e[3]}")
        if b[1] != e[1]:
            refixed.append(f"{name} {b[1]} -> {e[1]}")
    say(f"components: base {len(base_cells)}, eco {len(eco_cells)}; added {len(added)}, removed {len(removed)}, "
        f"moved {len(moved)}, resized {len(resized)}, status changed {len(refixed)}")
    for title, items in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized),
                         ("status changed", refixed)):
        for item in items[:20]:
            say(f"  cell {title}: {item}")
        if len(items) > 20:
            say(f"  ... and {len(items) - 20} more cells {title}")
    cells_changed = len(added) + len(removed) + len(moved) + len(resized) + len(refixed)

    # shapes per layer
    diff_added = eco_shapes - base_shapes
    diff_removed = base_shapes - eco_shapes
    count = defaultdict(lambda: [0, 0, 0, 0, set()])
    for (layer, owner, key), n in base_shapes.items():
        count[layer][0] += n
    for (layer, owner, key), n in eco_shapes.items():
        count[layer][1] += n
    for (layer, owner, key), n in diff_added.items():
        count[layer][2] += n
        count[layer][4].add(owner)
    for (layer, owner, key), n in diff_removed.items():
        count[layer][3] += n
        count[layer][4].add(owner)
    layers = LAYERS + sorted(set(count) - set(LAYERS))
    say()
    say(f"{'layer':<6} {'base':>9} {'eco':>9} {'added':>7} {'removed':>8} {'nets':>5}  state")
    failed_layers = []
    for layer in layers:
        base_n, eco_n, add_n, rem_n, owners = count[layer]
        changed = add_n or rem_n
        if not changed:
            state = "same"
        elif layer in allowed:
            state = "changed (allowed)"
        else:
            state = "CHANGED, NOT ALLOWED"
            failed_layers.append(layer)
        say(f"{layer:<6} {base_n:>9} {eco_n:>9} {add_n:>7} {rem_n:>8} {len(owners):>5}  {state}")
    owners = set()
    for layer in layers:
        owners |= count[layer][4]
    say()
    names = sorted(o[2:] for o in owners)
    kinds = Counter(o[0] for o in owners)
    say(f"nets rerouted: {kinds['N']} ({', '.join(n for n in names[:40])}{' ...' if len(names) > 40 else ''}); "
        f"special nets changed: {kinds['S']}; pins changed: {kinds['P']}; fill changed: {kinds['F']}")
    say(f"layers changed: {' '.join(l for l in layers if count[l][2] or count[l][3]) or 'none'}")
    for layer in layers:
        if count[layer][4]:
            names = sorted(o[2:] for o in count[layer][4])
            say(f"  {layer}: {' '.join(names[:12])}{' ...' if len(names) > 12 else ''}")
    status = 0
    if cells_changed:
        say(f"compare_layers: FAIL: {cells_changed} cells added, removed, moved, resized or re-fixed")
        status = 1
    if failed_layers:
        say(f"compare_layers: FAIL: layers changed outside the allowed list ({' '.join(sorted(allowed))}): "
            f"{' '.join(failed_layers)}")
        status = 1
    if not status:
        say(f"compare_layers: PASS: no cell changed; only allowed layers changed")
    if args.out:
        with open(args.out, "w") as f:
            f.write("\n".join(report) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
