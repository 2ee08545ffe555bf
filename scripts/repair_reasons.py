#!/usr/bin/env python3
"""Repairs by stage and reason"""

import re
import sys
from pathlib import Path

# Flow order of the stages that make knows
FLOW_ORDER = [
    "synth",
    "floorplan",
    "global_place",
    "spares",
    "place",
    "cts",
    "clock_joins",
    "global_route",
    "detail_route",
    "eco",
    "eco_function",
    "route_eco",
    "final",
]

# Each reason names the message that carries it, so that a message whose
# wording changed fails instead of counting zero.
PATTERNS = [
    ("port bufs", "RSZ-002[78]", re.compile(r"RSZ-002[78]\] Inserted (\d+) ")),
    ("slew nets", "RSZ-0034", re.compile(r"RSZ-0034\] Found (\d+) slew violations")),
    ("fanout nets", "RSZ-0035", re.compile(r"RSZ-0035\] Found (\d+) fanout violations")),
    ("cap nets", "RSZ-0036", re.compile(r"RSZ-0036\] Found (\d+) capacitance violations")),
    ("long wires", "RSZ-00[34]7", re.compile(r"RSZ-00[34]7\] Found (\d+) long wires")),
    ("design bufs", "RSZ-00[34]8", re.compile(r"RSZ-00[34]8\] Inserted (\d+) buffers in")),
    ("setup bufs", "RSZ-0040", re.compile(r"RSZ-0040\] Inserted (\d+) buffers")),
    ("hold bufs", "RSZ-0032", re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")),
    ("resized", "RSZ-00(?:39|51)", re.compile(r"RSZ-00(?:39|51)\] Resized (\d+) instances")),
]

END_LINE = re.compile(r"^== (\S+) (\S+) done in (\d+) s$", re.MULTILINE)


def end_stage(text):
    """Return the stage named by the log's end line, or None."""
    matches = END_LINE.findall(text)
    if not matches:
        return None
    return matches[-1][1]


def find_stages(logs):
    """Return the folder's stage logs in flow order, and its other logs."""
    stages = {}
    others = []
    for log in sorted(logs.glob("*.log")):
        name = log.stem
        if name in FLOW_ORDER:
            stages[name] = log
            continue
        # Take an unknown log as a stage only when make closed it as one
        text = log.read_text(errors="replace")
        if end_stage(text) == name:
            stages[name] = log
        else:
            others.append(name)
    known = [name for name in FLOW_ORDER if name in stages]
    unknown = sorted(name for name in stages if name not in FLOW_ORDER)
    return [(name, stages[name]) for name in known + unknown], others


def count_repairs(text):
    """Return the count of each reason and the lines that no pattern read."""
    counts = [0] * len(PATTERNS)
    unparsed = []
    for line in text.splitlines():
        if "RSZ-00" not in line:
            continue
        for index, (_, message, pattern) in enumerate(PATTERNS):
            if not re.search(message + r"\]", line):
                continue
            match = pattern.search(line)
            if match:
                counts[index] += int(match.group(1))
            else:
                unparsed.append(line.strip())
    return counts, unparsed


def main():
    if len(sys.argv) != 2:
        print("usage: repair_reasons.py BUILD_LEVEL_DIR")
        print("REPAIR REASONS FAIL")
        return 1
    logs = Path(sys.argv[1]) / "logs"
    if not logs.is_dir():
        print(f"FAIL: no logs folder: {logs}")
        print("REPAIR REASONS FAIL")
        return 1

    # Find the stages
    stages, others = find_stages(logs)
    print(f"Reading {logs}: {len(stages)} stage logs "
          f"({', '.join(name for name, _ in stages) or 'none'})")
    if others:
        print(f"Not stage logs: {', '.join(others)}")
    if not stages:
        print(f"FAIL: no stage log in {logs}")
        print("REPAIR REASONS FAIL")
        return 1

    # Count repairs by stage
    failed = False
    faults = []
    read = 0
    print(f"{'stage':14} " + " ".join(f"{name:>12.12}" for name, _, _ in PATTERNS))
    for stage, log in stages:
        try:
            text = log.read_text(errors="replace")
        except OSError as error:
            print(f"{stage:14} log not readable: {error}")
            failed = True
            continue
        closed = end_stage(text)
        if closed != stage:
            print(f"{stage:14} log has no end line for {stage}: {log}")
            failed = True
            continue
        counts, unparsed = count_repairs(text)
        for line in unparsed:
            faults.append(f"{stage}: unparsed line: {line}")
        read += 1
        print(f"{stage:14} " + " ".join(f"{count:12d}" for count in counts))

    # Report faults
    for fault in faults:
        print(f"FAIL: {fault}")
    if read == 0:
        print(f"FAIL: no stage log in {logs} could be read")
    failed = failed or bool(faults) or read == 0
    print("REPAIR REASONS " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
