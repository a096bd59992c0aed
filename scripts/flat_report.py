import re

NUMBER = r"(-?[0-9.]+(?:e[-+]?[0-9]+)?)"
LINES = {
    "design": re.compile(r"design (\S+) mode (\S+) corner (\S+)$"),
    "netlist": re.compile(r"netlist top (\S+) port (\S+)$"),
    "parasitics": re.compile(r"parasitics top (\S+) port (\S+)$"),
    "setup": re.compile(rf"setup wns {NUMBER} tns {NUMBER}$"),
    "hold": re.compile(rf"hold wns {NUMBER} tns {NUMBER}$"),
    "scan_hold": re.compile(rf"scan_hold wns {NUMBER}$"),
    "root": re.compile(rf"root (\S+) (\S+) late {NUMBER} early {NUMBER} sinks (\d+)$"),
    "sink": re.compile(rf"sink (\S+) (\S+) late {NUMBER} early {NUMBER}$"),
    "tree_slew": re.compile(rf"tree_slew worst {NUMBER} pin (\S*) pins (\d+)$"),
    "end": re.compile(r"end$"),
}


class ReportError(Exception):
    pass


def read_report(path):
    """A report of scripts/flat_timing.tcl. Every line must parse and the report must be whole."""
    report = {"roots": {}, "sinks": {}, "counts": {}}
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            for kind, pattern in LINES.items():
                found = pattern.match(line)
                if found:
                    break
            else:
                raise ReportError(f"{path}:{number}: unreadable line {line[:80]!r}")
            if ended:
                raise ReportError(f"{path}:{number}: text after the end")
            if kind == "design":
                report["design"], report["mode"], report["corner"] = found.groups()
            elif kind in ("netlist", "parasitics"):
                report[kind] = found.groups()
            elif kind in ("setup", "hold"):
                report[kind] = (float(found[1]), float(found[2]))
            elif kind == "scan_hold":
                report[kind] = float(found[1])
            elif kind == "root":
                report["roots"][found[1]] = found[2]
                report["counts"][found[1]] = int(found[5])
                report["sinks"].setdefault(found[1], [])
            elif kind == "sink":
                if found[1] not in report["roots"]:
                    raise ReportError(f"{path}:{number}: a sink of {found[1]} before its root")
                report["sinks"][found[1]].append((found[2], float(found[3]), float(found[4])))
            elif kind == "tree_slew":
                report["tree_slew"] = (float(found[1]), found[2], int(found[3]))
            else:
                ended = True
    if not ended:
        raise ReportError(f"{path}: the report stops before its end")
    for key in ("design", "parasitics", "setup", "hold", "tree_slew"):
        if key not in report:
            raise ReportError(f"{path}: no {key} line")
    if report["mode"] == "shift" and "scan_hold" not in report:
        raise ReportError(f"{path}: no scan_hold line in shift")
    for clock, count in report["counts"].items():
        if len(report["sinks"][clock]) != count:
            raise ReportError(f"{path}: {clock} lists {len(report['sinks'][clock])} sinks of {count}")
    return report
