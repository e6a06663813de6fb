#!/usr/bin/env python3
"""Checksums of a release's build files, recorded once and compared with a rebuild.

A generalised flow must rebuild the release's files as they were ("Design review", row R14-3;
"dcmp releases", section "Release 1.4"). This script
records their checksums from a build folder and compares another build folder with them.

    python3 checks/release_sums.py record --commit COMMIT [--folder NAME] [--check NAME] BUILD SUMS [FILE...]
    python3 checks/release_sums.py compare [--check NAME] BUILD SUMS

BUILD is a build folder (build/ of a clone); every path is relative to it. record writes SUMS with
one line per file, "SHA256  KIND  PATH", after a header naming this command and the commit whose
build it was made from; without FILE it records the release files below (RELEASE_FILES).
--folder names the build folder in that header (build/ unless given; build/narrow for release 1.5's
derivative) and --check the check's name in the verdict (base-sums unless given; narrow-sums).

Two kinds of entry:
- bytes: the sha256 of the file as it is, byte for byte.
- gds-dates-zeroed: a GDS stream carries the time it was written in the data of its BGNLIB and
  BGNSTR records (record types 0x0102 and 0x0502, twelve 2-byte words of dates), so two builds of
  the same layout differ there alone. The sha256 is taken of the stream with the data of every
  BGNLIB and BGNSTR record set to zero; every other byte counts. A file that is not a GDS stream
  (bad record length, no HEADER first, no ENDLIB, anything but zero padding after it) fails.
record takes this kind for files named *.gds and bytes for every other file.

Only a GDS carries a date: the SPEF's *DATE is empty, write_sdc writes no time stamp, and the
Liberty models, LEF, SDC and pin order hold no date or path (equal byte for byte in two builds of
3231331), so they are bytes entries; a date that a tool writes there later fails the comparison.
Not recorded: the derivative's model figures (handoff/dcmp_model_figures.txt), which name the
checkout's commit and are read from the recorded Liberty models.

compare prints one PASS or FAIL line per entry and a last line "CHECK base-sums PASS|FAIL: ..."
(the --check name in place of base-sums),
and exits 1 on any difference, a missing or unreadable file, a GDS that doesn't parse, an unreadable
sums file, a line of it that doesn't parse, or a sums file without entries.
"""
import argparse
import hashlib
import os
import re
import struct
import sys

# the release files: the base's synthesis, the patched RTL's synthesis, the base's placed and final
# netlists, final DEF and GDS, and the metal ECO's DEF, GDS and netlist
RELEASE_FILES = ["syn/dcmp.v", "eco/syn/dcmp.v", "flow/placed.v", "flow/final.v", "flow/final.def", "flow/final.gds",
                 "metal-eco/final.def", "metal-eco/final.gds", "metal-eco/final.v"]

KINDS = ("bytes", "gds-dates-zeroed")
# GDS record types (record type byte and data type byte) whose data is the time of writing
DATE_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
GDS_HEADER = 0x0002
GDS_ENDLIB = 0x0400
LINE = re.compile(r"^([0-9a-f]{64})  (%s)  (\S.*)$" % "|".join(re.escape(kind) for kind in KINDS))
CHECK = "base-sums"
FOLDER = "build/"


class StreamError(Exception):
    """The file is not a GDS stream."""


def file_bytes(path):
    with open(path, "rb") as handle:
        return handle.read()


def gds_dates_zeroed(data):
    """The stream with the data of every BGNLIB and BGNSTR record zeroed, and the number of those records."""
    data = bytearray(data)
    offset = 0
    count = 0
    first = True
    size = len(data)
    while True:
        if offset + 4 > size:
            raise StreamError("the stream ends at byte %d without an ENDLIB record" % offset)
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or length % 2:
            raise StreamError("record at byte %d has length %d" % (offset, length))
        if offset + length > size:
            raise StreamError("record at byte %d (type 0x%04x, %d bytes) runs past the end of the file" % (
                offset, kind, length))
        if first and kind != GDS_HEADER:
            raise StreamError("the first record is of type 0x%04x, not HEADER" % kind)
        first = False
        if kind in DATE_RECORDS:
            data[offset + 4:offset + length] = bytes(length - 4)
            count += 1
        offset += length
        if kind == GDS_ENDLIB:
            break
    if any(data[offset:]):
        raise StreamError("%d bytes after ENDLIB are not zero padding" % (size - offset))
    if not count:
        raise StreamError("no BGNLIB record")
    return bytes(data), count


def digest(path, kind):
    """sha256 of a file by its kind, and a note for the report."""
    data = file_bytes(path)
    if kind == "bytes":
        return hashlib.sha256(data).hexdigest(), "%d bytes" % len(data)
    zeroed, count = gds_dates_zeroed(data)
    return hashlib.sha256(zeroed).hexdigest(), "%d bytes, %d BGNLIB/BGNSTR dates zeroed" % (len(data), count)


def record(args):
    files = args.files or RELEASE_FILES
    # the defaults leave the header of release 1.3's sums as it was written
    options = "".join(" --%s %s" % (name, value) for name, value, default in (
        ("folder", args.folder, FOLDER), ("check", args.check, CHECK)) if value != default)
    lines = ["# generated by: checks/release_sums.py record --commit %s%s BUILD %s%s" % (
                 args.commit, options, args.sums, "".join(" " + name for name in args.files)),
             "# made from the build of commit %s: BUILD is the build folder (%s) of a fresh clone of it" % (
                 args.commit, args.folder),
             "# one line per file: sha256, kind, path relative to the build folder",
             "# bytes: sha256 of the file byte for byte",
             "# gds-dates-zeroed: sha256 of the GDS stream with the data of every BGNLIB and BGNSTR record",
             "#   (the dates the file was written) set to zero; every other byte is compared",
             "# compare with: checks/release_sums.py compare%s BUILD %s" % (
                 " --check %s" % args.check if args.check != CHECK else "", args.sums)]
    for name in files:
        if os.path.isabs(name) or ".." in name.split("/"):
            print("release_sums: FAIL: %s is not a path inside the build folder" % name)
            return 1
        kind = "gds-dates-zeroed" if name.endswith(".gds") else "bytes"
        try:
            value, note = digest(os.path.join(args.build, name), kind)
        except (OSError, StreamError) as error:
            print("release_sums: FAIL: %s: %s" % (name, error))
            return 1
        lines.append("%s  %s  %s" % (value, kind, name))
        print("recorded  %-22s %-16s %s (%s)" % (name, kind, value, note))
    with open(args.sums, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("release_sums: wrote %s, %d files of %s (commit %s)" % (args.sums, len(files), args.build, args.commit))
    return 0


def compare(args):
    failures = []
    unread = []
    entries = []

    def result(ok, name, text, problems=failures):
        print("%s  %-22s %s" % ("PASS" if ok else "FAIL", name, text), flush=True)
        if not ok:
            problems.append(name)

    try:
        with open(args.sums, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        result(False, args.sums, "cannot read the sums file: %s" % error, unread)
        text = ""
    origin = re.search(r"^# made from the build of commit ([^\s:]+)", text, re.M)
    print("%s: %s against %s%s" % (
        args.check, args.build, args.sums, ", recorded from the build of commit %s" % origin.group(1) if origin else ""))
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match or os.path.isabs(match.group(3)) or ".." in match.group(3).split("/"):
            result(False, "%s:%d" % (args.sums, number), "line not understood: %r" % line[:100], unread)
            continue
        entries.append(match.groups())
    if text and not entries:
        result(False, args.sums, "no entries", unread)
    for value, kind, name in entries:
        path = os.path.join(args.build, name)
        if not os.path.exists(path):
            result(False, name, "missing: %s" % path)
            continue
        try:
            found, note = digest(path, kind)
        except OSError as error:
            result(False, name, "cannot read %s: %s" % (path, error))
            continue
        except StreamError as error:
            result(False, name, "%s is not a GDS stream: %s" % (path, error))
            continue
        result(found == value, name, "%s %s%s (%s)" % (
            kind, "equal " if found == value else "differs: recorded %s, found " % value, found, note))
    if failures or unread:
        print("CHECK %s FAIL: %d of %d files failed%s (%s)" % (
            args.check, len(failures), len(entries), "; faults of the sums file: %d" % len(unread) if unread else "",
            ", ".join(failures + unread)))
        return 1
    print("CHECK %s PASS: %d files of %s equal to %s" % (args.check, len(entries), args.build, args.sums))
    return 0


def main():
    parser = argparse.ArgumentParser(description="record or compare the checksums of a release's build files")
    modes = parser.add_subparsers(dest="mode", required=True)
    recording = modes.add_parser("record", help="write the sums file of a build folder")
    recording.add_argument("build")
    recording.add_argument("sums")
    recording.add_argument("--commit", required=True, help="commit whose build the folder is")
    recording.add_argument("--folder", default=FOLDER, help="the build folder as the header names it (default build/)")
    recording.add_argument("--check", default=CHECK, help="check name for the compare command of the header")
    recording.add_argument("files", nargs="*", help="paths relative to the build folder (default: the release files)")
    comparing = modes.add_parser("compare", help="compare a build folder with a sums file")
    comparing.add_argument("--check", default=CHECK, help="name of the verdict line (default base-sums)")
    comparing.add_argument("build")
    comparing.add_argument("sums")
    args = parser.parse_args()
    return record(args) if args.mode == "record" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
