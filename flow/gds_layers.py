#!/usr/bin/env python3
"""Layer by layer comparison of two GDS files of one block."""
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db


def fail(message):
    sys.exit(f"gds compare: FAIL {message}")


def layer_names(platform):
    """Names by (layer, datatype) from the platform's technology and layer properties files.

    The technology file's map names the routing layers as the LEF does (M3, V2,
    M3.PIN) but leaves out the cells' own layers, which only the layer
    properties name, so its names come first and the properties fill in the rest.
    """
    folder = Path(platform) / "KLayout"
    technology = sorted(folder.glob("*.lyt"))
    properties = sorted(folder.glob("*.lyp"))
    if len(technology) != 1 or len(properties) != 1:
        fail(f"{folder} must hold one .lyt and one .lyp file")

    names = {}
    for element in ElementTree.parse(technology[0]).getroot().iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    mapped = len(names)

    for element in ElementTree.parse(properties[0]).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", element.findtext("source") or "")
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", element.findtext("name") or "").strip()
        label = re.sub(r"\s+drawing$", "", label)
        if source and label:
            names.setdefault((int(source.group(1)), int(source.group(2))), label)
    if mapped == 0:
        fail(f"no layer map in {technology[0]}")
    return names


def read(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"cannot read {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout


def layers(layout):
    return {(info.layer, info.datatype): index
            for index in layout.layer_indexes()
            for info in [layout.get_info(index)]}


def texts(layout, index):
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    found = Counter()
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def compare(arguments):
    started = time.time()
    names = layer_names(arguments.platform)
    base = read(arguments.base)
    new = read(arguments.new)
    if base.top_cell().name != new.top_cell().name:
        fail(f"top cells {base.top_cell().name} and {new.top_cell().name} differ")
    if abs(base.dbu - new.dbu) > 1e-12:
        fail(f"database units {base.dbu} and {new.dbu} differ")
    base_layers = layers(base)
    new_layers = layers(new)
    numbers = sorted(set(base_layers) | set(new_layers))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in numbers if (layer, datatype) not in names]
    if unnamed:
        fail(f"the platform's layer map names no layer {', '.join(unnamed)}")

    print(f"gds compare: {arguments.base} against {arguments.new}, top cell {base.top_cell().name}")
    print(f"{'layer':<12} {'number':<8} {'result':<8} {'shapes base':>12} {'shapes new':>12} "
          f"{'xor shapes':>10} {'xor um2':>12} {'text diffs':>10}")

    # Deep mode keeps the cells' hierarchy, so the XOR works on the wiring and
    # once on each cell rather than on 58,000 placed copies.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    area_unit = base.dbu * base.dbu
    differing = []
    for number in numbers:
        name = names[number]
        regions = []
        labels = []
        for layout, indexes in ((base, base_layers), (new, new_layers)):
            if number in indexes:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(indexes[number]), store))
                labels.append(texts(layout, indexes[number]))
            else:
                regions.append(None)
                labels.append(None)
        counts = [f"{region.count():,}" if region is not None else "absent" for region in regions]
        if None in regions:
            result = "differs"
            xor_count = "-"
            xor_area = "-"
            text_count = "-"
        else:
            difference = regions[0] ^ regions[1]
            text_faults = sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values())
            result = "differs" if not difference.is_empty() or text_faults else "same"
            xor_count = f"{difference.count():,}"
            xor_area = f"{difference.area() * area_unit:.4f}"
            text_count = str(text_faults)
        number_text = f"{number[0]}/{number[1]}"
        if result == "differs":
            differing.append(f"{name} {number_text}")
        print(f"{name:<12} {number_text:<8} {result:<8} {counts[0]:>12} {counts[1]:>12} "
              f"{xor_count:>10} {xor_area:>12} {text_count:>10}")

    seconds = time.time() - started
    if differing:
        print(f"gds compare: {len(differing)} of {len(numbers)} layers differ: {', '.join(differing)} ({seconds:.0f} s)")
    else:
        print(f"gds compare: none of {len(numbers)} layers differs ({seconds:.0f} s)")


def layer_index(layout, names, wanted):
    numbers = [number for number, name in names.items() if name == wanted]
    if len(numbers) != 1:
        fail(f"the layer map names {len(numbers)} layers {wanted}")
    index = layout.find_layer(*numbers[0])
    if index is None:
        fail(f"no layer {wanted} in the layout")
    return index


def plant(arguments):
    """Copy with one free box added on ADD_LAYER and one top-level shape removed from REMOVE_LAYER."""
    names = layer_names(arguments.platform)
    layout = read(arguments.base)
    top = layout.top_cell()
    micron = round(1 / layout.dbu)

    # Added box, 0.5 um square, where it touches no shape of its layer
    added_layer = layer_index(layout, names, arguments.add_layer)
    outline = top.bbox()
    size = micron // 2
    added = None
    for y in range(outline.bottom + 10 * micron, outline.top - 10 * micron, 3 * micron):
        for x in range(outline.left + 10 * micron, outline.right - 10 * micron, 3 * micron):
            box = db.Box(x, y, x + size, y + size)
            if top.begin_shapes_rec_touching(added_layer, box).at_end():
                added = box
                break
        if added:
            break
    if not added:
        fail(f"no free place for a box on {arguments.add_layer}")
    top.shapes(added_layer).insert(added)

    # Removed shape, one that the layer's other shapes do not cover
    removed_layer = layer_index(layout, names, arguments.remove_layer)
    removed = None
    for shape in top.shapes(removed_layer).each():
        polygon = shape.polygon
        if polygon is None or polygon.area() == 0:
            continue
        others = db.Region()
        skipped = False
        touching = top.begin_shapes_rec_touching(removed_layer, shape.bbox())
        while not touching.at_end():
            other = touching.shape().polygon
            if other is not None:
                other = other.transformed(touching.trans())
                if not skipped and other == polygon and touching.cell().cell_index() == top.cell_index():
                    skipped = True
                else:
                    others.insert(other)
            touching.next()
        if skipped and not (db.Region(polygon) - others).is_empty():
            removed = polygon
            top.shapes(removed_layer).erase(shape)
            break
    if removed is None:
        fail(f"no shape of {arguments.remove_layer} in the top cell can go")

    layout.write(arguments.output)
    print(f"gds plant: box {added.to_dtype(layout.dbu)} added on {arguments.add_layer}, "
          f"shape at {removed.bbox().to_dtype(layout.dbu)} removed from {arguments.remove_layer}, "
          f"written to {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    commands = parser.add_subparsers(dest="command", required=True)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    compare_parser.add_argument("base")
    compare_parser.add_argument("new")
    plant_parser = commands.add_parser("plant")
    plant_parser.add_argument("--add-layer", default="M3")
    plant_parser.add_argument("--remove-layer", default="M5")
    plant_parser.add_argument("base")
    plant_parser.add_argument("output")
    arguments = parser.parse_args()
    if arguments.command == "compare":
        compare(arguments)
    else:
        plant(arguments)


if __name__ == "__main__":
    main()
