# Table of the spare-cell clusters for the integration notes: reads the spares.rpt that the placement
# stage writes (flow/scripts/spares.tcl) and prints an RST table with one row per cluster: name, what
# placed it (the APB corner, reach or density), mix, the cluster's point x and y in um and its clock.
# Fails (exit 1, a message on stderr) on a report it cannot read or parse: an unknown line, a missing
# header, summary or reach line, clusters not numbered 0 to K-1 in order, a mix other than full or
# small, two clusters of one mix with different cell counts, or counts that disagree with the summary.
#
#   python3 flow/scripts/spare_table.py build/flow/spares.rpt
import re
import sys

HEADER = re.compile(r"^cluster\s+kind\s+mix\s+x_um\s+y_um\s+clock\s+cells$")
ROW = re.compile(r"^spare_(\d+)\s+(apb|reach|density)\s+(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S+)\s+(\d+)$")
FUNCTIONAL = re.compile(r"^functional cells: (\d+); candidate places: (\d+) on a [0-9.]+ um grid$")
# a layout whose cover counts the ports (SPARE_COVER_PORTS) says so in one line
PORTS = re.compile(r"^ports counted as cells at their pins: (\d+)$")
CLUSTERS = re.compile(r"^clusters: (\d+) \((\d+) for reach within [0-9.]+ um, the APB corner's included; "
                      r"(\d+) for density within [0-9.]+ um\)$")
SUMMARY = re.compile(r"^spare cells: (\d+) in (\d+) clusters, against (\d+) functional cells \(([0-9.]+)% of them\)$")
REACH = re.compile(r"^reach after legalisation: farthest functional cell \S+ at ([0-9.]+) um from a cluster; "
                   r"(\d+) of (\d+) cells beyond [0-9.]+ um$")
KIND = {"apb": "APB corner", "reach": "reach", "density": "density"}


def fail(message):
    print(f"spare-table: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: spare_table.py SPARES_RPT")
    path = sys.argv[1]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    rows, header, clusters, summary, reach = [], False, None, None, None
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or FUNCTIONAL.match(line) or PORTS.match(line):
            continue
        if HEADER.match(line):
            header = True
        elif (match := ROW.match(line)):
            if not header:
                fail(f"{path}:{number}: cluster row before the table's header")
            rows.append(match.groups())
        elif (match := CLUSTERS.match(line)):
            clusters = [int(value) for value in match.groups()]
        elif (match := SUMMARY.match(line)):
            summary = (int(match.group(1)), int(match.group(2)))
        elif (match := REACH.match(line)):
            reach = match.groups()
        else:
            fail(f"{path}:{number}: unparsed line: {line}")

    if not header:
        fail(f"{path}: no table header (cluster kind mix x_um y_um clock cells)")
    if clusters is None:
        fail(f"{path}: no 'clusters:' line")
    if summary is None:
        fail(f"{path}: no 'spare cells:' summary line (report cut short?)")
    if reach is None:
        fail(f"{path}: no 'reach after legalisation' line (the placement stage did not finish?)")
    if not rows:
        fail(f"{path}: no cluster rows")

    total_cells, total_clusters = summary
    if len(rows) != total_clusters or clusters[0] != total_clusters:
        fail(f"{path}: {len(rows)} cluster rows, but the report says {clusters[0]} and {total_clusters}")
    if clusters[1] + clusters[2] != clusters[0]:
        fail(f"{path}: reach {clusters[1]} and density {clusters[2]} do not add up to {clusters[0]} clusters")
    per_mix = {}
    for index, (k, kind, mix, x, y, clock, cells) in enumerate(rows):
        if int(k) != index:
            fail(f"{path}: cluster spare_{k} where spare_{index} was due")
        if mix not in ("full", "small"):
            fail(f"{path}: spare_{k} has mix '{mix}', not full or small")
        if per_mix.setdefault(mix, int(cells)) != int(cells):
            fail(f"{path}: spare_{k} has {cells} cells, another {mix} cluster {per_mix[mix]}")
    if sum(int(row[6]) for row in rows) != total_cells:
        fail(f"{path}: the rows add up to {sum(int(row[6]) for row in rows)} cells, the summary says {total_cells}")

    table = [("Cluster", "Placed for", "Mix", "x (um)", "y (um)", "Clock")]
    for k, kind, mix, x, y, clock, cells in rows:
        table.append((f"spare_{k}", KIND[kind], f"{mix} ({cells})", x, y, clock))
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line_of(row):
        cells = [cell.rjust(width) if column in (3, 4) else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    print(rule)
    print(line_of(table[0]))
    print(rule)
    for row in table[1:]:
        print(line_of(row))
    print(rule)


if __name__ == "__main__":
    main()
