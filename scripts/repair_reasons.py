#!/usr/bin/env python3
"""Repairs by stage and reason, read from a level's stage logs."""

import re
import sys
from pathlib import Path

STAGES = ["global_place", "place", "clock_joins", "global_route", "route_eco"]

PATTERNS = [
    ("port bufs", re.compile(r"RSZ-002[78]\] Inserted (\d+) ")),
    ("slew nets", re.compile(r"RSZ-0034\] Found (\d+) slew violations")),
    ("fanout nets", re.compile(r"RSZ-0035\] Found (\d+) fanout violations")),
    ("cap nets", re.compile(r"RSZ-0036\] Found (\d+) capacitance violations")),
    ("long wires", re.compile(r"RSZ-00[34]7\] Found (\d+) long wires")),
    ("design bufs", re.compile(r"RSZ-00[34]8\] Inserted (\d+) buffers in")),
    ("setup bufs", re.compile(r"RSZ-0040\] Inserted (\d+) buffers")),
    ("hold bufs", re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")),
    ("resized", re.compile(r"RSZ-00(?:39|51)\] Resized (\d+) instances")),
]


def main():
    if len(sys.argv) != 2:
        print("usage: repair_reasons.py BUILD_LEVEL_DIR")
        print("REPAIR REASONS FAIL")
        return 1
    logs = Path(sys.argv[1]) / "logs"
    failed = False
    print(f"{'stage':14} " + " ".join(f"{name:>12.12}" for name, _ in PATTERNS))
    for stage in STAGES:
        log = logs / f"{stage}.log"
        if not log.is_file():
            print(f"{stage:14} log not found: {log}")
            failed = True
            continue
        text = log.read_text(errors="replace")
        if "done in" not in text:
            print(f"{stage:14} log has no end line: {log}")
            failed = True
            continue
        counts = []
        for name, pattern in PATTERNS:
            values = [int(value) for value in pattern.findall(text)]
            counts.append(sum(values))
        print(f"{stage:14} " + " ".join(f"{count:12d}" for count in counts))
    print("REPAIR REASONS " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
