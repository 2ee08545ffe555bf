#!/usr/bin/env python3
"""Write the fast grade's copies of the testbench and the reference model.

The fast grade runs the locked testbench at a pixel clock of 1.150 GHz
(0.8695 ns) against a source that sends 264 Hz lines. Two files change, each
in one value, and nothing else:

  tb/lyrebird_dprx_tb.sv      PIX_PERIOD_NS       0.9567 -> 0.8695
  model/dprx_model_pkg.sv     SOURCE_LINE_CYCLES  1875   -> 1704

The 264 Hz line lasts 1 / (2,222 x 264 Hz) = 1,704.7 ns, 1,960 pixel cycles of
the panel's 1.14975 GHz. At 1,704 link cycles the source runs 129 ppm faster
than the bench's raster (1,960 x 0.8695 ns = 1,704.2 ns), so that the bench's
runs at 400 ppm either way put the source 529 ppm fast and 271 ppm slow of the
raster, inside the line buffer's 417 ppm for a slow source (the
specification's Raster and Adaptive-Sync). A line of 1,705 link cycles would
be 457 ppm slow of the raster by itself, and 857 ppm slow with the source
400 ppm slow.

Each line is found exactly once, or the script fails and writes nothing.
The copies go to OUT/tb/ and OUT/model/ (default build/fast); the other
testbench files are read from tb/ as they are.
"""

import argparse
import os
import sys

CHANGES = [
    ("tb/lyrebird_dprx_tb.sv",
     "  localparam real PIX_PERIOD_NS = 0.9567;\n",
     "  localparam real PIX_PERIOD_NS = 0.8695;\n"),
    ("model/dprx_model_pkg.sv",
     "  localparam int SOURCE_LINE_CYCLES = 1875;\n",
     "  localparam int SOURCE_LINE_CYCLES = 1704;\n"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=".", help="folder that holds tb/ and model/")
    parser.add_argument("--out", default="build/fast", help="folder for the copies")
    args = parser.parse_args()

    copies = []
    for path, old, new in CHANGES:
        source = os.path.join(args.root, path)
        try:
            with open(source, encoding="utf-8") as handle:
                text = handle.read()
        except OSError as error:
            print(f"FAIL: {source}: {error}")
            return 1
        found = text.count(old)
        if found != 1:
            print(f"FAIL: {source}: '{old.strip()}' found {found} times, expected once")
            return 1
        copies.append((os.path.join(args.out, path), text.replace(old, new)))
        print(f"{path}: '{old.strip()}' -> '{new.strip()}'")

    for target, text in copies:
        os.makedirs(os.path.dirname(target), exist_ok=True)
        # Rewrite only a changed copy, so that make sees no new content
        try:
            with open(target, encoding="utf-8") as handle:
                if handle.read() == text:
                    continue
        except OSError:
            pass
        with open(target, "w", encoding="utf-8") as handle:
            handle.write(text)
    print(f"PASS: {len(copies)} copies in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
