#!/usr/bin/env python3
"""The two grades' configurations differ only in the period.

Compares a configuration of the 1.06 GHz grade with one of the 1.15 GHz grade, item by item
(specification, section Grades), for each pair named on the command line:
- the design files: equal but for core_clk's period_ns and target_ns, which must be the grade's,
  and the flow's constraint entry file, which must be the grade's functional one;
- the sign-off configurations: equal but for the comment lines, the grade's locked limits file that
  they include, the pair's design file, the grade's constraint entry files and the core_clk scan
  ports' budget, which must be 40% of the grade's period to the ps;
- the grades' constraint entry files (flow/constraints/func.sdc, shift.sdc against func_fast.sdc,
  shift_fast.sdc): equal but for the comment line and grade_period, which must be the grade's.

    python3 checks/grades.py [--root ROOT] [--pair SLOW.toml,SLOW.json,FAST.toml,FAST.json]...

A pair names the 1.06 GHz grade's configuration and design file, then the 1.15 GHz grade's, as
paths under ROOT (the repository by default), and may add the two grades' locked limits files
(SLOW.limits.toml,FAST.limits.toml; the first outline's by default); without --pair it compares
signoff/dcmp.toml and design.json with signoff/dcmp_fast.toml and design_fast.json. The constraint
entry files and the periods are the grade's, the same for every pair.

Prints one PASS or FAIL line per item and a CHECK line; exits 1 on any failure. A missing or
unreadable file or a pair that can't be read is a failure.
"""
import argparse
import difflib
import json
import re
import sys
from pathlib import Path

# each grade's own files and period
GRADES = {"slow": {"period_ps": 943, "limits": "signoff/dcmp.limits.toml", "func": "flow/constraints/func.sdc",
                   "shift": "flow/constraints/shift.sdc"},
          "fast": {"period_ps": 869, "limits": "signoff/dcmp_fast.limits.toml", "func": "flow/constraints/func_fast.sdc",
                   "shift": "flow/constraints/shift_fast.sdc"}}
# the pair of configurations without --pair: slow configuration and design file, then fast
DEFAULT_PAIR = "signoff/dcmp.toml,design.json,signoff/dcmp_fast.toml,design_fast.json"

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


def design_items(root, pair):
    docs = {}
    for grade, names in pair.items():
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
        result(ok, "design period", f"{pair[grade]['design']}: core_clk {clocks[0] if clocks else 'missing'}, "
                                    f"the grade's {want:.3f} ns")
        sdc = doc.get("flow", {}).get("sdc")
        result(sdc == [GRADES[grade]["func"]], "design sdc", f"{pair[grade]['design']}: flow sdc {sdc}, "
                                                            f"the grade's {[GRADES[grade]['func']]}")
        for clock in clocks:
            clock.pop("period_ns", None)
            clock.pop("target_ns", None)
        doc.get("flow", {}).pop("sdc", None)
    same = docs["slow"] == docs["fast"]
    differ = sorted(key for key in set(docs["slow"]) | set(docs["fast"]) if docs["slow"].get(key) != docs["fast"].get(key))
    files = f"{pair['slow']['design']} and {pair['fast']['design']}"
    result(same, "design rest", f"{files} are equal apart from those items" if same
           else f"{files} differ in {', '.join(differ)}")


def config_lines(text, grade, design, limits):
    """The configuration's lines with the items that follow the grade replaced by a mark."""
    names = dict(GRADES[grade], limits=limits)
    budget = round(0.4 * names["period_ps"]) / 1000.0
    lines, budgets = [], 0
    for line in text.splitlines():
        if line.startswith("#"):
            continue
        line = line.replace(f'"{names["limits"]}"', '"LIMITS"').replace(f'"{design}"', '"DESIGN"')
        line = line.replace(f'"{names["func"]}"', '"FUNC"').replace(f'"{names["shift"]}"', '"SHIFT"')
        scan = re.fullmatch(r"(input|output)_ns = \[0\.0, ([0-9.]+)\]", line)
        if scan and abs(float(scan.group(2)) - budget) < 1e-9:
            line = f"{scan.group(1)}_ns = [0.0, SCAN]"
            budgets += 1
        lines.append(line)
    return lines, budgets


def config_items(root, pair):
    found = {}
    for grade, names in pair.items():
        text = read(root, names["config"])
        if text is None:
            return
        found[grade] = config_lines(text, grade, names["design"], names["limits"])
    for grade, (lines, budgets) in found.items():
        result(budgets == 2, "config scan", f"{pair[grade]['config']}: {budgets} core_clk scan budgets at 40% of "
                                            f"{GRADES[grade]['period_ps']} ps, to the ps (2 expected)")
    slow, fast = found["slow"][0], found["fast"][0]
    differ = [f"'{a}' / '{b}'" for a, b in zip(slow, fast) if a != b]
    if len(slow) != len(fast):
        differ.append(f"{len(slow)} against {len(fast)} lines")
    files = f"{pair['slow']['config']} and {pair['fast']['config']}"
    result(not differ, "config rest", f"{files} are equal apart from those items" if not differ
           else f"{files} differ: " + "; ".join(differ[:3]))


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
        differ = [f"only in {Path(GRADES['slow' if line[0] == '-' else 'fast'][mode]).name}: '{line[1:]}'"
                  for line in difflib.unified_diff(rest["slow"], rest["fast"], n=0, lineterm="")
                  if line[:1] in "+-" and not line.startswith(("+++", "---"))]
        result(same, "sdc rest", f"{GRADES['slow'][mode]} and {GRADES['fast'][mode]} "
                                 + ("are equal apart from the period" if same
                                    else "differ in more than the period: " + "; ".join(differ[:3])))


def read_pair(text):
    """{grade: {"config", "design", "limits"}} of one --pair argument, or None if it can't be read."""
    names = text.split(",")
    if len(names) == 4:
        names += [GRADES["slow"]["limits"], GRADES["fast"]["limits"]]
    if len(names) != 6 or not all(names) or not names[0].endswith(".toml") or not names[2].endswith(".toml") \
            or not names[1].endswith(".json") or not names[3].endswith(".json") \
            or not all(name.endswith(".limits.toml") for name in names[4:]):
        return None
    return {"slow": {"config": names[0], "design": names[1], "limits": names[4]},
            "fast": {"config": names[2], "design": names[3], "limits": names[5]}}


def main():
    parser = argparse.ArgumentParser(description="The two grades' configurations differ only in the period.")
    parser.add_argument("--root", default=".", help="folder that holds the files (the repository)")
    parser.add_argument("--pair", action="append", default=[],
                        help="SLOW.toml,SLOW.json,FAST.toml,FAST.json[,SLOW.limits.toml,FAST.limits.toml]: "
                             "configurations, design files and limits of the grades")
    args = parser.parse_args()
    root = Path(args.root)
    for text in args.pair or [DEFAULT_PAIR]:
        pair = read_pair(text)
        if pair is None:
            result(False, "pair", f"can't read the pair {text!r}: SLOW.toml,SLOW.json,FAST.toml,FAST.json"
                                  f"[,SLOW.limits.toml,FAST.limits.toml] expected")
            continue
        print(f"grades: {pair['slow']['config']} ({GRADES['slow']['period_ps']} ps) against "
              f"{pair['fast']['config']} ({GRADES['fast']['period_ps']} ps)")
        design_items(root, pair)
        config_items(root, pair)
    # the constraint entry files are the grades' own, the same for every pair
    sdc_items(root)
    failed = results.count(False)
    if failed or not results:
        print(f"CHECK grades FAIL: {failed} of {len(results)} items failed")
        sys.exit(1)
    print(f"CHECK grades PASS: {len(results)} items; the grades differ only in the period")


if __name__ == "__main__":
    main()
