#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

# The kit's stream map names the interconnect from Metal1 up. Every other layer of its layer
# properties lies below Metal1 (wells, implants, Activ, GatPoly, Cont and the marker layers).
TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech")
MUST_HAVE = ["Activ.drawing", "GatPoly.drawing", "Cont.drawing", "pSD.drawing", "NWell.drawing"]
SITE_WIDTH_UM = 0.48


def interconnect_layers():
    numbers = set()
    with open(os.path.join(TECH, "sg13g2.map")) as stream_map:
        for line in stream_map:
            fields = line.split()
            if len(fields) == 4 and not line.startswith("#") and re.match(r"(Top)?(Metal|Via)\d$", fields[0]):
                numbers.add(int(fields[2]))
    if not numbers:
        raise ValueError("no Metal or Via layers in the kit's sg13g2.map")
    return numbers


def named_layers():
    with open(os.path.join(TECH, "sg13g2.lyp")) as properties:
        text = properties.read()
    names = {}
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)(?:@\d+)?</source>", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise ValueError("no layers in the kit's sg13g2.lyp")
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


def region(layout, key, store):
    index = layout.find_layer(db.LayerInfo(*key))
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


def compare(reference_path, candidate_path):
    interconnect = interconnect_layers()
    names = named_layers()
    reference = read(reference_path)
    candidate = read(candidate_path)
    if reference.top_cell().name != candidate.top_cell().name:
        print(f"BASE LAYERS FAIL top cells {reference.top_cell().name} and {candidate.top_cell().name}")
        return 1

    # Layers that the kit does not name are compared too, unless they are interconnect.
    keys = {key for key in names if key[0] not in interconnect}
    keys |= {key for key in layer_keys(reference) | layer_keys(candidate) if key[0] not in interconnect}
    present = layer_keys(reference) | layer_keys(candidate)

    missing = [name for name in MUST_HAVE if name not in {names.get(key) for key in layer_keys(reference)}]
    if missing:
        print(f"BASE LAYERS FAIL {reference_path} has no {', '.join(missing)}")
        return 1

    store = db.DeepShapeStore()
    store.threads = int(os.environ.get("NUM_CORES", "4"))
    failures = 0
    compared = 0
    print(f"{'layer':<22} {'gds':>7} {'xor shapes':>11} {'xor area um2':>13}")
    for key in sorted(keys & present):
        difference = region(reference, key, store) ^ region(candidate, key, store)
        shapes = difference.count()
        area = difference.area() * reference.dbu * reference.dbu
        compared += 1
        print(f"{names.get(key, '(unnamed)'):<22} {key[0]:>4}/{key[1]:<2} {shapes:>11} {area:>13.3f}")
        if shapes:
            failures += 1
            box = difference.bbox()
            print(f"FAIL {names.get(key, key)} differs, first within ({box.left * reference.dbu:.2f}, "
                  f"{box.bottom * reference.dbu:.2f}) to ({box.right * reference.dbu:.2f}, {box.top * reference.dbu:.2f}) um")
    print(f"base_layers_compared {compared}")
    print(f"base_layers_differing {failures}")
    if failures:
        print("BASE LAYERS FAIL")
        return 1
    print("BASE LAYERS PASS")
    return 0


# A copy of a layout with one standard cell moved by one site, for the check's failing case.
def move_one_cell(source_path, output_path):
    layout = read(source_path)
    top = layout.top_cell()
    chosen = next((instance for instance in top.each_inst()
                   if re.match(r"sg13g2_(nand|nor|inv|buf)", layout.cell(instance.cell_index).name)), None)
    if chosen is None:
        print(f"no logic cell found in {source_path}")
        return 1
    name = layout.cell(chosen.cell_index).name
    chosen.transform(db.Trans(db.Vector(round(SITE_WIDTH_UM / layout.dbu), 0)))
    layout.write(output_path)
    print(f"moved {name} by {SITE_WIDTH_UM} um into {output_path}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--move-one-cell", metavar="OUTPUT")
    parser.add_argument("layouts", nargs="+")
    arguments = parser.parse_args()
    try:
        if arguments.move_one_cell:
            return move_one_cell(arguments.layouts[0], arguments.move_one_cell)
        if len(arguments.layouts) != 2:
            parser.error("give revision A's GDS and the GDS to compare")
        return compare(*arguments.layouts)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"BASE LAYERS FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
