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

KINDS = ("waiting_back", "waiting_forward", "low_back", "low_forward", "begun_back", "begun_forward",
         "stacked_forward", "many_forward", "sequence")
SEQUENCES = list(range(1, 10))

# The block reads a load modulo 2^20, so a size of 2^19 or more would be a load of the other direction.
HALF_MODULUS = 1 << 19

# The range plan takes every size up to DENSE. The longest grant of the sweep is the 2,000-slot burst of the
# sequence kind (sequence_plan in tb/mcrs_tb.sv, where the sized kinds' grants reach 1,200 slots), and
# 2,400 adds the allocator's largest lead of 256 (GRANT_LEAD) and a margin.
DENSE = 2400


def range_sizes():
    """Every size up to DENSE, and each power of two with its neighbours by 1 and 2 below 2^19."""
    sizes = set(range(1, DENSE + 1))
    for exponent in range(HALF_MODULUS.bit_length()):
        sizes.update((1 << exponent) + offset for offset in (-2, -1, 0, 1, 2))
    sizes.add(HALF_MODULUS - 1)
    return sorted(size for size in sizes if 1 <= size < HALF_MODULUS)


# sizes of each kind, by plan
PLANS = {
    "short": {kind: SEQUENCES if kind == "sequence" else list(range(1, 301)) for kind in KINDS},
    "range": {kind: SEQUENCES if kind == "sequence" else range_sizes() for kind in KINDS},
}

CASE_LINE = re.compile(r"SWEEP kind=(\S+) size=(\d+) channel=([01]) result=(pass|fail)(?: lost=(\d+))?"
                       r"(?: failures=(\d+) message=(.*))?")
DONE_LINE = re.compile(r"SWEEP DONE kind=(\S+) from=(\d+) to=(\d+) cases=(\d+) failed=(\d+)")
ROW_KEY = re.compile(r"sweep_(" + "|".join(KINDS) + r")_(\d+)")


def pending_rows(path):
    """Sweep rows of a pending list by kind and size, and the rows that break the rule."""
    if not path.is_file():
        sys.exit(f"sweep: no pending list {path}")
    rows = {}
    wrong = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, message = line.strip().partition(" ")
        if not key.startswith("sweep_"):
            continue
        found = ROW_KEY.fullmatch(key)
        if not found:
            wrong.append(f"{path}:{number}: {key} names no kind and size, a row is sweep_KIND_SIZE")
        elif not message.strip():
            wrong.append(f"{path}:{number}: {key} has no message")
        elif (found[1], int(found[2])) in rows:
            wrong.append(f"{path}:{number}: {key} is listed twice")
        else:
            rows[(found[1], int(found[2]))] = (key, message.strip())
    return rows, wrong


def slices(plan, kinds, first, last, width):
    """Runs of consecutive sizes of each kind, at most width to a simulation."""
    for kind in kinds:
        run = []
        for size in plan[kind]:
            if not first <= size <= last:
                continue
            # Run each size past the dense range alone, because a bench that stops in one case leaves the
            # rest of its slice unrun.
            if run and (size != run[-1] + 1 or len(run) == width or size > DENSE):
                yield kind, run
                run = []
            run.append(size)
        if run:
            yield kind, run


def run_slice(command, plusargs, kind, sizes, log, timeout, cpu):
    """One simulation of a slice on one core: its results by case, the problems of the slice and its time."""
    first, last = sizes[0], sizes[-1]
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
    stop = ""
    open_failure = ""
    last_line = ""
    for line in log.read_text(errors="replace").splitlines():
        if line.strip():
            last_line = line.strip()
        if " CASE FAIL " in line and not open_failure:
            open_failure = line.split(" CASE FAIL ", 1)[1].strip()
        if " BENCH FAIL " in line and not stop:
            stop = line.split(" BENCH FAIL ", 1)[1].strip()
        if not line.startswith("SWEEP"):
            continue
        found = CASE_LINE.fullmatch(line.rstrip())
        if found:
            key = (found[1], int(found[2]), int(found[3]))
            if key in results or found[1] != kind or not first <= key[1] <= last:
                problems.append(f"unexpected result line: {line.strip()}")
            results[key] = (found[4], found[7] or "", found[5] or "")
            if key[2] == 1:
                open_failure = ""
            continue
        found = DONE_LINE.fullmatch(line.rstrip())
        if found and done is None:
            done = found
            continue
        problems.append(f"unparsed line: {line.strip()}")

    # The bench's own stop (its watchdog) fails the case it was in, the first without a result, and the
    # sizes after it stay unrun.
    missing = [size for size in sizes if (kind, size, 0) not in results and (kind, size, 1) not in results]
    if done is None and stop and status != 0 and missing:
        message = f"{open_failure}; the run stopped: {stop}" if open_failure else f"the run stopped: {stop}"
        for channel in (0, 1):
            results[(kind, missing[0], channel)] = ("fail", message, "")
        if len(missing) > 1:
            problems.append(f"sizes {size_ranges(missing[1:])} not run, the bench stopped in size {missing[0]}")
        return results, "; ".join(problems), seconds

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
    parser.add_argument("--plan", choices=PLANS, default="short",
                        help="short: sizes 1 to 300; range: 1 to 2,400 and each power of two with its neighbours "
                             "by 1 and 2 below 2^19, and 2^19 - 1 (the sequences run 1 to 9 in both)")
    parser.add_argument("--kinds", default=",".join(KINDS), help="comma-separated kinds")
    parser.add_argument("--from", dest="first", type=int, default=1)
    parser.add_argument("--to", dest="last", type=int, default=HALF_MODULUS - 1)
    parser.add_argument("--width", type=int, default=25, help="sizes in one simulation")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one simulation")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"),
                        help="pending list, whose rows sweep_KIND_SIZE list the sizes that fail")
    arguments = parser.parse_args()

    kinds = [kind for kind in arguments.kinds.split(",") if kind]
    unknown = [kind for kind in kinds if kind not in KINDS]
    if unknown or not kinds:
        sys.exit(f"sweep: unknown kinds {unknown}, the kinds are {', '.join(KINDS)}")
    if not 1 <= arguments.jobs <= 8:
        sys.exit("sweep: -j takes 1 to 8")
    command = shlex.split(arguments.simulate)
    plusargs = shlex.split(arguments.plusargs)
    plan = PLANS[arguments.plan]
    listed, wrong_rows = pending_rows(arguments.pending)

    # clear the last run's logs and table
    logs = arguments.out / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    for old in logs.glob("*.log"):
        old.unlink()
    (arguments.out / "summary.csv").unlink(missing_ok=True)

    # run the slices
    work = list(slices(plan, kinds, arguments.first, arguments.last, arguments.width))
    if not work:
        sys.exit("sweep: no case in the sizes asked for")
    # Pin each simulation to a core of its own, because the simulator starts threads of its own and the
    # sweep must stay on as many cores as it runs jobs.
    cores = sorted(os.sched_getaffinity(0))[:arguments.jobs]
    free = queue.Queue()
    for core in cores:
        free.put(core)
    cases = sum(len(sizes) for _, sizes in work)
    print(f"sweep: {arguments.plan} plan, {cases} cases of {len(kinds)} kinds in {len(work)} simulations, "
          f"{len(cores)} at a time on cores {cores}, logs in {logs}", flush=True)
    began = time.monotonic()
    finished = [0]

    def job(item):
        kind, sizes = item
        log = logs / f"{kind}_{sizes[0]}_{sizes[-1]}.log"
        core = free.get()
        try:
            results, error, seconds = run_slice(command, plusargs, kind, sizes, log, arguments.timeout, core)
        finally:
            free.put(core)
        failed = sum(1 for result, _, _ in results.values() if result == "fail")
        state = f"error: {error}" if error else "done"
        finished[0] += 1
        print(f"sweep: [{finished[0]}/{len(work)}] {kind} {sizes[0]}-{sizes[-1]} in {seconds:.1f} s, "
              f"{len(results)} results, {failed} failed, {state}", flush=True)
        return item, results, error, log

    with ThreadPoolExecutor(max_workers=len(cores)) as pool:
        outcomes = list(pool.map(job, work))
    wall = time.monotonic() - began

    # one row a case and channel
    rows = []
    for (kind, sizes), results, error, log in outcomes:
        for size in sizes:
            for channel in (0, 1):
                lost = ""
                if (kind, size, channel) in results:
                    result, message, lost = results[(kind, size, channel)]
                elif error:
                    result, message = "error", f"{error} (log {log})"
                else:
                    result, message = "error", f"no result for this case (log {log})"
                listed_as = listed[(kind, size)][0] if (kind, size) in listed else ""
                rows.append((kind, size, channel, result, listed_as, message, lost))
        if error and results:
            rows.append((kind, sizes[0], "-", "error", "", f"{error} (log {log})", ""))
    with (arguments.out / "summary.csv").open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["kind", "size", "channel", "result", "listed as", "first message", "slots lost"])
        writer.writerows(rows)

    # each failure, and each row of the pending list that the sweep contradicts
    faults = list(wrong_rows)
    for kind, size, channel, result, listed_as, message, _ in rows:
        if result == "fail" and listed_as:
            print(f"MISS  {kind} size {size} channel {channel} (listed as {listed_as}): {message}")
        elif result == "fail":
            faults.append(f"{kind} size {size} channel {channel} failed and is not listed: {message}")
        elif result == "error" and channel == "-":
            faults.append(f"{kind} slice from size {size}: {message}")
        elif result == "error":
            faults.append(f"{kind} size {size} channel {channel} has no result: {message}")
    outcome = {}
    for kind, size, channel, result, *_ in rows:
        if channel != "-":
            outcome.setdefault((kind, size), set()).add(result)
    unjudged = 0
    # A row that no plan runs is stale. One that only the range plan runs is
    # left to that plan when the short plan runs.
    for (kind, size), (key, _) in sorted(listed.items()):
        if size not in PLANS["range"][kind]:
            faults.append(f"{key} is listed in {arguments.pending}, but no plan runs size {size} of {kind}")
        elif size not in plan[kind] or (kind, size) not in outcome:
            unjudged += 1
        elif outcome[(kind, size)] == {"pass"}:
            faults.append(f"{key} is listed in {arguments.pending}, but size {size} of {kind} passes on both "
                          f"channels")
    for fault in faults:
        print(f"FAIL  {fault}")

    # each kind in brief
    print(f"{'kind':16} {'cases':>6} {'failed':>6} {'listed':>6} {'errors':>6}  sizes failed")
    for kind in kinds:
        own = [row for row in rows if row[0] == kind]
        failed = [row for row in own if row[3] == "fail"]
        errors = [row for row in own if row[3] == "error"]
        listed_failed = [row for row in failed if row[4]]
        print(f"{kind:16} {len(own):6} {len(failed):6} {len(listed_failed):6} {len(errors):6}  "
              f"{size_ranges({row[1] for row in failed}) or '-'}")

        # Slots of the begun grant lost at a forward load, each case judged by the bench against the rules
        measured = [row for row in own if row[6] != ""]
        if measured:
            worst = max(measured, key=lambda row: int(row[6]))
            print(f"{'':16} begun grant: at most {worst[6]} slots lost (size {worst[1]} channel {worst[2]}), "
                  f"{sum(1 for row in measured if int(row[6]) > 0)} cases with a loss")
    if unjudged:
        print(f"sweep: {unjudged} rows of {arguments.pending} lie outside the kinds and sizes asked for and were "
              f"not judged")
    print(f"sweep: {len(rows)} rows in {arguments.out / 'summary.csv'}, {wall:.0f} s")
    if faults:
        print(f"sweep: FAIL, {len(faults)} faults: failures not listed in {arguments.pending}, cases without a "
              f"result, or rows that the sweep contradicts")
        sys.exit(1)
    print("sweep: PASS")


if __name__ == "__main__":
    main()
