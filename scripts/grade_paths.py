#!/usr/bin/env python3
"""Sort the endpoints that scripts/grade_paths.tcl lists into the pixel
domain's classes and print each class's count below zero and worst slack.

Usage: grade_paths.py FILE [FILE ...]

A class is decided by the worst path's startpoint first, where the cause
lies there (the pixel reset synchronizer, a macro's read), and by the
endpoint otherwise. An endpoint that fits no class is counted as "other" and
printed, and a line that cannot be read fails the script.
"""

import re
import sys

# (class, test on startpoint and endpoint), first match wins
CLASSES = [
    ("pixel port", lambda s, e: re.match(r"pix_(data|de|hsync|vsync|replay)", e) is not None),
    ("crossings", lambda s, e: "u_cdc_" in e or "u_cdc_" in s or e.startswith("u_pixel_fifo.")),
    ("BIST", lambda s, e: "mbist" in s or "mbist" in e or ".bist_" in e),
    ("line-buffer read", lambda s, e: re.search(r"u_line_buffer\.gen_bank\[\d+\]\.u_sram\.u_macro/(clk|rd_out)", s) is not None),
    ("line-buffer write and address", lambda s, e: e.startswith("u_line_buffer.")),
    ("replay tracker", lambda s, e: e.startswith("u_tracker.") or e.startswith("tracker_")),
    ("raster and blanking decision", lambda s, e: e.startswith("u_raster.") or e.startswith("u_pix_ctrl.")),
]
PIXEL_RESET = "u_pix_rst_sync.q"


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    return "other"


def main(paths):
    if not paths:
        print("usage: grade_paths.py FILE [FILE ...]")
        return 1
    status = 0
    for path in paths:
        try:
            lines = open(path, encoding="utf-8").read().splitlines()
        except OSError as error:
            print(f"FAIL: {path}: {error}")
            return 1
        header = [line for line in lines if line.startswith("# ")]
        endpoints = [line for line in lines if line.startswith("endpoint ")]
        if not any(line.startswith("# endpoints below") for line in header):
            print(f"FAIL: {path}: no endpoint count")
            return 1
        stated = int(next(line for line in header if line.startswith("# endpoints below")).split(":")[1])
        if stated != len(endpoints):
            print(f"FAIL: {path}: {len(endpoints)} endpoint lines, {stated} stated")
            return 1
        classes = {}
        for line in endpoints:
            fields = line.split()
            if len(fields) != 6:
                print(f"FAIL: {path}: cannot read '{line}'")
                return 1
            slack = float(fields[1])
            end, start, start_clock, end_clock = fields[2:6]
            if end_clock != "pix_clk" and start_clock != "pix_clk" and not end.startswith("pix_"):
                continue
            name = classify(start, end)
            cause = "pixel reset" if start.startswith(PIXEL_RESET) else "logic"
            entry = classes.setdefault(name, {"worst": slack, "failing": 0, "reset": 0, "count": 0,
                                              "example": (slack, end, start)})
            entry["count"] += 1
            if slack < entry["worst"]:
                entry["worst"] = slack
                entry["example"] = (slack, end, start)
            if slack < 0:
                entry["failing"] += 1
                if cause == "pixel reset":
                    entry["reset"] += 1
            if name == "other" and slack < 0:
                print(f"  other: {line}")
        print(f"== {path}")
        for line in header:
            print(line)
        print(f"{'class':32} {'listed':>7} {'failing':>8} {'of them from the pixel reset':>29} {'worst':>8}")
        for name, _ in CLASSES + [("other", None)]:
            if name not in classes:
                print(f"{name:32} {0:7d} {0:8d} {0:29d} {'none':>8}")
                continue
            entry = classes[name]
            print(f"{name:32} {entry['count']:7d} {entry['failing']:8d} {entry['reset']:29d} {entry['worst']:8.1f}"
                  f"   {entry['example'][1]} from {entry['example'][2]}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
