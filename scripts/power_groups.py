#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict

GROUPS = ["clock", "register", "logic", "hold", "macro"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_CELL = re.compile(r"^ICG")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload)")
HOLD_NAME = re.compile(r"^hold[0-9]+$")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SETUP_BINS = [50, 100, 200, 300]


class Unreadable(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"area": None, "outputs": set(), "block": False})
            elif master is None:
                continue
            elif words[0] == "CLASS" and len(words) > 1 and words[1] == "BLOCK":
                master["block"] = True
            elif words[0] == "SIZE" and pin is None:
                master["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                master["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        raise Unreadable("no cells in the LEF files")
    return masters


def read_def(path, masters):
    components, drivers, loads, clock_nets = {}, {}, defaultdict(set), set()
    section = None
    net = None
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    with source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = {"name": words[1], "pins": [], "routed": False}
                if net is None:
                    continue
                if not net["routed"]:
                    net["pins"] += CONNECTION.findall(line.split("+", 1)[0])
                    net["routed"] = "+" in line
                if re.search(r"\+\s*USE\s+CLOCK\b", line):
                    clock_nets.add(net["name"])
                if line.rstrip().endswith(";"):
                    for instance, pin in net["pins"]:
                        if instance == "PIN":
                            continue
                        instance = instance.replace("\\", "")
                        master = masters.get(components.get(instance))
                        if master is None:
                            raise Unreadable(f"{path}: {instance} has no LEF cell")
                        if pin in master["outputs"]:
                            drivers[net["name"]] = instance
                        else:
                            loads[net["name"]].add(instance)
                    net = None
    if not components or not drivers:
        raise Unreadable(f"{path} has no COMPONENTS or NETS")
    return components, drivers, loads, clock_nets


def clock_cells(components, drivers, loads, clock_nets):
    # The drivers of nets that the DEF marks USE CLOCK, and gates between two such cells, such as
    # the OR of a clock mux, whose own output net the router did not mark.
    found = {drivers[net] for net in clock_nets if net in drivers}
    found |= {instance for instance, master in components.items() if CLOCK_CELL.match(master) or CLOCK_NAME.match(instance)}
    inputs, outputs = defaultdict(set), defaultdict(set)
    for net, instance in drivers.items():
        outputs[instance].add(net)
    for net, instances in loads.items():
        for instance in instances:
            inputs[instance].add(net)
    while True:
        added = set()
        for instance in set(components) - found:
            if REGISTER.match(components[instance]) or HOLD_NAME.match(instance):
                continue
            fed = any(drivers.get(net) in found or net in clock_nets for net in inputs[instance])
            feeds = any(loads[net] & found for net in outputs[instance])
            if fed and feeds:
                added.add(instance)
        if not added:
            return found
        found |= added


def read_instances(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Unreadable(f"{path} does not start with sign-off's header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Unreadable(f"{path}:{number}: cannot parse {line[:80]!r}")
        try:
            values = [float(value) * 1000 for value in fields[2:]]
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot parse {line[:80]!r}")
        if not all(math.isfinite(value) for value in values):
            raise Unreadable(f"{path}:{number}: a power that is not a number")
        rows.append((fields[0], fields[1], *values))
    if not rows:
        raise Unreadable(f"{path} lists no instances")
    return rows


def read_setup(paths):
    slacks = defaultdict(lambda: math.inf)
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        if not lines or lines[-1] != "finished" or not lines[0].startswith("session\t") or not lines[0].endswith("\tSS"):
            raise Unreadable(f"{path} is no finished SS session")
        found = 0
        for line in lines:
            fields = line.split("\t")
            if fields[0] != "setup":
                continue
            if len(fields) != 4:
                raise Unreadable(f"{path}: cannot parse {line[:80]!r}")
            slack = math.inf if fields[3].lower() == "inf" else float(fields[3])
            slacks[fields[1]] = min(slacks[fields[1]], slack)
            found += 1
        if not found:
            raise Unreadable(f"{path} holds no setup slack of cells")
    return slacks


def table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    text += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(text + [rule, ""])


def title(text, mark="-"):
    return f"{text}\n{mark * len(text)}\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--partition-report")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--setup", action="append", default=[])
    arguments = parser.parse_args()

    try:
        figures = json.load(open(arguments.report))["figures"]
        with open(arguments.limits, "rb") as limits:
            macro_mw = tomllib.load(limits)["power"].get("macro_mw", {})
        masters = read_lefs(arguments.lef)
        components, drivers, loads, clock_nets = read_def(arguments.def_file, masters)
        clock_drivers = clock_cells(components, drivers, loads, clock_nets)
        rows = read_instances(arguments.instances)
        slacks = read_setup(arguments.setup) if arguments.setup else None
        partition_mw = None
        if arguments.partition_report:
            partition_mw = json.load(open(arguments.partition_report))["figures"]["power_mw"]
    except (Unreadable, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    # GROUPS
    # A clock cell drives a net that the DEF marks USE CLOCK, or is a clock gate or tree cell by name.
    power = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    vt_count, vt_area, vt_leakage = Counter(), Counter(), Counter()
    group_of, unplaced = {}, []
    for instance, master, internal, switching, leakage, total in rows:
        if components.get(instance) != master:
            unplaced.append(instance)
            continue
        cell = masters.get(master)
        if cell is None or cell["area"] is None:
            print(f"power_groups: no LEF size for {master}", file=sys.stderr)
            return 1
        if PHYSICAL.match(master):
            group = "physical"
        elif cell["block"]:
            group = "macro"
        elif HOLD_NAME.match(instance):
            group = "hold"
        elif instance in clock_drivers:
            group = "clock"
        elif REGISTER.match(master):
            group = "register"
        else:
            group = "logic"
        group_of[instance] = group
        entry = power[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        flavour = KIT_CELL.search(master)
        if flavour and group != "physical":
            key = (group, FLAVOURS[flavour[1]])
            vt_count[key] += 1
            vt_area[key] += cell["area"]
            vt_leakage[key] += leakage
    if unplaced:
        print(f"power_groups: {len(unplaced)} instances of {arguments.instances} differ from the DEF, "
              f"such as {unplaced[0]}", file=sys.stderr)
        return 1
    if len(rows) != len(components):
        print(f"power_groups: {len(rows)} instances in the power table, {len(components)} in the DEF", file=sys.stderr)
        return 1

    # TOTALS
    # Sign-off adds each SRAM's power from the limits, and at the top each partition's own total.
    macros = Counter(master for instance, master, *_ in rows if group_of[instance] == "macro")
    added = []
    for master, count in sorted(macros.items()):
        if master in macro_mw:
            added.append([f"{master} from the limits, {count} x {macro_mw[master]:.3f}", count * macro_mw[master]])
        elif master == "lsched_port":
            if partition_mw is None:
                print("power_groups: the top holds partitions, but no --partition-report was given", file=sys.stderr)
                return 1
            added.append([f"{master} from its sign-off, {count} x {partition_mw:.4f}", count * partition_mw])
    sums = [sum(power[group][index] for group in power) for index in (1, 2, 3)]
    total = sum(sums) + sum(value for _, value in added)
    checks = [("internal_power_mw", sums[0]), ("switching_power_mw", sums[1]), ("leakage_power_mw", sums[2]),
              ("power_mw", total)]
    for key, value in checks:
        if abs(value - figures[key]) > 1e-6 * max(1.0, figures[key]):
            print(f"power_groups: {key} adds up to {value:.6f} mW, sign-off gives {figures[key]:.6f} mW", file=sys.stderr)
            return 1

    out = [title(f"Power and threshold flavours of {arguments.level}", "=")]
    table_rows = []
    for group in GROUPS + ["physical"]:
        count, internal, switching, leakage = power[group]
        table_rows.append([group, count, f"{internal + switching:.4f}", f"{internal:.4f}", f"{switching:.4f}",
                           f"{leakage:.4f}", f"{internal + switching + leakage:.4f}"])
    for label, value in added:
        table_rows.append([label, "", f"{value:.4f}", "", "", "", f"{value:.4f}"])
    table_rows.append(["total", len(rows), "", f"{sums[0]:.4f}", f"{sums[1]:.4f}", f"{sums[2]:.4f}", f"{total:.4f}"])
    out.append(title("Power at r1, TT, workload activity (mW)"))
    out.append(table(["group", "cells", "dynamic", "internal", "switching", "leakage", "total"], table_rows))
    out.append(f"The total matches sign-off's power_mw of {figures['power_mw']:.4f} mW. Sign-off's own groups: "
               + ", ".join(f"{key} {figures[key]:.4f}" for key in ["clock_power_mw", "sequential_power_mw",
                                                                   "combinational_power_mw", "macro_power_mw"]) + " mW.\n")

    # THRESHOLD FLAVOURS
    table_rows = []
    for group in ["register", "clock", "hold", "logic"]:
        row = [group]
        for flavour in FLAVOURS.values():
            row += [vt_count[group, flavour], f"{vt_area[group, flavour]:.2f}"]
        table_rows.append(row)
    row = ["all"]
    for flavour in FLAVOURS.values():
        row += [sum(vt_count[group, flavour] for group in GROUPS), f"{sum(vt_area[group, flavour] for group in GROUPS):.2f}"]
    table_rows.append(row)
    headers = ["group"] + [f"{flavour} {kind}" for flavour in FLAVOURS.values() for kind in ("cells", "area um2")]
    out.append(title("Cells and area by threshold flavour"))
    out.append(table(headers, table_rows))
    table_rows = [[group] + [f"{vt_leakage[group, flavour]:.4f}" for flavour in FLAVOURS.values()]
                  for group in ["register", "clock", "hold", "logic"]]
    table_rows.append(["all"] + [f"{sum(vt_leakage[group, flavour] for group in GROUPS):.4f}" for flavour in FLAVOURS.values()])
    out.append(title("Leakage by threshold flavour at TT (mW)"))
    out.append(table(["group"] + list(FLAVOURS.values()), table_rows))

    # SETUP ROOM FOR A FLAVOUR SWAP
    # A cell's slack is the worst setup slack through its outputs at SS over r1 and r2.
    if slacks is None:
        out.append("No SS sessions were given, so the cells' setup slack was not read.\n")
        print("\n".join(out))
        return 0
    leakage_of = {instance: leakage for instance, _, _, _, leakage, _ in rows}
    master_of = {instance: master for instance, master, *_ in rows}
    table_rows = []
    for group in ["logic", "hold", "register"]:
        members = [instance for instance, found in group_of.items() if found == group]
        missing = [instance for instance in members if instance not in slacks]
        if missing:
            print(f"power_groups: no setup slack for {len(missing)} {group} cells, such as {missing[0]}", file=sys.stderr)
            return 1
        for flavour_key, flavour in FLAVOURS.items():
            chosen = [instance for instance in members if KIT_CELL.search(master_of[instance])[1] == flavour_key]
            row = [group, flavour, len(chosen)]
            for limit in SETUP_BINS:
                above = [instance for instance in chosen if slacks[instance] >= limit]
                row += [len(above), f"{sum(leakage_of[instance] for instance in above):.4f}"]
            row.append(sum(1 for instance in chosen if math.isinf(slacks[instance])))
            table_rows.append(row)
    headers = ["group", "flavour", "cells"]
    for limit in SETUP_BINS:
        headers += [f">= {limit} ps", "leakage mW"]
    out.append(title("Cells by setup slack at SS, worse of r1 and r2"))
    out.append(table(headers + ["no setup path"], table_rows))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
