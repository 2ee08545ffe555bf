#!/usr/bin/env python3
"""SAIF activity over a window"""

import argparse
import re
import sys

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
DURATION = re.compile(r"^\(DURATION (\d+)\)\s*$")
INSTANCE = re.compile(r"^(\s*)\(INSTANCE (\S+)\s*$")


def lines_of(path):
    with open(path) as handle:
        yield from handle


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--end", required=True, help="SAIF of the run that stops at the window's end")
    parser.add_argument("--start", help="SAIF of the run that stops at the window's start")
    parser.add_argument("--root", required=True, help="top instance to keep, the testbench")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    end_lines = lines_of(args.end)
    start_lines = lines_of(args.start) if args.start else None
    depth = 0
    keep = True
    kept_nets = 0
    window = None

    # Walk both files in step: a run that stops later has the same scopes and nets
    with open(args.out, "w") as out:
        for number, line in enumerate(end_lines, 1):
            earlier = next(start_lines) if start_lines is not None else None
            if earlier is not None and NET.match(line) is None and earlier.strip() != line.strip():
                if not (DURATION.match(line) and DURATION.match(earlier)):
                    sys.exit(f"line {number}: the two files differ in structure ({earlier.strip()!r}, {line.strip()!r})")

            duration = DURATION.match(line)
            if duration:
                window = int(duration.group(1)) - (int(DURATION.match(earlier).group(1)) if earlier else 0)
                if window <= 0:
                    sys.exit(f"the window is {window} time units long")
                out.write(f"(DURATION {window})\n")
                continue

            # Keep the header and the testbench's tree, and drop the packages' scopes
            before = depth
            depth += line.count("(") - line.count(")")
            instance = INSTANCE.match(line)
            if before == 1 and instance:
                keep = instance.group(2) == args.root
            elif before == 1:
                keep = True
            if not keep:
                continue

            net = NET.match(line)
            if net and earlier is not None:
                before_net = NET.match(earlier)
                if before_net is None or before_net.group(2) != net.group(2):
                    sys.exit(f"line {number}: net {net.group(2)} has no partner in {args.start}")
                values = [int(now) - int(then) for now, then in zip(net.groups()[2:], before_net.groups()[2:])]
                if min(values) < 0:
                    sys.exit(f"line {number}: net {net.group(2)} counts less at the end than at the start")
                t0, t1, tz, tx, tb, tc = values
                line = f"{net.group(1)}({net.group(2)} (T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB {tb}) (TC {tc}))\n"
            if net:
                kept_nets += 1
            out.write(line)

    if start_lines is not None and next(start_lines, None) is not None:
        sys.exit(f"{args.start} runs on past the end of {args.end}")
    if window is None:
        sys.exit("no DURATION line")
    if kept_nets == 0:
        sys.exit(f"no net under the instance {args.root}")
    print(f"saif: {kept_nets} nets under {args.root} over {window} time units")


if __name__ == "__main__":
    main()
