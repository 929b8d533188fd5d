#!/usr/bin/env python3
"""Compares the pins of two abstract LEF views of the block: a layout that must drop into the place of
another (the 125 MHz grade into revision A's) keeps the macro's size and origin, and every pin its name,
direction, use, layers and shapes. Any difference fails, and so does a view that can't be read.

    check_pins.py REFERENCE.lef CANDIDATE.lef

Prints one line per difference and, last, PINS PASS or PINS FAIL.
"""
import sys


class LefError(Exception):
    pass


def read_macro(path):
    """{'size': ..., 'origin': ..., 'foreign': ..., 'pins': {name: {'direction', 'use', 'shapes'}}} of the one
    macro in the file. Shapes are (layer, rect) pairs, rect in the file's own text of four numbers."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")
    macros = {}
    macro = pin = None
    layer = None
    in_port = in_obs = False
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if macro is None:
            if key == "MACRO":
                macro = {"name": words[1], "size": None, "origin": "0 0", "foreign": None, "pins": {}}
                macros[words[1]] = macro
            continue
        if pin is not None:
            if key == "END" and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            elif key == "PORT":
                in_port = True
                layer = None
            elif key == "END" and in_port:
                in_port = False
            elif in_port and key == "LAYER":
                layer = words[1]
            elif in_port and key == "RECT":
                if layer is None:
                    raise LefError(f"{path}:{number}: RECT before LAYER in pin {pin['name']}")
                coordinates = [word for word in words[1:] if word != ";"]
                if coordinates and coordinates[0] == "MASK":
                    coordinates = coordinates[2:]
                if len(coordinates) != 4:
                    raise LefError(f"{path}:{number}: RECT without four numbers: {raw.strip()}")
                pin["shapes"].append((layer, tuple(float(value) for value in coordinates)))
            elif in_port:
                raise LefError(f"{path}:{number}: unread line in pin {pin['name']}: {raw.strip()}")
            elif key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA",
                         "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXCUTCAR"):
                continue
            else:
                raise LefError(f"{path}:{number}: unread line in pin {pin['name']}: {raw.strip()}")
            continue
        if in_obs:
            if key == "END" and len(words) == 1:
                in_obs = False
            continue
        if key == "PIN":
            if words[1] in macro["pins"]:
                raise LefError(f"{path}:{number}: pin {words[1]} given twice")
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif key == "OBS":
            in_obs = True
        elif key == "SIZE":
            macro["size"] = f"{float(words[1]):.3f} x {float(words[3]):.3f}"
        elif key == "ORIGIN":
            macro["origin"] = f"{float(words[1]):g} {float(words[2]):g}"
        elif key == "FOREIGN":
            macro["foreign"] = " ".join(word for word in words[1:] if word != ";")
        elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = None
    if pin is not None or macro is not None:
        raise LefError(f"{path}: ends inside a {'pin' if pin is not None else 'macro'}")
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, one expected")
    found = next(iter(macros.values()))
    if found["size"] is None or not found["pins"]:
        raise LefError(f"{path}: macro {found['name']} without a size or without pins")
    return found


def compare(reference, candidate):
    differences = []
    for key in ("name", "size", "origin", "foreign"):
        if reference[key] != candidate[key]:
            differences.append(f"macro {key}: {reference[key]} in the reference, {candidate[key]} here")
    for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
        if name not in candidate["pins"]:
            differences.append(f"pin {name}: missing")
            continue
        if name not in reference["pins"]:
            differences.append(f"pin {name}: not in the reference")
            continue
        old, new = reference["pins"][name], candidate["pins"][name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                differences.append(f"pin {name}: {key} {old[key]} in the reference, {new[key]} here")
        old_shapes, new_shapes = sorted(old["shapes"]), sorted(new["shapes"])
        if old_shapes != new_shapes:
            lost = [shape for shape in old_shapes if shape not in new_shapes]
            added = [shape for shape in new_shapes if shape not in old_shapes]
            show = lambda shapes: "; ".join(f"{layer} {' '.join(f'{value:g}' for value in rect)}"
                                            for layer, rect in shapes[:3]) + (" ..." if len(shapes) > 3 else "")
            differences.append(f"pin {name}: shapes differ, reference only: {show(lost) or '-'}; here only: {show(added) or '-'}")
    return differences


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        print("PINS FAIL: usage")
        return 2
    try:
        reference = read_macro(sys.argv[1])
        candidate = read_macro(sys.argv[2])
    except (LefError, ValueError, IndexError) as error:
        print(f"PINS FAIL: {error}")
        return 1
    differences = compare(reference, candidate)
    for line in differences:
        print(line)
    shapes = sum(len(pin["shapes"]) for pin in candidate["pins"].values())
    if differences:
        print(f"PINS FAIL: {len(differences)} differences from {sys.argv[1]}")
        return 1
    print(f"PINS PASS: {len(candidate['pins'])} pins and {shapes} shapes equal to {sys.argv[1]}, size {candidate['size']} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
