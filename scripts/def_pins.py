#!/usr/bin/env python3

import argparse
import collections
import re
import sys

PIN_HEAD = re.compile(r"^- (\S+) \+ NET (\S+)(?: \+ SPECIAL)? \+ DIRECTION (\S+) \+ USE (\S+)$")
PIN_LAYER = re.compile(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
PIN_PLACE = re.compile(r"^\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$")
BUS = re.compile(r"^(.*)\[(\d+)\]$")


class DefError(Exception):
    pass


def read_def(path):
    units = None
    die = None
    pins = []
    in_pins = False
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(values) != 4:
                        raise DefError(f"{path}:{number}: the die is not a rectangle")
                    die = values
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line == "END PINS":
                break
            if line in ("", "+ PORT"):
                continue
            head = PIN_HEAD.match(line)
            layer = PIN_LAYER.match(line)
            place = PIN_PLACE.match(line)
            if head:
                current = {"name": head.group(1), "direction": head.group(3), "use": head.group(4), "shapes": []}
                pins.append(current)
            elif layer and current is not None:
                current["shapes"].append((layer.group(1), *map(int, layer.groups()[1:])))
            elif place and current is not None:
                current["origin"] = (int(place.group(2)), int(place.group(3)))
            else:
                raise DefError(f"{path}:{number}: unparsed line in PINS: {line}")
    if units is None or die is None or not in_pins:
        raise DefError(f"{path}: no UNITS, DIEAREA or PINS section")
    for pin in pins:
        if "origin" not in pin or not pin["shapes"]:
            raise DefError(f"{path}: pin {pin['name']} has no placement or no shape")
    return units, die, pins


def absolute_shapes(pin):
    x, y = pin["origin"]
    return [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in pin["shapes"]]


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    if x0 <= die[0]:
        return "left", (y0 + y1) / 2
    if x1 >= die[2]:
        return "right", (y0 + y1) / 2
    if y0 <= die[1]:
        return "bottom", (x0 + x1) / 2
    if y1 >= die[3]:
        return "top", (x0 + x1) / 2
    return None, None


def compress(names):
    buses = collections.defaultdict(list)
    singles = []
    for name in names:
        match = BUS.match(name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            singles.append(name)
    parts = [f"{base}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{base}[{bits[0]}]"
             for base, bits in buses.items()]
    return sorted(parts + singles)


def microns(value, units):
    return f"{value / units:.3f}"


def table(headers, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def summarize(path):
    units, die, pins = read_def(path)
    groups = collections.defaultdict(list)
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        shapes = absolute_shapes(pin)
        if len(shapes) != 1:
            raise DefError(f"{path}: signal pin {pin['name']} has {len(shapes)} shapes")
        edge, position = edge_of(shapes[0], die)
        if edge is None:
            raise DefError(f"{path}: signal pin {pin['name']} is not on the die's edge")
        layer, x0, y0, x1, y1 = shapes[0]
        groups[(edge, layer)].append((position, pin["name"], x1 - x0, y1 - y0))

    rows = []
    for (edge, layer), members in sorted(groups.items()):
        members.sort()
        positions = [member[0] for member in members]
        steps = [b - a for a, b in zip(positions, positions[1:])]
        common = collections.Counter(steps).most_common(1)[0][0] if steps else 0
        sizes = sorted({(member[2], member[3]) for member in members})
        rows.append([
            edge, layer, str(len(members)),
            f"{microns(positions[0], units)} to {microns(positions[-1], units)}",
            f"{microns(min(steps), units)} / {microns(common, units)}" if steps else "",
            ", ".join(f"{microns(w, units)} x {microns(h, units)}" for w, h in sizes),
            ", ".join(f"``{name}``" for name in compress([member[1] for member in members])),
        ])
    signal = table(["edge", "layer", "pins", "span (um)", "pitch min / usual (um)", "shape (um)", "ports"], rows,
                   [6, 5, 5, 12, 10, 10, 40])

    rows = []
    for pin in supplies:
        by_layer = collections.defaultdict(list)
        for shape in absolute_shapes(pin):
            by_layer[shape[0]].append(shape)
        for layer, shapes in sorted(by_layer.items()):
            upright = all(y1 - y0 > x1 - x0 for _, x0, y0, x1, y1 in shapes)
            across = sorted((x0 + x1) / 2 if upright else (y0 + y1) / 2 for _, x0, y0, x1, y1 in shapes)
            widths = sorted({(x1 - x0) if upright else (y1 - y0) for _, x0, y0, x1, y1 in shapes})
            lengths = sorted({(y1 - y0) if upright else (x1 - x0) for _, x0, y0, x1, y1 in shapes})
            steps = [b - a for a, b in zip(across, across[1:])]
            common = collections.Counter(steps).most_common(1)[0][0] if steps else 0
            rows.append([
                pin["name"], layer, "vertical" if upright else "horizontal", str(len(shapes)),
                ", ".join(microns(width, units) for width in widths),
                microns(common, units) if steps else "",
                f"{microns(across[0], units)} to {microns(across[-1], units)}",
                ", ".join(microns(length, units) for length in lengths),
            ])
    supply = table(["pin", "layer", "straps", "count", "width (um)", "pitch (um)", "centres (um)", "lengths (um)"],
                   rows, [5, 5, 8, 5, 8, 8, 14, 14])

    size = f"die {microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um"
    return f"{size}, {len(pins) - len(supplies)} signal pins\n\n{signal}\n\n{supply}\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = summarize(args.def_file)
    except (DefError, OSError, ValueError) as error:
        print(f"def_pins: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(f"Pins of {args.def_file}, written by scripts/def_pins.py.\n\n{text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
