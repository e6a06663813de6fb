#!/usr/bin/env python3
"""Hold spread by end class

    python3 flow/scripts/hold_spread.py ends SIGNOFF_DIR OUT_DIR [COUNT]
    python3 flow/scripts/hold_spread.py table OUT_DIR

COUNT: sign-off's worst hold ends of each class to time, 1 where not given.
"""
import math
import re
import sys
from pathlib import Path

# memory masters of sign-off's cell rows: every fake* cell, the dictionary's whichever it is
MACRO_PREFIX = "fake"

# classes in the order of the table; the first five must each have an end
CLASSES = ["SRAM pins", "pt_in_", "mc_", "scan", "register to register", "lc_", "apb_"]
REQUIRED = CLASSES[:5]

# the mode whose table holds each class: sign-off times the scan stitching in shift mode
SHIFT_CLASSES = ("scan",)

# reports of the timing sessions (flow/spread.mk): the flow's own, the flow's with sign-off's port
# reference registers, and the flow's timer on sign-off's parasitics in each mode
VIEWS = ("flow.rpt", "flow_reference.rpt", "wires_func.rpt", "wires_shift.rpt")


def fail(text):
    print(f"hold-spread: FAIL: {text}")
    sys.exit(1)


def read_rows(table):
    if not table.is_file():
        fail(f"{table} is missing")
    return [line.split("\t") for line in table.read_text().splitlines()]


def signoff_table(table):
    """Hold rows (slack in ps, end, start), macro instances and port budgets of one sign-off table."""
    holds = []
    macros = set()
    budgets = {}
    for number, fields in enumerate(read_rows(table), 1):
        where = f"{table}:{number}"
        kind = fields[0]
        if kind == "slack":
            if len(fields) != 7 or fields[1] not in ("min", "max") or not fields[5] or not fields[6]:
                fail(f"{where}: can't read the slack row: {chr(9).join(fields)[:160]}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{where}: can't read the slack of: {chr(9).join(fields)[:160]}")
            if fields[1] == "min":
                holds.append((slack, fields[5], fields[6]))
        elif kind == "cell":
            if len(fields) < 4:
                fail(f"{where}: can't read the cell row: {chr(9).join(fields)[:160]}")
            if fields[1].startswith(MACRO_PREFIX):
                macros.update(fields[3:])
        elif kind == "sdc" and len(fields) > 1 and fields[1] in ("set_input_delay", "set_output_delay") \
                and "-min" in fields:
            words = fields[1:]
            try:
                delay = float(words[1]) * 1000.0
                clock = words[words.index("-clock") + 1]
                reference = words[words.index("-reference_pin") + 1] if "-reference_pin" in words else ""
            except (ValueError, IndexError):
                fail(f"{where}: can't read the port delay: {chr(9).join(fields)[:160]}")
            port = words[-1]
            if not clock.startswith("clocks:") or not port.startswith("ports:") \
                    or (reference and not reference.startswith("pins:")):
                fail(f"{where}: can't read the port delay: {chr(9).join(fields)[:160]}")
            direction = "input" if words[0] == "set_input_delay" else "output"
            budgets.setdefault((port[6:], direction), []).append((clock[7:], reference[5:], delay))
    if not holds:
        fail(f"{table} has no hold (min) slack rows")
    if not macros:
        fail(f"{table} lists no instance of a {MACRO_PREFIX}* memory")
    return holds, macros, budgets


def class_of(end, start, macros):
    if "/" in end and end.rsplit("/", 1)[0] in macros:
        return "SRAM pins"
    if end.endswith("/SI") or end.startswith("scan_out"):
        return "scan"
    for prefix in ("pt_in_", "mc_", "lc_", "apb_"):
        if start.startswith(prefix):
            return prefix
    if "/" in start:
        return "register to register"
    return None


def tcl_word(text):
    if re.search(r"[{}\s\\]", text):
        fail(f"name {text} can't be passed to the timer")
    return "{" + text + "}"


def ends(signoff_dir, out_dir, count):
    """Sign-off's worst count hold ends of each class at FF, each with the budgets of its ports."""
    found_ends = {}
    for mode in ("func", "shift"):
        table = signoff_dir / "timing" / mode / "FF" / "sta.tsv"
        holds, macros, budgets = signoff_table(table)
        print(f"hold-spread: {table}: {len(holds)} hold ends, {len(macros)} SRAM instances")
        for slack, end, start in holds:
            name = class_of(end, start, macros)
            if name is None:
                fail(f"{table}: no class takes the end {end} (from {start})")
            if (name in SHIFT_CLASSES) != (mode == "shift"):
                continue
            found_ends.setdefault(name, []).append((slack, mode, end, start, table, budgets))
    for name in REQUIRED:
        if name not in found_ends:
            mode = "shift" if name in SHIFT_CLASSES else "func"
            fail(f"no hold end of class {name} in {signoff_dir}/timing/{mode}/FF/sta.tsv")

    # keep the worst ends of each class, one row for each end and start
    worst = {}
    for name, rows in found_ends.items():
        kept = []
        seen = set()
        for slack, mode, end, start, table, budgets in sorted(rows, key=lambda row: row[0]):
            if (end, start) in seen:
                continue
            seen.add((end, start))
            ports = [(end, "output")] if "/" not in end else []
            ports += [(start, "input")] if "/" not in start else []
            items = []
            for port, direction in ports:
                budget = budgets.get((port, direction), [])
                if len(budget) != 1:
                    fail(f"{table}: {len(budget)} hold budgets of the {direction} {port}, not one")
                clock, reference, delay = budget[0]
                items.append(" ".join([tcl_word(port), direction, tcl_word(clock), tcl_word(reference or "-"),
                                       f"{delay:.3f}"]))
            kept.append((slack, mode, end, start, " ".join("{" + item + "}" for item in items)))
            if len(kept) == count:
                break
        worst[name] = kept
    out_dir.mkdir(parents=True, exist_ok=True)
    with open(out_dir / "ends.tsv", "w") as out:
        for name in CLASSES:
            for slack, mode, end, start, items in worst.get(name, []):
                out.write(f"{name}\t{mode}\t{end}\t{start}\t{slack:.3f}\t{items}\n")
            if name in worst:
                slack, mode, end, start, _ = worst[name][0]
                print(f"hold-spread: sign-off's worst {name:<20} {slack:+7.2f} ps  {end} from {start} ({mode}); "
                      f"{len(worst[name])} of {count} ends kept")
    extra = [name for name in CLASSES[5:] if name in worst]
    print(f"hold-spread: classes beyond the five: {', '.join(extra) if extra else 'none'}")


def view_slacks(report, kind="end_slack"):
    """{(class, end, start): slack in ps} of one timing session's report; with end_worst, the worst path
    into each end, from whichever start."""
    found = {}
    for number, fields in enumerate(read_rows(report), 1):
        if fields[0] != kind:
            continue
        if len(fields) != 5:
            fail(f"{report}:{number}: can't read the slack row: {chr(9).join(fields)[:160]}")
        try:
            found[tuple(fields[1:4])] = float(fields[4])
        except ValueError:
            fail(f"{report}:{number}: can't read the slack of: {chr(9).join(fields)[:160]}")
    return found


def table(out_dir):
    rows = []
    for number, fields in enumerate(read_rows(out_dir / "ends.tsv"), 1):
        try:
            rows.append((fields[0], fields[1], fields[2], fields[3], float(fields[4])))
        except (IndexError, ValueError):
            fail(f"{out_dir}/ends.tsv:{number}: can't read: {chr(9).join(fields)[:160]}")
        if len(fields) != 6 or fields[1] not in ("func", "shift"):
            fail(f"{out_dir}/ends.tsv:{number}: can't read: {chr(9).join(fields)[:160]}")
    views = {name: view_slacks(out_dir / name) for name in VIEWS}

    def slack(view, row):
        key = row[0], row[2], row[3]
        if key not in views[view]:
            fail(f"{out_dir}/{view} has no slack of class {row[0]}, end {row[2]} from {row[3]}")
        return views[view][key]

    header = ("class", "end", "start", "sign-off", "flow", "flow timer, sign-off wires", "spread",
              "flow, sign-off's port reference")
    lines = []
    spreads = []
    for row in rows:
        name, mode, end, start, signoff = row
        flow = slack("flow.rpt", row)
        wires = slack(f"wires_{mode}.rpt", row)
        reference = slack("flow_reference.rpt", row)
        spread = flow - signoff
        spreads.append((spread, name))
        lines.append((name, end, start, f"{signoff:+.2f}", f"{flow:+.2f}", f"{wires:+.2f}", f"{spread:+.2f}",
                      f"{reference:+.2f}"))
    widths = [max(len(line[column]) for line in lines + [header]) for column in range(len(header))]
    with open(out_dir / "spread.tsv", "w") as out:
        for line in [header] + lines:
            out.write("\t".join(line) + "\n")
            print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print("hold slack at FF in ps; spread = flow - sign-off, on sign-off's worst hold paths of each class")
    for name in CLASSES:
        taken = [(spread, line) for (spread, of), line in zip(spreads, lines) if of == name]
        if taken:
            spread, line = max(taken)
            print(f"hold-spread: {name}: {len(taken)} ends, largest spread {spread:+.2f} ps at {line[1]} from {line[2]}")

    # name the ends whose worst path in the flow starts elsewhere
    worst = {(key[0], key[1]): (key[2], value) for key, value in view_slacks(out_dir / "flow.rpt", "end_worst").items()}
    for name, mode, end, start, signoff in rows:
        other, value = worst.get((name, end), (start, 0.0))
        if other != start:
            print(f"hold-spread: note: the flow's worst hold path into {end} starts at {other} ({value:+.2f} ps)")

    # round up to the next ps, and never below 0: a flow that reads hold worse than sign-off keeps no part
    largest, name = max(spreads)
    part = max(0, math.ceil(round(largest, 3)))
    print(f"hold-spread: margin flow part {part} ps (largest spread {largest:.2f} ps, class {name})")


def main():
    if len(sys.argv) in (4, 5) and sys.argv[1] == "ends":
        count = sys.argv[4] if len(sys.argv) == 5 else "1"
        if not re.fullmatch(r"[1-9][0-9]*", count):
            fail(f"the count of ends a class is {count!r}, not a whole number from 1")
        ends(Path(sys.argv[2]), Path(sys.argv[3]), int(count))
    elif len(sys.argv) == 3 and sys.argv[1] == "table":
        table(Path(sys.argv[2]))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
