#!/usr/bin/env python3
"""GDS with one cell moved"""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

# Cells that carry no logic and may sit in any free row
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAP")


def site_width(kit):
    lef = kit / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"
    match = re.search(r"SITE\s+asap7sc7p5t\b.*?SIZE\s+([\d.]+)\s+BY", lef.read_text(), flags=re.S)
    if not match:
        raise SystemExit(f"FAIL: no site size in {lef}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sites", type=int, default=4)
    parser.add_argument("--add-shape", metavar="LAYER/DATATYPE",
                        help="add one rectangle on this layer instead of moving a cell")
    arguments = parser.parse_args()

    print(f"reading {arguments.input}", flush=True)
    layout = db.Layout()
    layout.read(arguments.input)
    if not layout.has_cell(arguments.top):
        raise SystemExit(f"FAIL: {arguments.input} has no cell {arguments.top}")
    top = layout.cell(arguments.top)

    # Add one rectangle in the southwest corner. The top keeps that corner
    # free of routing, so the rectangle cannot hide under an existing shape.
    if arguments.add_shape:
        layer, datatype = (int(field) for field in arguments.add_shape.split("/"))
        corner = top.bbox().p1 + db.Vector(int(1.0 / layout.dbu), int(1.0 / layout.dbu))
        box = db.Box(corner.x, corner.y, corner.x + int(2.0 / layout.dbu), corner.y + int(0.2 / layout.dbu))
        top.shapes(layout.layer(layer, datatype)).insert(box)
        print(f"added {box.to_dtype(layout.dbu)} um on {layer}/{datatype}", flush=True)

    # Move the first logic cell by a few sites
    else:
        kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
        step = round(arguments.sites * site_width(kit) / layout.dbu)
        candidates = []
        for instance in top.each_inst():
            name = instance.cell.name
            if "_ASAP7_75t_" in name and not name.startswith(PHYSICAL_ONLY):
                candidates.append((name, instance.trans.disp.x, instance.trans.disp.y, instance))
        if not candidates:
            raise SystemExit(f"FAIL: {arguments.top} places no standard cell")
        name, x, y, instance = min(candidates, key=lambda entry: entry[:3])
        instance.transform(db.Trans(db.Vector(step, 0)))
        print(f"moved {name} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um by {arguments.sites} sites "
              f"({step * layout.dbu:.3f} um)", flush=True)

    print(f"writing {arguments.output}", flush=True)
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    layout.write(arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
