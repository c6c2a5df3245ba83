#!/usr/bin/env python3
# GDS layer comparison

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING_LAYER = re.compile(r"^(Metal\d|Via\d|TopMetal\d|TopVia\d)\.")
EXAMPLES = 20


class Failure(Exception):
    pass


def progress(message):
    print(f"gds_layers: {message}", flush=True)


def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer properties {path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)", (properties.findtext("source") or "").strip())
        name = (properties.findtext("name") or "").strip()
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise Failure(f"the layer properties {path} name no layer")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise Failure(f"{path} is missing or unreadable")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{path} has no cell {top_name} (top cells: "
                      f"{', '.join(cell.name for cell in layout.top_cells()) or 'none'})")
    if top.parent_cells() > 0:
        raise Failure(f"{path}: {top_name} is not a top cell")
    if top.bbox().empty():
        raise Failure(f"{path}: {top_name} holds no shapes")
    return layout, top


# Flattened count of every cell under the top, parents before children
def occurrences(layout, top):
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def flat_shape_counts(layout, cell_counts, layer_index):
    shapes = 0
    texts = 0
    for index, count in cell_counts.items():
        cell_shapes = layout.cell(index).shapes(layer_index)
        if cell_shapes.is_empty():
            continue
        shapes += count * cell_shapes.size()
        texts += count * sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
    return shapes, texts


def flat_texts(top, layer_index):
    iterator = top.begin_shapes_rec(layer_index)
    iterator.shape_flags = db.Shapes.STexts
    return collections.Counter((text.string, text.x, text.y) for text in db.Texts(iterator).each())


# Key each placement by cell name and transformation in um
def instance_key(names, instance):
    key = (names[instance.cell_index], str(instance.dcplx_trans))
    if instance.is_regular_array():
        key += (str(instance.da), str(instance.db), instance.na, instance.nb)
    return key


def instance_set(layout, cell):
    names = {index: layout.cell(index).name for index in range(layout.cells())}
    return collections.Counter(instance_key(names, instance) for instance in cell.each_inst())


# A cell is a routing cell when every shape under it is on a metal or via layer
def routing_cells(layout, names):
    routing_indexes = [index for index in layout.layer_indexes()
                       if ROUTING_LAYER.match(names.get(layer_pair(layout, index), ""))]
    other_indexes = [index for index in layout.layer_indexes() if index not in routing_indexes]
    result = set()
    for index in range(layout.cells()):
        cell = layout.cell(index)
        if all(cell.bbox(layer).empty() for layer in other_indexes):
            result.add(cell.name)
    return result


def layer_pair(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def compare_hierarchy(before, before_top, after, after_top, names):
    lines = []
    before_cells = {before.cell(index).name for index in before_top.called_cells()} | {before_top.name}
    after_cells = {after.cell(index).name for index in after_top.called_cells()} | {after_top.name}
    routing = routing_cells(before, names) | routing_cells(after, names)
    added = sorted(after_cells - before_cells)
    removed = sorted(before_cells - after_cells)
    device_changes = 0
    routing_changes = 0
    for label, cells in (("added", added), ("removed", removed)):
        devices = [name for name in cells if name not in routing]
        device_changes += len(devices)
        routing_changes += len(cells) - len(devices)
        lines.append(f"cells {label}: {len(cells)} ({len(devices)} device, {len(cells) - len(devices)} routing)"
                     + (": " + " ".join(cells[:EXAMPLES]) if cells else ""))

    # Compare the placements in every cell that both files hold
    changed_cells = 0
    for name in sorted(before_cells & after_cells):
        before_instances = instance_set(before, before.cell(name))
        after_instances = instance_set(after, after.cell(name))
        if before_instances == after_instances:
            continue
        changed_cells += 1
        new = after_instances - before_instances
        gone = before_instances - after_instances
        count = collections.Counter()
        for label, keys in (("added", new), ("removed", gone)):
            for key, number in keys.items():
                count[(label, "routing" if key[0] in routing else "device")] += number
        device_changes += count[("added", "device")] + count[("removed", "device")]
        routing_changes += count[("added", "routing")] + count[("removed", "routing")]
        lines.append(f"placements in {name}: device instances added {count[('added', 'device')]} "
                     f"removed {count[('removed', 'device')]}, routing instances added "
                     f"{count[('added', 'routing')]} removed {count[('removed', 'routing')]}")
        examples = [("added", key) for key in sorted(new)] + [("removed", key) for key in sorted(gone)]
        examples.sort(key=lambda item: item[1][0] in routing)
        for label, key in examples[:EXAMPLES]:
            lines.append(f"  {label} {key[0]} {' '.join(str(part) for part in key[1:])}")
        if len(examples) > EXAMPLES:
            lines.append(f"  and {len(examples) - EXAMPLES} more placements")
    if changed_cells == 0:
        lines.append("placements: same in every cell")
    for label, layout, top in (("before", before, before_top), ("after", after, after_top)):
        others = sorted(cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index())
        lines.append(f"other top cells {label}: {' '.join(others[:EXAMPLES]) or 'none'}")
    lines.append(f"hierarchy: device cells and placements {'differ' if device_changes else 'same'}, "
                 f"routing cells and placements {'differ' if routing_changes else 'same'}")
    return lines


def xor_layers(before, before_top, after, after_top, layers, threads, tile):
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    frame = before_top.dbbox() + after_top.dbbox()
    processor.frame = frame
    results = []

    # Hold the empty inputs of a layer missing on one side until the run ends,
    # because the processor keeps no reference to them.
    empty_inputs = []
    for number, pair in enumerate(layers):
        for name, layout, top in (("before", before, before_top), ("after", after, after_top)):
            index = layout.find_layer(*pair)
            if index is None:
                empty_inputs.append(db.Region())
                processor.input(f"{name}{number}", empty_inputs[-1])
            else:
                processor.input(f"{name}{number}", top.begin_shapes_rec(index))
        result = db.Region()
        results.append(result)
        processor.output(f"xor{number}", result)
        processor.queue(f"_output(xor{number}, before{number} ^ after{number}, true)")
    progress(f"XOR of {len(layers)} layers over {frame.width():.0f} x {frame.height():.0f} um "
             f"in {tile:.0f} um tiles on {threads} threads")
    processor.execute("gds_layers")
    return results


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers that differ between two layouts.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", default="lagcorr")
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    arguments = parser.parse_args()

    # Remove an earlier report so that a failed run leaves none
    if os.path.exists(arguments.report):
        os.remove(arguments.report)
    start = time.monotonic()
    names = read_layer_names(arguments.layer_properties)
    progress(f"{len(names)} layer names from {arguments.layer_properties}")

    # Read both layouts
    layouts = []
    for path in (arguments.before, arguments.after):
        progress(f"reading {path}")
        layouts.append(read_layout(path, arguments.top))
    (before, before_top), (after, after_top) = layouts
    if abs(before.dbu - after.dbu) > 1e-12:
        raise Failure(f"database units differ: {before.dbu} um before, {after.dbu} um after")
    read_time = time.monotonic() - start

    # Collect every layer of either file. A layer that the kit does not name is
    # listed by its number and still compared, since a marker or logo layer
    # belongs in the comparison as much as a mask layer.
    layers = sorted({layer_pair(before, index) for index in before.layer_indexes()}
                    | {layer_pair(after, index) for index in after.layer_indexes()})
    unnamed = [pair for pair in layers if pair not in names]

    # Count flattened shapes and labels
    counts = {}
    sides = (("before", before, occurrences(before, before_top)), ("after", after, occurrences(after, after_top)))
    for pair in layers:
        for side, layout, cell_counts in sides:
            index = layout.find_layer(*pair)
            counts[(side, pair)] = (0, 0) if index is None else flat_shape_counts(layout, cell_counts, index)
    progress(f"{len(layers)} layers counted")

    # Take the XOR of every layer
    xor_start = time.monotonic()
    results = xor_layers(before, before_top, after, after_top, layers, arguments.threads, arguments.tile)
    xor_time = time.monotonic() - xor_start
    progress(f"XOR done in {xor_time:.1f} s")

    # Compare labels where either side has any
    label_start = time.monotonic()
    label_differences = {}
    for pair in layers:
        if counts[("before", pair)][1] == 0 and counts[("after", pair)][1] == 0:
            label_differences[pair] = 0
            continue
        texts = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(*pair)
            texts.append(collections.Counter() if index is None else flat_texts(top, index))
        label_differences[pair] = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    label_time = time.monotonic() - label_start
    progress(f"labels compared in {label_time:.1f} s")

    # Compare cells and placements
    hierarchy_start = time.monotonic()
    hierarchy = compare_hierarchy(before, before_top, after, after_top, names)
    hierarchy_time = time.monotonic() - hierarchy_start
    progress(f"hierarchy compared in {hierarchy_time:.1f} s")

    # Write the table
    rows = []
    differing = []
    area_unit = before.dbu * before.dbu
    for pair, result in zip(layers, results):
        merged = result.merged()
        polygons = merged.count()
        area = merged.area() * area_unit
        labels = label_differences[pair]
        verdict = "differs" if polygons or labels else "same"
        name = names.get(pair, "unnamed")
        if verdict == "differs":
            differing.append(f"{name} {pair[0]}/{pair[1]}")
        rows.append(f"{pair[0]:>3}/{pair[1]:<3} {name:<22} {counts[('before', pair)][0]:>12} "
                    f"{counts[('after', pair)][0]:>12} {area:>14.4f} {polygons:>10} {labels:>8}  {verdict}")
    total_time = time.monotonic() - start

    summary = [
        f"layers compared: {len(layers)}, same {len(layers) - len(differing)}, differing {len(differing)}",
        f"layers not named by the kit: {', '.join(f'{a}/{b}' for a, b in unnamed) or 'none'}",
        f"differing layers: {', '.join(differing) or 'none'}",
    ]
    timing = (f"run time: {total_time:.1f} s (reading {read_time:.1f} s, XOR {xor_time:.1f} s on "
              f"{arguments.threads} threads, labels {label_time:.1f} s, hierarchy {hierarchy_time:.1f} s)")
    report = [
        "GDS layer comparison, generated by scripts/gds_layers.py",
        f"before: {os.path.realpath(arguments.before)}",
        f"after: {os.path.realpath(arguments.after)}",
        f"top cell: {arguments.top}, database unit {before.dbu} um",
        f"layer names: {os.path.realpath(arguments.layer_properties)}",
        "",
        "Shapes are counted flat under the top cell, labels included. The XOR area and polygons are those",
        "of the merged XOR of the two layers. Labels count the texts found in only one file.",
        "",
        f"{'layer':<7} {'name':<22} {'before':>12} {'after':>12} {'xor_um2':>14} {'polygons':>10} "
        f"{'labels':>8}  verdict",
        *rows,
        "",
        *summary,
        "",
        *hierarchy,
        "",
        timing,
    ]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    for line in summary + hierarchy + [timing]:
        progress(line)
    progress(f"report written to {arguments.report}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"gds_layers: FAIL, {failure}", file=sys.stderr)
        sys.exit(1)
    except Exception as error:
        print(f"gds_layers: FAIL, {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
