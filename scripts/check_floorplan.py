#!/usr/bin/env python3
import argparse
import re
import sys

# TARGETS
PORT_ASPECT = 3.0
PORT_START_UTILIZATION = 0.54
START_TOLERANCE = 0.01
PORT_FINAL_UTILIZATION = 0.70
PARTITION_CHANNEL_UM = 12.0
NOTCH_TOLERANCE_UM = 0.3

PHYSICAL = re.compile(r"^(FILLER|DECAP)")


class CannotCheck(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        raise CannotCheck("no cell sizes in the LEF files")
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CannotCheck(f"{path}: no units or die area")
    scale = float(units[1])
    layout = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": []}
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        layout["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        raise CannotCheck(f"{path}: no COMPONENTS section")
    for entry in components[2].split(";"):
        words = entry.split()
        if not words:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if words[0] != "-" or not placed:
            raise CannotCheck(f"{path}: unplaced or unreadable component {' '.join(words[:3])}")
        layout["components"].append((words[1], words[2], int(placed[1]) / scale, int(placed[2]) / scale, placed[3]))
    if len(layout["components"]) != int(components[1]):
        raise CannotCheck(f"{path}: {len(layout['components'])} components of {components[1]}")
    if not layout["rows"]:
        raise CannotCheck(f"{path}: no rows")
    return layout


def synthesized_area(path, sizes):
    area = 0.0
    cells = 0
    with open(path) as netlist:
        for line in netlist:
            found = re.match(r"^\s*(\w+)\s+\S+\s*\(", line)
            if found and found[1] in sizes and "_ASAP7_75t_" in found[1]:
                width, height = sizes[found[1]]
                area += width * height
                cells += 1
    if not cells:
        raise CannotCheck(f"{path}: no cells of the LEF files")
    return area


def footprint(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["lsched_port", "lsched_top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()
    misses = []
    try:
        sizes = read_lef_sizes(arguments.lef)
        layout = read_def(arguments.def_file)
        unknown = sorted({component[1] for component in layout["components"]} - set(sizes))
        if unknown:
            raise CannotCheck(f"no LEF size for {unknown[:5]}")

        # UTILIZATION
        # Cells, taps and macros over the core, as the placement check of sign-off counts them. Rows are
        # cut around macros, so the core is the rows' outline, less the notch at the top.
        heights = sorted({row[1] for row in layout["rows"]})
        row_height = min(b - a for a, b in zip(heights, heights[1:]))
        core = (min(row[0] for row in layout["rows"]), heights[0], max(row[2] for row in layout["rows"]), heights[-1] + row_height)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        x0, y0, x1, y1 = layout["die"]
        width, height = x1 - x0, y1 - y0
        if arguments.level == "lsched_top":
            upper = [row for row in layout["rows"] if row[1] >= y0 + height / 2 - 1e-6]
            if not upper:
                raise CannotCheck("no rows in the upper arm")
            notch_x = max(end for _, _, end in upper)
            notch_y = y0 + height / 2
            core_area -= (core[2] - notch_x) * (core[3] - notch_y)
        used = [c for c in layout["components"] if not PHYSICAL.match(c[1])]
        placed_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in used)
        macros = [c for c in used if not c[1].endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))]
        macro_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in macros)
        final = placed_area / core_area
        print(f"{arguments.level}: die {width:.2f} x {height:.2f} um, core {core_area:.0f} um2, "
              f"{len(used)} cells and macros, utilization {100 * final:.1f}%")

        if arguments.level == "lsched_port":
            aspect = height / width
            if abs(aspect - PORT_ASPECT) > 0.01 * PORT_ASPECT:
                misses.append(f"die aspect {aspect:.3f}, not 1:3")
            if not arguments.synth:
                raise CannotCheck("the partition's starting utilization needs --synth")
            start = (synthesized_area(arguments.synth, sizes) + macro_area) / core_area
            print(f"lsched_port: starting utilization {100 * start:.1f}% (target {100 * PORT_START_UTILIZATION:.0f}%), "
                  f"final {100 * final:.1f}% (at most {100 * PORT_FINAL_UTILIZATION:.0f}%)")
            if abs(start - PORT_START_UTILIZATION) > START_TOLERANCE:
                misses.append(f"starting utilization {100 * start:.1f}%, not {100 * PORT_START_UTILIZATION:.0f}%")
            if final > PORT_FINAL_UTILIZATION:
                misses.append(f"final utilization {100 * final:.1f}%, over {100 * PORT_FINAL_UTILIZATION:.0f}%")
        else:
            # NOTCH
            # The upper right quarter holds no row and no instance.
            print(f"lsched_top: notch from ({notch_x:.2f}, {notch_y:.2f}) um, half the die at ({x0 + width / 2:.2f}, {notch_y:.2f})")
            if abs(notch_x - (x0 + width / 2)) > NOTCH_TOLERANCE_UM:
                misses.append(f"the notch starts at x {notch_x:.2f} um, not at half the width")
            inside = [c[0] for c in layout["components"] if footprint(c, sizes)[2] > notch_x + 1e-6 and footprint(c, sizes)[3] > notch_y + 1e-6]
            if inside:
                misses.append(f"{len(inside)} instances in the notch, such as {inside[0]}")

            # PARTITION ROW
            partitions = sorted((c for c in macros if c[1] == "lsched_port"), key=lambda c: c[2])
            if len(partitions) != 8:
                misses.append(f"{len(partitions)} partitions, not 8")
            elif [c[0] for c in partitions] != [f"u_port{index}" for index in range(8)]:
                misses.append("the partitions do not stand in order u_port0 to u_port7 from the left")
            if {c[4] for c in partitions} != {"N"} or len({c[3] for c in partitions}) != 1:
                misses.append("the partitions are not one row, all R0")
            channels = [footprint(b, sizes)[0] - footprint(a, sizes)[2] for a, b in zip(partitions, partitions[1:])]
            if channels:
                print(f"lsched_top: channels between partitions {min(channels):.2f} to {max(channels):.2f} um")
            if any(channel > PARTITION_CHANNEL_UM for channel in channels):
                misses.append(f"a channel between partitions is {max(channels):.2f} um, over {PARTITION_CHANNEL_UM:.0f}")

            # SRAMS
            srams = [c for c in macros if c[1].startswith("fakeram7_")]
            if len(srams) != 9:
                misses.append(f"{len(srams)} SRAMs at the top, not 9")
            for sram in srams:
                if sram[4] not in ("N", "FN"):
                    misses.append(f"{sram[0]} stands in {sram[4]}, not R0 or MY")
                if footprint(sram, sizes)[2] > notch_x + 1e-6:
                    misses.append(f"{sram[0]} leaves the left arm")
    except (CannotCheck, OSError, ValueError, KeyError) as error:
        print(f"check_floorplan: cannot check: {error}")
        return 1
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"check_floorplan: {len(misses)} misses")
        return 1
    print(f"check_floorplan: {arguments.level} holds its floorplan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
