#!/usr/bin/env python3
# usage: scripts/stage_table.py STEPS_TSV
import re
import sys
from datetime import datetime

HEADER = ["step", "start", "end", "seconds", "peak_gib", "status", "threads"]


def fail(message):
    print(f"stage_table: {message}", file=sys.stderr)
    sys.exit(1)


def parse_time(text, where):
    try:
        moment = datetime.fromisoformat(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a time")
    if moment.tzinfo is None:
        fail(f"{where}: {text!r} has no UTC offset")
    return moment


def read_steps(path):
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: the first line is not the header ({' '.join(HEADER)})")

    started = {}
    steps = []
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number}"
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{where}: {len(fields)} fields, not {len(HEADER)}")
        step, start, end, seconds, peak, status, threads = fields
        if not re.fullmatch(r"\w+", step):
            fail(f"{where}: {step!r} is not a step name")
        start_time = parse_time(start, where)
        if not threads.isdigit():
            fail(f"{where}: threads {threads!r} is not a number")

        # the line written when a step starts
        if end == "-":
            if (seconds, peak, status) != ("-", "-", "-"):
                fail(f"{where}: a start line with figures")
            started[(step, start)] = where
            continue

        end_time = parse_time(end, where)
        if end_time < start_time:
            fail(f"{where}: {step} ends before it starts")
        if not seconds.isdigit():
            fail(f"{where}: wall time {seconds!r} is not a number of seconds")
        if status == "kept":
            if peak != "-":
                fail(f"{where}: a kept stage with a peak memory")
        else:
            if not status.isdigit():
                fail(f"{where}: exit status {status!r} is not a number")
            try:
                float(peak)
            except ValueError:
                fail(f"{where}: peak memory {peak!r} is not a number")
            if started.pop((step, start), None) is None:
                fail(f"{where}: {step} ends with no line for its start")
        steps.append((start_time, end_time, step, int(seconds), peak, threads, status))

    for (step, start), where in started.items():
        fail(f"{where}: {step}, started at {start}, has no end")
    if not steps:
        fail(f"{path}: no step has ended")
    return sorted(steps, key=lambda row: row[0])


def main():
    if len(sys.argv) != 2:
        fail("usage: stage_table.py STEPS_TSV")
    steps = read_steps(sys.argv[1])
    first = min(row[0] for row in steps)
    last = max(row[1] for row in steps)

    print(f".. list-table:: Steps of the run started {first.strftime('%Y-%m-%d %H:%M:%S %z')}")
    print("   :header-rows: 1")
    print()
    cells = [["Step", "Start", "End", "Wall time (min)", "Peak memory (GiB)", "Threads", "Exit status"]]
    for start, end, step, seconds, peak, threads, status in steps:
        cells.append([
            step, start.strftime("%H:%M:%S"), end.strftime("%H:%M:%S"), f"{seconds / 60:.1f}",
            "" if peak == "-" else peak, threads, status,
        ])
    total = (last - first).total_seconds()
    cells.append(["total, first start to last end", first.strftime("%H:%M:%S"), last.strftime("%H:%M:%S"),
                  f"{total / 60:.1f}", "", "", ""])
    for row in cells:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}".rstrip())


if __name__ == "__main__":
    main()
