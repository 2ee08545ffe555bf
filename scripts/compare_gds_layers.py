#!/usr/bin/env python3
"""GDS layer comparison"""

# Known limits
# Pin and label datatypes are counted with the mask of their layer's
# drawing, so a changed pin shape reports that mask as changed. Labels are
# matched by string and position alone, so a label that only changes its
# orientation is not seen. The XOR merges each layer's shapes, so a
# duplicated shape is not seen either.

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

# Purposes that the layer properties name after a layer
PURPOSES = ("pin", "label", "net", "blockage")


class CheckError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise CheckError(f"arguments: {message}")


class Output:
    def __init__(self):
        self.lines = []

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)


def read_layer_names(kit):
    """Name every layer that the kit's layer properties or layer map know."""
    properties = kit / "KLayout" / "asap7.lyp"
    technology = kit / "KLayout" / "asap7.lyt"
    for path in (properties, technology):
        if not path.is_file():
            raise CheckError(f"layer map {path} is missing")

    names = {}

    # Name the layer properties by layer and purpose
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if not source:
            raise CheckError(f"layer properties entry '{name}' in {properties} is not parsed")
        if not name:
            continue
        words = re.sub(r"^\d+\s*/\s*\d+\s+", "", name).split()
        if len(words) == 2 and words[1].lower() == "drawing":
            name = words[0]
        elif len(words) == 2 and words[1].lower() in PURPOSES:
            name = f"{words[0]}.{words[1].upper()}"
        else:
            name = "_".join(words)
        names[(int(source.group(1)), int(source.group(2)))] = name

    # Let the LEF/DEF layer map name the layers it has, as the flow streams them
    mapped = 0
    for layer_map in re.findall(r"layer_map\(([^)]*)\)", technology.read_text()):
        for entry in re.findall(r"'([^']*)'", layer_map):
            match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
            if not match:
                raise CheckError(f"layer map entry '{entry}' in {technology} is not parsed")
            names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
            mapped += 1
    if mapped == 0:
        raise CheckError(f"{technology} has no layer map")
    return names


def layer_name(names, layer, datatype):
    return names.get((layer, datatype), f"{layer}/{datatype}")


def mask_name(names, layer, datatype):
    """Pins, labels and blockages of a layer belong to its drawing's mask."""
    return names.get((layer, 0), layer_name(names, layer, datatype))


def read_layout(db, path, top_name, output, label):
    if not Path(path).is_file():
        raise CheckError(f"{label} layout {path} is missing")
    output.say(f"reading {label} {path}")
    start = time.time()
    layout = db.Layout()
    layout.read(str(path))
    if not layout.has_cell(top_name):
        raise CheckError(f"{label} layout {path} has no cell {top_name}")
    top = layout.cell(top_name)
    output.say(f"  {layout.cells()} cells, dbu {layout.dbu} um, {time.time() - start:.1f} s")
    return layout, top


def placements(layout, top):
    """Count how often every cell below the top is placed, arrays included."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.cell_inst.size()
    return counts


def flat_texts(db, top, index):
    texts = Counter()
    if index is None:
        return texts

    # Match by string and position alone, because reading each text's
    # orientation triples the time on a top with a million labels
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        texts[(text.string, text.x, text.y)] += 1
    return texts


def flat_shape_count(layout, counts, index, text_count):
    if index is None:
        return 0
    total = sum(count * layout.cell(cell).shapes(index).size() for cell, count in counts.items())
    return total - text_count


def compare(arguments, output):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CheckError(f"klayout.db cannot be imported ({error})")

    # Name layers and masks
    if arguments.kit:
        kit = Path(arguments.kit)
    elif os.environ.get("FLOW_HOME"):
        kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    else:
        raise CheckError("FLOW_HOME is not set, so the kit's layer map cannot be found")
    names = read_layer_names(kit)
    allowed = [name.strip() for name in arguments.may_change.split(",") if name.strip()]
    known = {mask_name(names, layer, datatype) for layer, datatype in names}
    unknown = [name for name in allowed if name not in known]
    if not allowed or unknown:
        raise CheckError(f"--may-change names {unknown or 'nothing'} that are not masks of the kit's layer map")

    # Read both layouts
    before, before_top = read_layout(db, arguments.before, arguments.top, output, "before")
    after, after_top = read_layout(db, arguments.after, arguments.top, output, "after")
    if abs(before.dbu - after.dbu) > 1e-12:
        raise CheckError(f"database units differ ({before.dbu} and {after.dbu} um)")
    area_scale = before.dbu * before.dbu

    output.say("counting placements")
    before_counts = placements(before, before_top)
    after_counts = placements(after, after_top)
    output.say(f"  {len(before_counts)} and {len(after_counts)} cells below {arguments.top}")

    # Collect layers of either file
    layers = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    layers = sorted(layers)

    # Compare every layer's shapes and texts
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    output.say(f"comparing {len(layers)} layers with {arguments.threads} threads")
    header = f"{'kind':<7} {'layer':<12} {'L/D':<8} {'before':>10} {'after':>10} {'xor':>18} {'status':<8} {'s':>6}"
    output.say(header)
    output.say("-" * len(header))

    rows = []
    for layer, datatype in layers:
        start = time.time()
        name = layer_name(names, layer, datatype)
        before_index = before.find_layer(layer, datatype)
        after_index = after.find_layer(layer, datatype)

        before_texts = flat_texts(db, before_top, before_index)
        after_texts = flat_texts(db, after_top, after_index)
        before_shapes = flat_shape_count(before, before_counts, before_index, sum(before_texts.values()))
        after_shapes = flat_shape_count(after, after_counts, after_index, sum(after_texts.values()))

        # XOR the shapes hierarchically
        before_region = db.Region()
        after_region = db.Region()
        if before_shapes:
            before_region = db.Region(before_top.begin_shapes_rec(before_index), store)
        if after_shapes:
            after_region = db.Region(after_top.begin_shapes_rec(after_index), store)
        difference = before_region ^ after_region
        changed = not difference.is_empty()
        area = difference.area() * area_scale if changed else 0.0
        del before_region, after_region, difference

        rows.append(("shapes", name, layer, datatype, changed))
        status = "changed" if changed else "same"
        output.say(f"{'shapes':<7} {name:<12} {f'{layer}/{datatype}':<8} {before_shapes:>10} {after_shapes:>10} "
                   f"{f'{area:.6f} um2':>18} {status:<8} {time.time() - start:>6.1f}")

        # Match texts by string and position
        if before_texts or after_texts:
            moved = sum(((before_texts - after_texts) + (after_texts - before_texts)).values())
            rows.append(("texts", name, layer, datatype, moved > 0))
            status = "changed" if moved else "same"
            output.say(f"{'texts':<7} {name:<12} {f'{layer}/{datatype}':<8} {sum(before_texts.values()):>10} "
                       f"{sum(after_texts.values()):>10} {f'{moved} texts':>18} {status:<8}")

    # Sort masks into changed and held
    masks = []
    changed_masks = []
    changed_labels = []
    for kind, name, layer, datatype, changed in rows:
        mask = mask_name(names, layer, datatype)
        if mask not in masks:
            masks.append(mask)
        if changed and kind == "shapes" and mask not in changed_masks:
            changed_masks.append(mask)
        if changed and kind == "texts":
            changed_labels.append((name, mask))
    held_masks = [mask for mask in masks if mask not in changed_masks]
    output.say("")
    output.say(f"masks changed: {', '.join(changed_masks) or 'none'}")
    output.say(f"masks held: {', '.join(held_masks) or 'none'}")
    output.say(f"labels changed: {', '.join(name for name, _ in changed_labels) or 'none'}")
    output.say(f"may change: {', '.join(allowed)}")

    # Judge the differences
    failures = []
    for mask in changed_masks:
        if mask not in allowed:
            failures.append(f"mask {mask} differs but is not allowed to change")
    for name, mask in changed_labels:
        if mask not in allowed:
            failures.append(f"labels on {name} differ but mask {mask} is not allowed to change")
    if not changed_masks and not changed_labels:
        failures.append("no shape or label differs, so the ECO changed nothing")
    return failures


def main():
    parser = Parser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--may-change", required=True)
    parser.add_argument("--report")
    parser.add_argument("--kit")
    parser.add_argument("--threads", type=int, default=2)

    output = Output()
    arguments = None
    try:
        arguments = parser.parse_args()
        failures = compare(arguments, output)
    except CheckError as error:
        failures = [str(error)]
    except BaseException as error:
        failures = [f"the comparison stopped on {type(error).__name__}: {error}"]

    # Write the report before the verdict is printed, so that a run cut
    # short never ends on PASS
    verdict = [f"FAIL: {failure}" for failure in failures] + ["FAIL" if failures else "PASS"]
    if arguments is not None and arguments.report:
        try:
            Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
            Path(arguments.report).write_text("\n".join(output.lines + verdict) + "\n")
        except OSError as error:
            verdict = [f"FAIL: report {arguments.report} cannot be written ({error})", "FAIL"]
    for line in verdict:
        print(line, flush=True)
    return 1 if verdict[-1] == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
