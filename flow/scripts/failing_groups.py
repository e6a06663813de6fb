#!/usr/bin/env python3
"""Endpoints below a slack, grouped by cause, from the sign-off timing tables.

Reads every per-endpoint slack row (``slack max|min KIND ...``) of every mode and corner under a
sign-off run's timing folder (TIMING_DIR/MODE/CORNER/sta.tsv), keeps the endpoints whose slack is
below BELOW_PS (0 by default), and sorts each into a cause group by its endpoint and startpoint.
Prints, per mode, corner and check, each group's count, worst slack and total negative slack
(the sum of the slacks below BELOW_PS, measured from BELOW_PS), and the worst endpoint of each group.

    python3 flow/scripts/failing_groups.py TIMING_DIR [BELOW_PS [max|min|all]]

The third argument keeps only setup (max) or hold (min) checks; a period's change moves setup alone.

Setup rows include the clock-gating checks (a gate's enable pin is an endpoint of its own).
A missing table, a row that can't be read, a mode or corner without rows, or an endpoint that no
group takes stops it with an error: an endpoint is never left out.
"""
import re
import sys
from pathlib import Path

GROUPS = [
    # (group, test on (endpoint, startpoint)), first match wins
    ("event counters' upper increment",
     lambda e, s: re.match(r"u_apb\.u_regs\.u_\w+\.(high|low|byte\d|full)", e) is not None),
    ("mc_last to mc_ready", lambda e, s: e == "mc_ready"),
    ("header types (line length check to poison and types)",
     lambda e, s: e.startswith(("u_hdr.lane_type_q", "u_hdr.held_type_q", "u_hdr.ev_poison_q",
                                "u_hdr.pass_poison_q"))),
    ("header offsets (prefix sum)",
     lambda e, s: e.startswith(("u_hdr.lane_offset_q", "u_hdr.held_offset_q"))),
    ("extractor into the lane registers",
     lambda e, s: e.startswith("g_lane[") and s.startswith(("u_hdr.", "u_extract.", "u_in."))),
    ("return buffer", lambda e, s: e.startswith(("u_rbuf.", "lc_"))),
    ("input stage", lambda e, s: e.startswith("u_in.")),
    ("pass-through", lambda e, s: e.startswith(("u_pt.", "pt_out_"))),
    ("APB", lambda e, s: e.startswith(("u_apb.", "apb_"))),
    ("macro read and merge", lambda e, s: e.startswith("g_lane[")),
    ("extractor", lambda e, s: e.startswith("u_extract.")),
    ("header, other", lambda e, s: e.startswith("u_hdr.")),
    ("resets", lambda e, s: e.startswith(("u_sync_", "u_core_rst_hold."))),
    ("scan outputs", lambda e, s: e.startswith("scan_out")),
]


def clean(name):
    return re.sub(r"\$_\w+?_(?=/|$)", "", name)


def group_of(end, start):
    for name, test in GROUPS:
        if test(end, start):
            return name
    return None


def main():
    if len(sys.argv) not in (2, 3, 4):
        sys.exit(__doc__)
    base = Path(sys.argv[1])
    below = float(sys.argv[2]) if len(sys.argv) >= 3 else 0.0
    kinds = {"max": ("max",), "min": ("min",), "all": ("max", "min")}.get(sys.argv[3] if len(sys.argv) == 4 else "all")
    if kinds is None:
        sys.exit(f"failing_groups: ERROR: checks are max, min or all, not {sys.argv[3]}")
    tables = sorted(base.glob("*/*/sta.tsv"))
    if not tables:
        sys.exit(f"failing_groups: ERROR: no MODE/CORNER/sta.tsv under {base}")
    total = 0
    print(f"failing_groups: endpoints below {below:+.1f} ps in {base}, checks {'/'.join(kinds)}")
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        found = {}
        rows = 0
        for line in table.read_text().splitlines():
            if not line.startswith("slack\t"):
                continue
            fields = line.split("\t")
            if len(fields) < 7:
                sys.exit(f"failing_groups: ERROR: {table}: can't read: {line[:120]}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                sys.exit(f"failing_groups: ERROR: {table}: can't read the slack of: {line[:120]}")
            rows += 1
            if slack >= below or fields[1] not in kinds:
                continue
            check = f"{fields[1]} {fields[2]}"
            end, start = clean(fields[5]), clean(fields[6])
            group = group_of(end, start)
            if group is None:
                sys.exit(f"failing_groups: ERROR: no group takes endpoint {end} (from {start})")
            item = found.setdefault((check, group), [0, None, 0.0, "", ""])
            item[0] += 1
            item[2] += slack - below
            if item[1] is None or slack < item[1]:
                item[1], item[3], item[4] = slack, end, start
        if rows == 0:
            sys.exit(f"failing_groups: ERROR: {table} has no slack rows")
        count = sum(item[0] for item in found.values())
        total += count
        print(f"\n{mode} {corner}: {count} of {rows} endpoint checks below {below:+.1f} ps")
        if not found:
            continue
        print(f"  {'check':<14} {'group':<54} {'count':>5} {'worst ps':>9} {'total ps':>9}  worst endpoint (from)")
        for (check, group), (n, worst, tns, end, start) in sorted(found.items(), key=lambda kv: kv[1][1]):
            print(f"  {check:<14} {group:<54} {n:>5} {worst:>9.1f} {tns:>9.1f}  {end} (from {start})")
    print(f"\nfailing_groups: {total} endpoint checks below {below:+.1f} ps over {len(tables)} tables")


if __name__ == "__main__":
    main()
