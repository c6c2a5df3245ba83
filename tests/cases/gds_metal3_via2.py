#!/usr/bin/env python3
"""Release GDS with one Metal3 shape added and one Via2 cut removed."""

import argparse
import sys

import klayout.db as db

# The added Metal3 square lies where the top cell has no Metal3 within 1 um,
# and the removed cut is a lone Via2 of a via cell placed in the top cell.
# The via's Metal2 and Metal3 shapes are put back into the top cell, so
# only Metal3 and Via2 may differ in the comparison.
TOP = "lagcorr"
METAL2 = (10, 0)
METAL3 = (30, 0)
VIA2 = (29, 0)
SQUARE_UM = 0.5
CLEARANCE_UM = 1.0
SEARCH_STEP_UM = 5.0


def fail(message):
    sys.exit(f"gds_metal3_via2: {message}")


def touching(top, layer, box):
    return not db.Region(top.begin_shapes_rec_touching(layer, box)).is_empty()


def add_metal3(layout, top):
    layer = layout.find_layer(*METAL3)
    die = top.dbbox()
    square = db.DBox(0, 0, SQUARE_UM, SQUARE_UM)
    center = die.center()

    # Search outwards from the middle of the die
    for ring in range(1, int(min(die.width(), die.height()) / 2 / SEARCH_STEP_UM)):
        for step in range(-ring, ring + 1):
            for dx, dy in ((step, -ring), (step, ring), (-ring, step), (ring, step)):
                origin = db.DPoint(center.x + dx * SEARCH_STEP_UM, center.y + dy * SEARCH_STEP_UM)
                box = square.moved(origin.x, origin.y)
                if touching(top, layer, box.enlarged(CLEARANCE_UM, CLEARANCE_UM).to_itype(layout.dbu)):
                    continue
                top.shapes(layer).insert(box)
                return box
    fail("found no place free of Metal3")


def remove_via2(layout, top):
    layer = layout.find_layer(*VIA2)
    for instance in top.each_inst():
        via = instance.cell
        used = {(layout.get_info(index).layer, layout.get_info(index).datatype)
                for index in layout.layer_indexes() if not via.shapes(index).is_empty()}
        if instance.is_regular_array() or via.child_cells() > 0 or used != {METAL2, VIA2, METAL3}:
            continue
        if via.shapes(layer).size() != 1:
            continue
        transformation = instance.cplx_trans
        cut = next(via.shapes(layer).each()).bbox().transformed(transformation)
        if db.Region(top.begin_shapes_rec_overlapping(layer, cut)).count() != 1:
            continue

        # Put the via's metal into the top cell, then drop the via
        for index in layout.layer_indexes():
            if index == layer:
                continue
            for shape in via.shapes(index).each():
                top.shapes(index).insert(shape, transformation)
        name = via.name
        instance.delete()
        return name, cut.to_dtype(layout.dbu)
    fail("found no lone Via2 cut")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--rename-top", help="only rename the top cell")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.cell(TOP)
    if top is None:
        fail(f"{arguments.source} has no cell {TOP}")

    # Rename the top cell for the failing case
    if arguments.rename_top:
        top.name = arguments.rename_top
        layout.write(arguments.output)
        print(f"gds_metal3_via2: top cell renamed to {arguments.rename_top} in {arguments.output}")
        return

    # Add the square and remove the cut
    square = add_metal3(layout, top)
    print(f"gds_metal3_via2: Metal3 square added at {square}")
    via, cut = remove_via2(layout, top)
    print(f"gds_metal3_via2: Via2 cut of {via} removed at {cut}")
    layout.write(arguments.output)
    print(f"gds_metal3_via2: written to {arguments.output}")


if __name__ == "__main__":
    main()
