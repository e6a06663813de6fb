#!/usr/bin/env python3
"""The two grades' configurations differ only in the period.

Compares the 1.06 GHz and the 1.15 GHz grade item by item (specification, section Grades):
- the design files (design.json, design_fast.json): equal but for core_clk's period_ns and
  target_ns, which must be the grade's, and the flow's constraint entry file;
- the sign-off configurations (signoff/dcmp.toml, signoff/dcmp_fast.toml): equal but for the
  comment lines, the locked limits file they include, the design file, the constraint entry files
  and the core_clk scan ports' budget, which must be 40% of the grade's period to the ps;
- the constraint entry files (flow/constraints/func.sdc, shift.sdc against func_fast.sdc,
  shift_fast.sdc): equal but for the comment line and grade_period, which must be the grade's.

    python3 checks/grades.py [ROOT]

Prints one PASS or FAIL line per item and a CHECK line; exits 1 on any failure. A missing or
unreadable file is a failure.
"""
import json
import re
import sys
from pathlib import Path

GRADES = {"slow": {"period_ps": 943, "design": "design.json", "config": "signoff/dcmp.toml",
                   "limits": "signoff/dcmp.limits.toml", "func": "flow/constraints/func.sdc",
                   "shift": "flow/constraints/shift.sdc"},
          "fast": {"period_ps": 869, "design": "design_fast.json", "config": "signoff/dcmp_fast.toml",
                   "limits": "signoff/dcmp_fast.limits.toml", "func": "flow/constraints/func_fast.sdc",
                   "shift": "flow/constraints/shift_fast.sdc"}}

results = []


def result(ok, name, text):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'}  {name:<16} {text}")


def read(root, path):
    try:
        return (root / path).read_text()
    except OSError as error:
        result(False, "inputs", f"cannot read {path}: {error}")
        return None


def design_items(root):
    docs = {}
    for grade, names in GRADES.items():
        text = read(root, names["design"])
        if text is None:
            return
        try:
            docs[grade] = json.loads(text)
        except ValueError as error:
            result(False, "design", f"{names['design']} is not JSON: {error}")
            return
    for grade, doc in docs.items():
        clocks = [clock for clock in doc.get("clocks", []) if clock.get("port") == "core_clk"]
        want = GRADES[grade]["period_ps"] / 1000.0
        ok = len(clocks) == 1 and all(abs(clocks[0].get(key, -1) - want) < 1e-9 for key in ("period_ns", "target_ns"))
        result(ok, "design period", f"{GRADES[grade]['design']}: core_clk {clocks[0] if clocks else 'missing'}, "
                                    f"the grade's {want:.3f} ns")
        sdc = doc.get("flow", {}).get("sdc")
        result(sdc == [GRADES[grade]["func"]], "design sdc", f"{GRADES[grade]['design']}: flow sdc {sdc}, "
                                                            f"the grade's {[GRADES[grade]['func']]}")
        for clock in clocks:
            clock.pop("period_ns", None)
            clock.pop("target_ns", None)
        doc.get("flow", {}).pop("sdc", None)
    same = docs["slow"] == docs["fast"]
    differ = sorted(key for key in set(docs["slow"]) | set(docs["fast"]) if docs["slow"].get(key) != docs["fast"].get(key))
    result(same, "design rest", "the design files are equal apart from those items" if same
           else f"the design files differ in {', '.join(differ)}")


def config_lines(text, grade):
    """The configuration's lines with the items that follow the grade replaced by a mark."""
    names = GRADES[grade]
    budget = round(0.4 * names["period_ps"]) / 1000.0
    lines, budgets = [], 0
    for line in text.splitlines():
        if line.startswith("#"):
            continue
        line = line.replace(f'"{names["limits"]}"', '"LIMITS"').replace(f'"{names["design"]}"', '"DESIGN"')
        line = line.replace(f'"{names["func"]}"', '"FUNC"').replace(f'"{names["shift"]}"', '"SHIFT"')
        scan = re.fullmatch(r"(input|output)_ns = \[0\.0, ([0-9.]+)\]", line)
        if scan and abs(float(scan.group(2)) - budget) < 1e-9:
            line = f"{scan.group(1)}_ns = [0.0, SCAN]"
            budgets += 1
        lines.append(line)
    return lines, budgets


def config_items(root):
    found = {}
    for grade, names in GRADES.items():
        text = read(root, names["config"])
        if text is None:
            return
        found[grade] = config_lines(text, grade)
    for grade, (lines, budgets) in found.items():
        result(budgets == 2, "config scan", f"{GRADES[grade]['config']}: {budgets} core_clk scan budgets at 40% of "
                                            f"{GRADES[grade]['period_ps']} ps, to the ps (2 expected)")
    slow, fast = found["slow"][0], found["fast"][0]
    differ = [f"'{a}' / '{b}'" for a, b in zip(slow, fast) if a != b]
    if len(slow) != len(fast):
        differ.append(f"{len(slow)} against {len(fast)} lines")
    result(not differ, "config rest", "the configurations are equal apart from those items" if not differ
           else "the configurations differ: " + "; ".join(differ[:3]))


def sdc_items(root):
    for mode in ("func", "shift"):
        texts = {}
        for grade, names in GRADES.items():
            text = read(root, names[mode])
            if text is None:
                return
            texts[grade] = text
        rest = {}
        for grade, text in texts.items():
            periods = re.findall(r"^set grade_period (\S+)$", text, re.M)
            ok = periods == [str(GRADES[grade]["period_ps"])]
            result(ok, "sdc period", f"{GRADES[grade][mode]}: grade_period {periods}, the grade's "
                                     f"{GRADES[grade]['period_ps']} ps")
            rest[grade] = [line for line in text.splitlines()
                           if not line.startswith("#") and not line.startswith("set grade_period ")]
        same = rest["slow"] == rest["fast"]
        result(same, "sdc rest", f"{GRADES['slow'][mode]} and {GRADES['fast'][mode]} "
                                 f"{'are equal apart from the period' if same else 'differ in more than the period'}")


def main():
    root = Path(sys.argv[1] if len(sys.argv) > 1 else ".")
    design_items(root)
    config_items(root)
    sdc_items(root)
    failed = results.count(False)
    if failed or not results:
        print(f"CHECK grades FAIL: {failed} of {len(results)} items failed")
        sys.exit(1)
    print(f"CHECK grades PASS: {len(results)} items; the grades differ only in the period")


if __name__ == "__main__":
    main()
