#!/usr/bin/env python3
"""Reports and manifest of the hand-off folder"""

import argparse
import json
import os
import shutil
import sys

LARGEST_REPORT = 20 * 1024 * 1024

NOTES = [
    "The fakeram SRAM cells are empty in the GDS, so nothing inside the eight macros is checked"
    " by DRC or LVS: their own layers, their spacing to the block's wires in the obstructions of"
    " their LEF, and the pin shapes against the LEF are taken on trust.",
    "ASAP7 has one set of extraction rules, so the SPEF of every corner comes from the same"
    " extraction and min RC equals max RC.",
    "Each SDC holds for its own corner: a port delay is the budget plus the clock arrival at the"
    " register nearest the mean arrival of its clock at that corner. The reconvergence credit"
    " that the timer gives against that register inside the block is left out, because a parent's"
    " registers share no tree with it, so output slack reads lower than with the block's own SDC"
    " by that credit.",
    "The Liberty models carry the block's derates in their checks and none in their delays:"
    " derate the cell as any other in the parent. Arcs through the SRAMs are estimates, because"
    " the SRAM views are typical only.",
    "A check arc of the model counts from the block's clock pin with the clock tree folded in,"
    " so a bound that ignores clock latency (the 1 ns bound on the reset ports) reads looser on"
    " the model by the tree's latency. Time such bounds on the flat block.",
]


def read_step(steps, relative):
    path = os.path.join(steps, relative + ".step")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        fields = handle.read().rstrip("\n").split("\t")
    if len(fields) != 3:
        sys.exit("FAIL  unparsed step file %s" % path)
    return fields


def copy_report(name, source, folder, database, copied, missing, skipped):
    target = os.path.join(folder, "reports", name)
    if os.path.isdir(target):
        shutil.rmtree(target)
    elif os.path.exists(target):
        os.remove(target)
    if not os.path.exists(source):
        missing.append((os.path.join("reports", name), "missing, no %s" % source))
        return
    if os.path.getmtime(source) < os.path.getmtime(database):
        missing.append((os.path.join("reports", name), "stale, %s is older than %s" % (source, database)))
        return
    sources = []
    if os.path.isdir(source):
        for root, _, files in os.walk(source):
            for file in sorted(files):
                sources.append((os.path.join(root, file),
                                os.path.join(target, os.path.relpath(os.path.join(root, file), source))))
    else:
        sources.append((source, target))
    for origin, destination in sources:
        relative = os.path.relpath(destination, folder)
        if os.path.getsize(origin) > LARGEST_REPORT:
            skipped.append((relative, origin))
            continue
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copyfile(origin, destination)
        copied[relative] = ("-", "-", "copy of %s" % origin)


def write_summary(name, check, report, folder, database, copied, missing):
    target = os.path.join(folder, "reports", name)
    relative = os.path.join("reports", name)
    if os.path.exists(target):
        os.remove(target)
    if not os.path.exists(report):
        missing.append((relative, "missing, no %s" % report))
        return
    if os.path.getmtime(report) < os.path.getmtime(database):
        missing.append((relative, "stale, %s is older than %s" % (report, database)))
        return
    with open(report) as handle:
        verdict = json.load(handle)
    checks = verdict.get("checks")
    if not isinstance(checks, dict):
        sys.exit("FAIL  %s has no checks" % report)

    # one line a check, or the items and notes of one check
    if check == "all":
        names = list(checks)
        lines = ["Sign-off verdict: %s" % verdict.get("verdict", "none")]
    elif check in checks:
        names = [check]
        lines = []
    else:
        missing.append((relative, "no check %s in %s" % (check, report)))
        return
    for entry in names:
        result = checks[entry]
        lines.append("%-12s %s" % (entry, result.get("status", "unknown")))
        if check == "all":
            continue
        for item in result.get("items", []):
            lines.append("  %-5s %s: %s" % (item.get("status", "?"), item.get("name", "?"), item.get("text", "")))
        for note in result.get("notes", []):
            lines.append("  note: %s" % note)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    copied[relative] = ("-", "-", "summary of %s in %s" % (check, report))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--steps", required=True, help="folder of the step files that the build wrote")
    parser.add_argument("--report", action="append", default=[], metavar="NAME=SOURCE",
                        help="a report to copy under reports/, file or folder")
    parser.add_argument("--summary", action="append", default=[], metavar="NAME=CHECK",
                        help="a summary of one sign-off check, or of all, under reports/")
    parser.add_argument("--signoff-report", help="the sign-off command's report.json")
    parser.add_argument("--header", action="append", default=[], help="a line for the head of the manifest")
    parser.add_argument("--database", required=True, help="the routed database; older reports are stale")
    parser.add_argument("--allow-missing", action="store_true", help="list missing reports, and pass")
    args = parser.parse_args()

    copied, missing, skipped = {}, [], []
    for entry in args.report:
        name, _, source = entry.partition("=")
        if not name or not source:
            sys.exit("FAIL  report %r is not NAME=SOURCE" % entry)
        copy_report(name, source, args.dir, args.database, copied, missing, skipped)
    for entry in args.summary:
        name, _, check = entry.partition("=")
        if not name or not check or not args.signoff_report:
            sys.exit("FAIL  summary %r needs NAME=CHECK and --signoff-report" % entry)
        write_summary(name, check, args.signoff_report, args.dir, args.database, copied, missing)

    rows = []
    unknown = []
    for root, _, files in os.walk(args.dir):
        for file in files:
            relative = os.path.relpath(os.path.join(root, file), args.dir)
            if relative == "MANIFEST":
                continue
            step = copied.get(relative) or read_step(args.steps, relative)
            if step is None:
                unknown.append(relative)
                continue
            rows.append((relative,) + tuple(step))
    rows.sort()

    width = max(len(row[0]) for row in rows + [("file",)])
    lines = ["MCRS hand-off views", ""] + args.header + [""]
    lines.append("%-*s  %-5s  %-6s  %s" % (width, "file", "mode", "corner", "made by"))
    for name, mode, corner, step in rows:
        lines.append("%-*s  %-5s  %-6s  %s" % (width, name, mode, corner, step))
    if missing or skipped:
        lines += ["", "Missing:"]
        for name, reason in missing:
            lines.append("%-*s  %s" % (width, name, reason))
        for name, source in skipped:
            lines.append("%-*s  not copied, %s is over %d MB" % (width, name, source, LARGEST_REPORT >> 20))
    lines += ["", "Notes:"]
    lines += ["- " + note for note in NOTES]
    with open(os.path.join(args.dir, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("Hand-off manifest: %d files, %d missing, written to %s"
          % (len(rows), len(missing) + len(skipped), os.path.join(args.dir, "MANIFEST")))

    status = 0
    for name in unknown:
        print("FAIL  %s was not made by a hand-off step" % name)
        status = 1
    for name, reason in missing:
        print("%s  %s: %s" % ("MISS" if args.allow_missing else "FAIL", name, reason))
    if missing and not args.allow_missing:
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
