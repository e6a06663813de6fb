#!/usr/bin/env python3
"""Endpoints of a sign-off run's timing, sorted into groups: by cause below a slack, or by stage.

Reads the per-endpoint slack rows (``slack max|min KIND ...``) of the timing tables that the sign-off
command writes (TIMING_DIR/MODE/CORNER/sta.tsv), in one of two ways.

    python3 flow/scripts/failing_groups.py TIMING_DIR [BELOW_PS [max|min|all]]

Keeps the endpoints of every mode and corner whose slack is below BELOW_PS (0 by default), and sorts
each into a cause group by its endpoint and startpoint. Prints, per mode, corner and check, each
group's count, worst slack and total negative slack (the sum of the slacks below BELOW_PS, measured
from BELOW_PS), and the worst endpoint of each group. The third argument keeps only setup (max) or
hold (min) checks; a period's change moves setup alone. Setup rows include the clock-gating checks
(a gate's enable pin is an endpoint of its own).

    python3 flow/scripts/failing_groups.py --stages [TIMING_DIR]

Sorts every endpoint of the functional mode into a pipeline stage of the plan and prints the worst
setup at SS and the worst hold at FF of each stage, with its path (TIMING_DIR is
build/signoff/dcmp/timing by default). A stage without a setup endpoint is reported as missing and
makes it exit 1: it is never reported as met. The spare cells (spare_*, scan inputs of the spare
flops where a layout stitches them) are a group of their own, which may be empty.

A missing table, a row that can't be read, a table without rows of the checks read, or an endpoint
that no group or stage takes stops it with an error: an endpoint is never left out.
"""
import re
import sys
from pathlib import Path

GROUPS = [
    # (group, test on (endpoint, startpoint)), first match wins
    ("scan stitching (SI pins)", lambda e, s: e.endswith("/SI")),
    ("event counters' upper increment",
     lambda e, s: re.match(r"u_apb\.u_regs\.u_\w+\.(high|low|byte\d|full)", e) is not None),
    ("mc_last to mc_ready", lambda e, s: e == "mc_ready"),
    ("header types (line length check to poison and types)",
     lambda e, s: e.startswith(("u_hdr.lane_type_q", "u_hdr.held_type_q", "u_hdr.ev_poison_q",
                                "u_hdr.pass_poison_q"))),
    ("header offsets (prefix sum)",
     lambda e, s: e.startswith(("u_hdr.lane_offset_q", "u_hdr.held_offset_q"))),
    ("lane command registers",
     lambda e, s: re.match(r"g_lane\[\d+\]\.u_lane\.command", e) is not None),
    ("extractor into the lane registers",
     lambda e, s: e.startswith("g_lane[") and s.startswith(("u_hdr.", "u_extract.", "u_in."))),
    ("return buffer", lambda e, s: e.startswith(("u_rbuf.", "lc_"))),
    ("mc_ inputs into the partial sums", lambda e, s: e.startswith("u_in.line_sum") and s.startswith("mc_")),
    ("input stage", lambda e, s: e.startswith("u_in.")),
    ("pass-through", lambda e, s: e.startswith(("u_pt.", "pt_out_"))),
    ("APB", lambda e, s: e.startswith(("u_apb.", "apb_"))),
    ("macro read and merge", lambda e, s: e.startswith("g_lane[")),
    ("extractor", lambda e, s: e.startswith("u_extract.")),
    ("header, other", lambda e, s: e.startswith("u_hdr.")),
    ("resets", lambda e, s: e.startswith(("u_sync_", "u_core_rst_hold."))),
    ("scan outputs", lambda e, s: e.startswith("scan_out")),
]


STAGES = [
    # (stage, test on (endpoint, startpoint)), first match wins
    ("macro to merge", lambda e, s: s.startswith("g_lane[") and "u_ram/" in s),
    ("extractor to macro", lambda e, s: e.startswith(("u_extract.", "g_lane["))),
    ("fill buffer", lambda e, s: e.startswith(("u_in.", "mc_ready"))),
    ("header", lambda e, s: e.startswith("u_hdr.")),
    ("return buffer", lambda e, s: e.startswith(("u_rbuf.", "lc_"))),
    ("pass-through", lambda e, s: e.startswith(("u_pt.", "pt_out_"))),
    ("APB", lambda e, s: e.startswith(("u_apb.", "apb_"))),
    ("resets", lambda e, s: e.startswith(("u_sync_", "u_core_rst_hold."))),
    ("scan outputs", lambda e, s: e.startswith("scan_out")),
    ("spare cells", lambda e, s: e.startswith("spare_")),
]

# not a stage of the pipeline: a layout whose spare flops have no timed pin has none
OPTIONAL_STAGES = {"spare cells"}


def fail(text):
    sys.exit(f"failing_groups: ERROR: {text}")


def clean(name):
    return re.sub(r"\$_\w+?_(?=/|$)", "", name)


def read_table(table):
    """Every slack row of one table: (kind, check, slack in ps, endpoint, startpoint)."""
    if not table.is_file():
        fail(f"{table} is missing")
    rows = []
    for line in table.read_text().splitlines():
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) < 7:
            fail(f"{table}: can't read: {line[:120]}")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            fail(f"{table}: can't read the slack of: {line[:120]}")
        rows.append((fields[1], f"{fields[1]} {fields[2]}", slack, clean(fields[5]), clean(fields[6])))
    return rows


def group_of(end, start):
    for name, test in GROUPS:
        if test(end, start):
            return name
    return None


def worst_by_stage(table, kind):
    """{stage: (slack in ps, endpoint, startpoint)}: the worst check of the kind in each stage."""
    worst = {}
    rows = [row for row in read_table(table) if row[0] == kind]
    if not rows:
        fail(f"{table} has no {kind} slack rows")
    for _, _, slack, end, start in rows:
        for stage, test in STAGES:
            if test(end, start):
                if stage not in worst or slack < worst[stage][0]:
                    worst[stage] = (slack, end, start)
                break
        else:
            fail(f"no stage takes endpoint {end} (from {start})")
    return worst


def stages(base):
    setup = worst_by_stage(base / "func" / "SS" / "sta.tsv", "max")
    hold = worst_by_stage(base / "func" / "FF" / "sta.tsv", "min")
    print(f"{'stage':<20} {'setup SS':>9}  {'hold FF':>8}  worst setup path (endpoint <- startpoint)")
    missing = 0
    for stage, _ in STAGES:
        if stage not in setup and stage in OPTIONAL_STAGES:
            print(f"{stage:<20} none: no endpoint in the setup table")
            continue
        if stage not in setup:
            print(f"{stage:<20} missing: no endpoint in the setup table")
            missing += 1
            continue
        s, end, start = setup[stage]
        h = f"{hold[stage][0]:+7.1f}" if stage in hold else "   none"
        print(f"{stage:<20} {s:+8.1f}  {h}  {end} <- {start}")
    print("hold: an endpoint counts in the stage of its own worst hold path; 'none' means no endpoint's")
    print("worst hold path lies in that stage")
    for stage, _ in STAGES:
        if stage in hold:
            h, end, start = hold[stage]
            print(f"hold {stage:<19} {h:+7.1f}  {end} <- {start}")
    sys.exit(1 if missing else 0)


def main():
    if len(sys.argv) >= 2 and sys.argv[1] == "--stages":
        if len(sys.argv) > 3:
            sys.exit(__doc__)
        stages(Path(sys.argv[2] if len(sys.argv) == 3 else "build/signoff/dcmp/timing"))
    if len(sys.argv) not in (2, 3, 4):
        sys.exit(__doc__)
    base = Path(sys.argv[1])
    below = float(sys.argv[2]) if len(sys.argv) >= 3 else 0.0
    kinds = {"max": ("max",), "min": ("min",), "all": ("max", "min")}.get(sys.argv[3] if len(sys.argv) == 4 else "all")
    if kinds is None:
        fail(f"checks are max, min or all, not {sys.argv[3]}")
    tables = sorted(base.glob("*/*/sta.tsv"))
    if not tables:
        fail(f"no MODE/CORNER/sta.tsv under {base}")
    total = 0
    print(f"failing_groups: endpoints below {below:+.1f} ps in {base}, checks {'/'.join(kinds)}")
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        found = {}
        rows = read_table(table)
        if not rows:
            fail(f"{table} has no slack rows")
        for kind, check, slack, end, start in rows:
            if slack >= below or kind not in kinds:
                continue
            group = group_of(end, start)
            if group is None:
                fail(f"no group takes endpoint {end} (from {start})")
            item = found.setdefault((check, group), [0, None, 0.0, "", ""])
            item[0] += 1
            item[2] += slack - below
            if item[1] is None or slack < item[1]:
                item[1], item[3], item[4] = slack, end, start
        count = sum(item[0] for item in found.values())
        total += count
        print(f"\n{mode} {corner}: {count} of {len(rows)} endpoint checks below {below:+.1f} ps")
        if not found:
            continue
        print(f"  {'check':<14} {'group':<54} {'count':>5} {'worst ps':>9} {'total ps':>9}  worst endpoint (from)")
        for (check, group), (n, worst, tns, end, start) in sorted(found.items(), key=lambda kv: kv[1][1]):
            print(f"  {check:<14} {group:<54} {n:>5} {worst:>9.1f} {tns:>9.1f}  {end} (from {start})")
    print(f"\nfailing_groups: {total} endpoint checks below {below:+.1f} ps over {len(tables)} tables")


if __name__ == "__main__":
    main()
