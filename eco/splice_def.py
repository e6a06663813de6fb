#!/usr/bin/env python3
"""Splice the wiring of the changed nets from the scratch routing run into the patched DEF.

Metal-only ECO, between steps 2 and 3 (eco/layout.rst). The patched DEF (logic.def) holds the edited
netlist with every unchanged wire as in the base and the changed nets unrouted; the scratch DEF
(routed.def) holds the same changed nets routed, and every other net as special wiring. The output
is the patched DEF with each changed net's entry taken from the scratch DEF, all else line for line
as it was. It fails if a changed net is missing from either file, if its connections differ, if it
is not routed, or if its wiring names a via that neither the technology LEF nor the DEF defines.

usage: splice_def.py --patched logic.def --routed routed.def --nets changed_nets.txt
                     --lef TECH.lef [--lef ...] --out spliced.def
"""
import argparse
import re
import sys

KEYWORDS = {"NEW", "RECT", "ROUTED", "FIXED", "COVER", "NOSHIELD", "VIRTUAL", "MASK", "TAPER",
            "TAPERRULE", "STYLE", "SHAPE", "USE", "SIGNAL", "CLOCK", "POWER", "GROUND", "ANALOG",
            "RESET", "SCAN", "TIEOFF", "SOURCE", "NETLIST", "DIST", "USER", "TIMING", "WEIGHT",
            "NONDEFAULTRULE", "PROPERTY", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN",
            "BALANCED", "STEINER", "TRUNK", "WIREDLOGIC", "ESTCAP", "SHIELDNET", "VPIN",
            "SUBNET", "XTALK", "SYNTHESIZED", "MUSTJOIN", "PIN"}


def unescape(name):
    return name.replace("\\", "")


def read_lines(path):
    with open(path) as f:
        return f.read().split("\n")


def section(lines, start_re, end_line):
    """Return (first, last) indices of a section's header and END line."""
    first = next((i for i, l in enumerate(lines) if re.match(start_re, l)), None)
    if first is None:
        return None, None
    last = next((i for i in range(first, len(lines)) if lines[i].strip() == end_line), None)
    if last is None:
        raise SystemExit(f"splice: ERROR: no '{end_line}' after line {first + 1}")
    return first, last


def net_entries(lines, first, last):
    """Entries of a NETS section: name -> (start index, end index inclusive)."""
    entries = {}
    order = []
    i = first + 1
    while i < last:
        line = lines[i]
        if line.startswith("    - "):
            name = line.split()[1]
            j = i
            while not lines[j].rstrip().endswith(";"):
                j += 1
                if j >= last:
                    raise SystemExit(f"splice: ERROR: net {name} has no end before END NETS")
            entries[unescape(name)] = (i, j)
            order.append(unescape(name))
            i = j + 1
        elif line.strip():
            raise SystemExit(f"splice: ERROR: line {i + 1} of a NETS section not understood: {line[:80]}")
        else:
            i += 1
    return entries, order


def split_entry(text):
    """The connections (pairs) and the routing text of one net entry."""
    plus = text.find(" + ")
    head = text if plus < 0 else text[:plus]
    pairs = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    routed = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    routing = text[routed.start():] if routed else ""
    return pairs, routing


def via_definitions(lines):
    first, last = section(lines, r"^VIAS\s+\d+\s*;", "END VIAS")
    vias = {}
    if first is None:
        return vias, None, None
    i = first + 1
    while i < last:
        if lines[i].startswith("    - "):
            j = i
            while not lines[j].rstrip().endswith(";"):
                j += 1
            vias[lines[i].split()[1]] = lines[i:j + 1]
            i = j + 1
        else:
            i += 1
    return vias, first, last


def lef_names(paths):
    layers, vias = set(), set()
    for path in paths:
        with open(path) as f:
            for line in f:
                m = re.match(r"\s*(LAYER|VIA)\s+(\S+)", line)
                if m and not line.strip().endswith(";"):
                    (layers if m.group(1) == "LAYER" else vias).add(m.group(2))
    return layers, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as f:
        changed = [unescape(l.strip()) for l in f if l.strip()]
    if not changed:
        raise SystemExit("splice: ERROR: no changed nets listed")

    patched = read_lines(args.patched)
    routed = read_lines(args.routed)
    p_first, p_last = section(patched, r"^NETS\s+\d+\s*;", "END NETS")
    r_first, r_last = section(routed, r"^NETS\s+\d+\s*;", "END NETS")
    if p_first is None or r_first is None:
        raise SystemExit("splice: ERROR: a DEF has no NETS section")
    p_entries, _ = net_entries(patched, p_first, p_last)
    r_entries, _ = net_entries(routed, r_first, r_last)

    layers, lef_vias = lef_names(args.lef)
    p_vias, pv_first, pv_last = via_definitions(patched)
    r_vias, _, _ = via_definitions(routed)

    replace = {}
    added_vias = {}
    errors = 0
    for name in changed:
        if name not in p_entries or name not in r_entries:
            print(f"splice: ERROR: changed net {name} is not in "
                  f"{args.patched if name not in p_entries else args.routed}")
            errors += 1
            continue
        ps, pe = p_entries[name]
        rs, re_ = r_entries[name]
        p_text = " ".join(patched[ps:pe + 1])
        r_text = " ".join(routed[rs:re_ + 1])
        p_pairs, p_routing = split_entry(p_text)
        r_pairs, r_routing = split_entry(r_text)
        if p_pairs != r_pairs:
            print(f"splice: ERROR: net {name} connects {len(p_pairs)} pins in the patched DEF and "
                  f"{len(r_pairs)} in the routed one, or other pins")
            errors += 1
            continue
        if p_routing:
            print(f"splice: ERROR: changed net {name} still has wiring in {args.patched}")
            errors += 1
            continue
        if not r_routing:
            print(f"splice: ERROR: changed net {name} has no wiring in {args.routed}")
            errors += 1
            continue
        words = re.findall(r"[A-Za-z_][\w\[\]\.\$/]*", r_routing)
        unknown = []
        segments = r_routing.count("(") - r_routing.count("RECT")
        for word in words:
            if word in KEYWORDS or word in layers or word in lef_vias:
                continue
            if word in p_vias:
                continue
            if word in r_vias:
                added_vias[word] = r_vias[word]
                continue
            unknown.append(word)
        if unknown:
            print(f"splice: ERROR: net {name}: wiring names unknown {sorted(set(unknown))}")
            errors += 1
            continue
        vias_used = sum(1 for w in words if w in lef_vias or w in p_vias or w in r_vias)
        print(f"splice: net {name}: {len(r_pairs)} pins, {re_ - rs + 1} lines of wiring, {vias_used} vias")
        replace[ps] = (pe, routed[rs:re_ + 1])
    if errors:
        raise SystemExit(f"splice: FAIL: {errors} errors")

    out = []
    i = 0
    while i < len(patched):
        if i in replace:
            end, text = replace[i]
            out.extend(text)
            i = end + 1
            continue
        if added_vias and i == pv_last:
            for name in sorted(added_vias):
                out.extend(added_vias[name])
        if added_vias and i == pv_first:
            out.append(f"VIAS {len(p_vias) + len(added_vias)} ;")
            i += 1
            continue
        out.append(patched[i])
        i += 1
    if added_vias and pv_first is None:
        raise SystemExit("splice: ERROR: the routed nets need vias that the patched DEF cannot hold (no VIAS)")
    with open(args.out, "w") as f:
        f.write("\n".join(out))
    print(f"splice: wrote {args.out}: {len(replace)} nets spliced, {len(added_vias)} via definitions added")


if __name__ == "__main__":
    sys.exit(main())
