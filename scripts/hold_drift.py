#!/usr/bin/env python3
"""Hold slack and clock arrival drift between two tables of
flow/hold_endpoints.tcl (global route, then routed extraction)."""
import argparse
import statistics
import sys


def read_table(path):
    hold, clock = {}, {}
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != ["kind", "pin", "value_ps", "value2_ps"]:
                sys.exit(f"hold_drift: {path}: unexpected header {header}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4 or fields[0] not in ("hold", "clock"):
                    sys.exit(f"hold_drift: {path}:{number}: unparsed line")
                try:
                    if fields[0] == "hold":
                        hold[fields[1]] = float(fields[2])
                    else:
                        clock[fields[1]] = (float(fields[2]), float(fields[3]))
                except ValueError:
                    sys.exit(f"hold_drift: {path}:{number}: not a number")
    except OSError as error:
        sys.exit(f"hold_drift: {error}")
    if not clock:
        sys.exit(f"hold_drift: {path}: no clock arrivals")
    return hold, clock


def summary(values):
    values = sorted(values)
    count = len(values)
    return (f"{count} values, min {values[0]:.1f}, p10 {values[count // 10]:.1f}, "
            f"median {statistics.median(values):.1f}, p90 {values[count * 9 // 10]:.1f}, max {values[-1]:.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("routed")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()
    hold_before, clock_before = read_table(args.estimate)
    hold_after, clock_after = read_table(args.routed)

    # early arrival (fast corner) is what hold sees at the capture flop
    shared = sorted(set(clock_before) & set(clock_after))
    if not shared:
        sys.exit("hold_drift: the tables share no clock pin")
    early = [clock_after[pin][0] - clock_before[pin][0] for pin in shared]
    late = [clock_after[pin][1] - clock_before[pin][1] for pin in shared]
    print(f"clock pins in both: {len(shared)}")
    print(f"early arrival drift (routed - estimate): {summary(early)}")
    print(f"late arrival drift (routed - estimate): {summary(late)}")

    endpoints = sorted(set(hold_before) & set(hold_after))
    print(f"hold endpoints under 100 ps: {len(hold_before)} at the estimate, {len(hold_after)} routed, {len(endpoints)} in both")
    if endpoints:
        drift = {pin: hold_after[pin] - hold_before[pin] for pin in endpoints}
        print(f"hold slack drift (routed - estimate): {summary(drift.values())}")
        capture = []
        for pin in endpoints:
            clock_pin = pin.rsplit("/", 1)[0] + "/CLK"
            if clock_pin in clock_before and clock_pin in clock_after:
                capture.append((drift[pin], clock_after[clock_pin][0] - clock_before[clock_pin][0]))
        if len(capture) > 2:
            slack, arrival = zip(*capture)
            correlation = statistics.correlation(slack, arrival) if len(set(arrival)) > 1 else 0.0
            print(f"capture clock early drift at those endpoints: {summary(arrival)}; correlation with the slack drift {correlation:.2f}")
        print(f"worst {args.worst} routed hold endpoints:")
        for pin in sorted(hold_after, key=hold_after.get)[:args.worst]:
            before = hold_before.get(pin)
            text = f"{before:.1f}" if before is not None else "over 100"
            print(f"  {pin}: {hold_after[pin]:.1f} ps routed, {text} ps at the estimate")


if __name__ == "__main__":
    main()
