#!/usr/bin/env python3
"""Worst setup and hold path of each pipeline stage, from the sign-off timing tables.

Reads the per-endpoint slack rows (``slack max|min ...``) that the sign-off command's timing run
writes to build/signoff/dcmp/timing/MODE/CORNER/sta.tsv, sorts every endpoint into a stage of the
plan, and prints the worst endpoint of each stage: setup at SS and hold at FF, functional mode.

    python3 flow/scripts/stage_paths.py [TIMING_DIR]

A missing table, a row that can't be read or an endpoint that no stage takes stops it with an
error: a stage without a path is reported as missing, never as met.
"""
import re
import sys
from pathlib import Path

STAGES = [
    # (stage, test on (endpoint, startpoint))
    ("macro to merge", lambda e, s: s.startswith("g_lane[") and "u_ram/" in s),
    ("extractor to macro", lambda e, s: e.startswith(("u_extract.", "g_lane["))),
    ("fill buffer", lambda e, s: e.startswith(("u_in.", "mc_ready"))),
    ("header", lambda e, s: e.startswith("u_hdr.")),
    ("return buffer", lambda e, s: e.startswith(("u_rbuf.", "lc_"))),
    ("pass-through", lambda e, s: e.startswith(("u_pt.", "pt_out_"))),
    ("APB", lambda e, s: e.startswith(("u_apb.", "apb_"))),
    ("resets", lambda e, s: e.startswith(("u_sync_", "u_core_rst_hold."))),
    ("scan outputs", lambda e, s: e.startswith("scan_out")),
]


def read(path, kind):
    """Return {stage: (slack_ns, endpoint, startpoint)} for one table."""
    if not path.is_file():
        sys.exit(f"stage_paths: ERROR: {path} is missing")
    worst = {}
    rows = 0
    for line in path.read_text().splitlines():
        if not line.startswith(f"slack\t{kind}\t"):
            continue
        fields = line.split("\t")
        if len(fields) < 7:
            sys.exit(f"stage_paths: ERROR: {path}: can't read: {line[:120]}")
        slack = float(fields[4])
        end = re.sub(r"\$_DFF\w*", "", fields[5])
        start = re.sub(r"\$_DFF\w*", "", fields[6])
        rows += 1
        for stage, test in STAGES:
            if test(end, start):
                if stage not in worst or slack < worst[stage][0]:
                    worst[stage] = (slack, end, start)
                break
        else:
            sys.exit(f"stage_paths: ERROR: no stage takes endpoint {end} (from {start})")
    if rows == 0:
        sys.exit(f"stage_paths: ERROR: {path} has no {kind} slack rows")
    return worst


def main():
    base = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/dcmp/timing")
    setup = read(base / "func" / "SS" / "sta.tsv", "max")
    hold = read(base / "func" / "FF" / "sta.tsv", "min")
    print(f"{'stage':<20} {'setup SS':>9}  {'hold FF':>8}  worst setup path (endpoint <- startpoint)")
    missing = 0
    for stage, _ in STAGES:
        if stage not in setup:
            print(f"{stage:<20} missing: no endpoint in the setup table")
            missing += 1
            continue
        s, end, start = setup[stage]
        h = f"{hold[stage][0] * 1000:+7.1f}" if stage in hold else "   none"
        print(f"{stage:<20} {s * 1000:+8.1f}  {h}  {end} <- {start}")
    print("hold: an endpoint counts in the stage of its own worst hold path; 'none' means no endpoint's")
    print("worst hold path lies in that stage")
    for stage, _ in STAGES:
        if stage in hold:
            h, end, start = hold[stage]
            print(f"hold {stage:<19} {h * 1000:+7.1f}  {end} <- {start}")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
