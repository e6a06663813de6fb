#!/usr/bin/env python3
"""Figures of a sign-off run that the integration notes and the run records use.

Reads the report.json that `signoff run` writes (build/signoff/dcmp/ by default) and prints, for
the functional mode at SS, TT and FF: the worst setup and hold slack with their paths, the
output setup and hold of mc_last to mc_ready, each clock's mean arrival at its registers, the
port-register spread from the mean and the clock-pin slew at TT; then power, IR drop per net,
cells, areas and wire length where the run has them.

    python3 flow/scripts/signoff_figures.py [RUN_FOLDER]

A missing report, check, item or figure that the run should hold, or an item text that can't be
read, stops it with an error: nothing is printed as met that the report does not say.
"""
import json
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")


def fail(text):
    sys.exit(f"signoff_figures: ERROR: {text}")


def item(report, check, name):
    if check not in report["checks"]:
        fail(f"the run has no check {check}")
    for entry in report["checks"][check].get("items", []):
        if entry["name"] == name:
            return entry
    fail(f"check {check} has no item {name}")


def slack_item(report, name):
    entry = item(report, "slack", name)
    found = re.match(r"(-?[0-9.e+-]+) ns \(at least 0\), (.+)$", entry["text"])
    if not found:
        fail(f"can't read slack item {name}: {entry['text']}")
    return float(found.group(1)) * 1000, found.group(2), entry["status"]


def skew_item(report, name):
    entry = item(report, "clocks", name)
    found = re.match(r"([0-9.e+-]+) ns \(at most ([0-9.e+-]+)\), (\S+) at ([0-9.e+-]+), mean ([0-9.e+-]+)", entry["text"])
    if not found:
        fail(f"can't read clock item {name}: {entry['text']}")
    return [float(found.group(i)) * 1000 for i in (1, 2, 4, 5)] + [found.group(3), entry["status"]]


def figure(report, name, optional=False):
    if name in report["figures"]:
        return report["figures"][name]
    if optional:
        return None
    fail(f"the run has no figure {name}")


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/dcmp")
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    report = json.loads(path.read_text())
    print(f"signoff_figures: {path}, verdict: {report.get('verdict')}")
    print("functional mode, ps; SS / TT / FF")

    rows = [
        ("worst setup slack", "setup/func/{}"),
        ("worst hold slack", "hold/func/{}"),
        ("output setup, mc_last to mc_ready", "output_setup/func/{}"),
        ("output hold, mc_last to mc_ready", "output_hold/func/{}"),
    ]
    for label, pattern in rows:
        values = [slack_item(report, pattern.format(corner)) for corner in CORNERS]
        print(f"{label:40s} " + " / ".join(f"{value:+.1f}" for value, _, _ in values))
        for corner, (value, where, status) in zip(CORNERS, values):
            print(f"    {corner}: {where} ({status})")

    for clock in ("core_clk", "apb_clk"):
        means = [figure(report, f"clock_arrival_{clock}_func_{corner}_ns") * 1000 for corner in CORNERS]
        print(f"{clock + ' mean arrival at the registers':40s} " + " / ".join(f"{value:.1f}" for value in means))
        skews = [skew_item(report, f"port_skew/func/{corner}/{clock}") for corner in CORNERS]
        print(f"{clock + ' port registers, spread from mean':40s} " + " / ".join(f"{skew[0]:.1f}" for skew in skews)
              + f" (at most {skews[0][1]:.1f}; {', '.join(f'{c} {s[4]}' for c, s in zip(CORNERS, skews))})")

    slew = item(report, "clocks", "slew/func/TT")
    print(f"{'clock-pin slew at TT':40s} {slew['text']}")

    if "ir" in report["checks"]:
        for net in ("VDD", "VSS"):
            print(f"{'static IR drop, ' + net:40s} {item(report, 'ir', 'drop/' + net)['text']}")
    else:
        print(f"{'static IR drop':40s} not in this run")

    others = [
        ("power at TT, mW", "power_mw"),
        ("power of the macros at TT, mW", "macro_power_mw"),
        ("cells synthesised", "synth_cells"),
        ("cells placed", "placed_cells"),
        ("cell area, um2", "cell_area_um2"),
        ("die area, um2", "die_area_um2"),
        ("wire length, um", "wire_length_um"),
    ]
    for label, name in others:
        value = figure(report, name, optional=True)
        print(f"{label:40s} {'not in this run' if value is None else value}")


if __name__ == "__main__":
    main()
