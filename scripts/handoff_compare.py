#!/usr/bin/env python3
"""Port group slack of the timing models against the flat block"""

import argparse
import fnmatch
import os
import sys

LIMIT_PS = 5.0


def read_slack(path):
    groups = {}
    if not os.path.exists(path):
        sys.exit("FAIL  no slack file %s" % path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit("FAIL  %s:%d: unparsed line %r" % (path, number, line))
            group, ports, setup, hold = fields
            groups[group] = {"ports": int(ports), "setup": setup, "hold": hold}
    if not groups:
        sys.exit("FAIL  %s holds no port group" % path)
    return groups


def read_pending(path):
    pending = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    key, _, reason = line.strip().partition(" ")
                    pending[key] = reason.strip()
    return pending


def listed(pending, key):
    for pattern, reason in pending.items():
        if fnmatch.fnmatchcase(key, pattern):
            return pattern, reason
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pairs", nargs="+", metavar="MODE:CORNER:FLAT:MODEL",
                        help="mode, corner and the two slack files")
    parser.add_argument("--pending", help="open items; rows handoff_model_MODE_CORNER_GROUP_CHECK")
    parser.add_argument("--table", help="also write the table here")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    rows = []
    failures = 0
    misses = 0
    untimed = 0
    for pair in args.pairs:
        try:
            mode, corner, flat_path, model_path = pair.split(":", 3)
        except ValueError:
            sys.exit("FAIL  argument %r is not MODE:CORNER:FLAT:MODEL" % pair)
        print("comparing %s %s: flat %s, model %s" % (mode, corner, flat_path, model_path))
        flat = read_slack(flat_path)
        model = read_slack(model_path)
        if set(flat) != set(model):
            print("FAIL  %s %s: groups differ: %s" % (mode, corner, sorted(set(flat) ^ set(model))))
            failures += 1
        for group in sorted(set(flat) & set(model)):
            if flat[group]["ports"] != model[group]["ports"]:
                print("FAIL  %s %s %s: %d ports flat, %d in the model"
                      % (mode, corner, group, flat[group]["ports"], model[group]["ports"]))
                failures += 1
            for check in ("setup", "hold"):
                flat_value = flat[group][check]
                model_value = model[group][check]
                status = "ok"
                difference = ""
                if flat_value == "none" and model_value == "none":
                    untimed += 1
                    continue
                if "none" in (flat_value, model_value):
                    if flat_value != model_value:
                        status = "FAIL"
                        difference = "timed on one side only"
                else:
                    delta = float(model_value) - float(flat_value)
                    difference = "%+.2f" % delta
                    if abs(delta) > LIMIT_PS:
                        status = "FAIL"
                if status == "FAIL":
                    key = "handoff_model_%s_%s_%s_%s" % (mode, corner, group.replace(" ", "_"), check)
                    found = listed(pending, key)
                    message = "%s %s %s %s: flat %s ps, model %s ps (%s)" % (
                        mode, corner, group, check, flat_value, model_value, difference)
                    if found:
                        status = "MISS"
                        misses += 1
                        print("MISS  %s, listed as %s: %s" % (message, found[0], found[1]))
                    else:
                        failures += 1
                        print("FAIL  %s, over %.0f ps" % (message, LIMIT_PS))
                rows.append((mode, corner, group, check, flat_value, model_value, difference, status))

    header = ("mode", "corner", "group", "check", "flat ps", "model ps", "model-flat", "status")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    print("\n".join(lines))
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    compared = len(rows)
    print("Model check: %d figures compared, %d untimed on both sides, %d over %.0f ps, %d listed in %s"
          % (compared, untimed, failures, LIMIT_PS, misses, args.pending or "no open items"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
