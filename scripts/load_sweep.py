#!/usr/bin/env python3
"""Run the bench's sweep of time loads in slices, side by side, and table every case."""

import argparse
import csv
import os
import queue
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# kinds of load and their sizes
KINDS = {
    "waiting_back": range(1, 301),
    "waiting_forward": range(1, 301),
    "low_back": range(1, 301),
    "low_forward": range(1, 301),
    "begun_back": range(1, 301),
    "begun_forward": range(1, 301),
    "stacked_forward": range(1, 301),
    "many_forward": range(1, 301),
    "sequence": range(1, 10),
}

CASE_LINE = re.compile(r"SWEEP kind=(\S+) size=(\d+) channel=([01]) result=(pass|fail)(?: lost=(\d+))?"
                       r"(?: failures=(\d+) message=(.*))?")
DONE_LINE = re.compile(r"SWEEP DONE kind=(\S+) from=(\d+) to=(\d+) cases=(\d+) failed=(\d+)")


def pending_keys(path):
    """Keys of the rows of a pending list, the first word of each."""
    if not path.is_file():
        sys.exit(f"sweep: no pending list {path}")
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            keys.add(line.split()[0])
    return keys


def slices(kinds, first, last, width):
    """Sizes of each kind in runs of at most width."""
    for kind in kinds:
        sizes = [size for size in KINDS[kind] if first <= size <= last]
        for start in range(0, len(sizes), width):
            chunk = sizes[start:start + width]
            yield kind, chunk[0], chunk[-1]


def run_slice(command, plusargs, kind, first, last, log, timeout, cpu):
    """One simulation of a slice on one core. Returns its results by case and the slice's own error, if any."""
    arguments = command + ["+test=load_sweep", f"+sweep_kind={kind}", f"+sweep_from={first}",
                           f"+sweep_to={last}"] + plusargs
    began = time.monotonic()
    try:
        with log.open("w") as stream:
            status = subprocess.run(arguments, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    preexec_fn=lambda: os.sched_setaffinity(0, {cpu})).returncode
    except subprocess.TimeoutExpired:
        return {}, f"time-out after {timeout} s", time.monotonic() - began
    except OSError as error:
        return {}, f"simulator did not start: {error}", time.monotonic() - began
    seconds = time.monotonic() - began

    # every case line of the slice, exactly once
    results = {}
    problems = []
    done = None
    last_line = ""
    for line in log.read_text(errors="replace").splitlines():
        if line.strip():
            last_line = line.strip()
        if not line.startswith("SWEEP"):
            continue
        found = CASE_LINE.fullmatch(line.rstrip())
        if found:
            key = (found[1], int(found[2]), int(found[3]))
            if key in results or found[1] != kind or not first <= key[1] <= last:
                problems.append(f"unexpected result line: {line.strip()}")
            results[key] = (found[4], found[7] or "", found[5] or "")
            continue
        found = DONE_LINE.fullmatch(line.rstrip())
        if found and done is None:
            done = found
            continue
        problems.append(f"unparsed line: {line.strip()}")

    failed = sum(1 for result, _, _ in results.values() if result == "fail")
    if done is None:
        problems.append(f"no summary line, the simulation ended with exit {status}: {last_line}")
    else:
        if int(done[5]) != failed:
            problems.append(f"summary counts {done[5]} failed cases, the lines {failed}")
        if (status == 0) != (failed == 0):
            problems.append(f"exit {status} with {failed} failed cases")
        if status == 0 and last_line != "BENCH PASS":
            problems.append(f"exit 0 but the last line is: {last_line}")
    return results, "; ".join(problems), seconds


def size_ranges(sizes):
    """Sizes as runs, such as 24-32 40."""
    runs = []
    for size in sorted(sizes):
        if runs and size == runs[-1][1] + 1:
            runs[-1][1] = size
        else:
            runs.append([size, size])
    return " ".join(str(low) if low == high else f"{low}-{high}" for low, high in runs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with the design and bench files, to which the run's plusargs are added")
    parser.add_argument("--plusargs", default="", help="plusargs added after the sweep's own")
    parser.add_argument("--out", type=Path, required=True, help="output folder")
    parser.add_argument("-j", "--jobs", type=int, default=8)
    parser.add_argument("--kinds", default=",".join(KINDS), help="comma-separated kinds")
    parser.add_argument("--from", dest="first", type=int, default=1)
    parser.add_argument("--to", dest="last", type=int, default=300)
    parser.add_argument("--width", type=int, default=25, help="sizes in one simulation")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one simulation")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    arguments = parser.parse_args()

    kinds = [kind for kind in arguments.kinds.split(",") if kind]
    unknown = [kind for kind in kinds if kind not in KINDS]
    if unknown or not kinds:
        sys.exit(f"sweep: unknown kinds {unknown}, the kinds are {', '.join(KINDS)}")
    if not 1 <= arguments.jobs <= 8:
        sys.exit("sweep: -j takes 1 to 8")
    command = shlex.split(arguments.simulate)
    plusargs = shlex.split(arguments.plusargs)
    listed = pending_keys(arguments.pending)
    logs = arguments.out / "logs"
    logs.mkdir(parents=True, exist_ok=True)

    # run the slices
    plan = list(slices(kinds, arguments.first, arguments.last, arguments.width))
    if not plan:
        sys.exit("sweep: no case in the sizes asked for")
    # Pin each simulation to a core of its own, because the simulator starts threads of its own and the
    # sweep must stay on as many cores as it runs jobs.
    cores = sorted(os.sched_getaffinity(0))[:arguments.jobs]
    free = queue.Queue()
    for core in cores:
        free.put(core)
    print(f"sweep: {len(plan)} simulations, {len(cores)} at a time on cores {cores}, logs in {logs}", flush=True)
    began = time.monotonic()
    outcomes = {}

    def job(item):
        kind, first, last = item
        log = logs / f"{kind}_{first}_{last}.log"
        core = free.get()
        try:
            results, error, seconds = run_slice(command, plusargs, kind, first, last, log, arguments.timeout, core)
        finally:
            free.put(core)
        failed = sum(1 for result, _, _ in results.values() if result == "fail")
        state = f"error: {error}" if error else "done"
        print(f"sweep: {kind} {first}-{last} in {seconds:.1f} s, {len(results)} results, {failed} failed, {state}",
              flush=True)
        return item, results, error, log

    with ThreadPoolExecutor(max_workers=len(cores)) as pool:
        for item, results, error, log in pool.map(job, plan):
            outcomes[item] = (results, error, log)
    wall = time.monotonic() - began

    # one row a case and channel
    rows = []
    for (kind, first, last), (results, error, log) in outcomes.items():
        for size in KINDS[kind]:
            if not first <= size <= last:
                continue
            for channel in (0, 1):
                lost = ""
                if (kind, size, channel) in results:
                    result, message, lost = results[(kind, size, channel)]
                elif error:
                    result, message = "error", f"{error} (log {log})"
                else:
                    result, message = "error", f"no result for this case (log {log})"
                rows.append((kind, size, channel, result, message, lost))
        if error and results:
            rows.append((kind, first, "-", "error", f"{error} (log {log})", ""))
    with (arguments.out / "summary.csv").open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["kind", "size", "channel", "result", "first message", "slots lost"])
        writer.writerows(rows)

    # each kind in brief, and whether its failures are listed
    blocking = 0
    print(f"{'kind':16} {'cases':>6} {'failed':>6} {'errors':>6}  sizes failed")
    for kind in kinds:
        own = [row for row in rows if row[0] == kind]
        failed = [row for row in own if row[3] == "fail"]
        errors = [row for row in own if row[3] == "error"]
        sizes = size_ranges({row[1] for row in failed})
        listed_kind = f"sweep_{kind}" in listed
        note = " (listed in pending)" if failed and listed_kind else ""
        print(f"{kind:16} {len(own):6} {len(failed):6} {len(errors):6}  {sizes or '-'}{note}")
        if failed:
            print(f"{'':16} first: size {failed[0][1]} channel {failed[0][2]}: {failed[0][4]}")
        for row in errors[:3]:
            print(f"{'':16} error: size {row[1]} channel {row[2]}: {row[4]}")

        # Slots of the begun grant lost at a forward load, each case judged by the bench against the rules
        measured = [row for row in own if row[5] != ""]
        if measured:
            worst = max(measured, key=lambda row: int(row[5]))
            print(f"{'':16} begun grant: at most {worst[5]} slots lost (size {worst[1]} channel {worst[2]}), "
                  f"{sum(1 for row in measured if int(row[5]) > 0)} cases with a loss")
        if errors or (failed and not listed_kind):
            blocking += 1
    print(f"sweep: {len(rows)} rows in {arguments.out / 'summary.csv'}, {wall:.0f} s")
    if blocking:
        print(f"sweep: FAIL, {blocking} kinds with errors or failures not listed in {arguments.pending}")
        sys.exit(1)
    print("sweep: PASS")


if __name__ == "__main__":
    main()
