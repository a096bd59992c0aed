#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from flat_report import ReportError, read_report

# TARGETS (ps)
CORE_INSERTION = 600.0
CORE_SKEW = 100.0
RECEIVER_INSERTION = 350.0
RECEIVER_SKEW = 80.0
CORE_SRAMS = 17
PARTITIONS = [f"u_port{index}" for index in range(8)]
MODES = ["r1", "r2"]
CORNERS = ["SS", "FF", "TT"]


def sdc_clock_slew_limit(paths):
    """The tightest set_max_transition -clock_path value in the SDCs and the files they source."""
    limits = []
    seen = set()
    queue = list(paths)
    while queue:
        path = Path(queue.pop())
        if path in seen or not path.exists():
            continue
        seen.add(path)
        for line in path.read_text().splitlines():
            line = line.split("#", 1)[0]
            source = re.match(r"\s*source\s+(\S+)", line)
            if source and source[1].startswith("constraints/"):
                queue.append(source[1])
            if "set_max_transition" in line and "-clock_path" in line:
                value = re.search(r"set_max_transition\s+(?:-\S+\s+)*([0-9.]+)", line)
                if not value:
                    raise ReportError(f"{path}: cannot read the limit in {line.strip()!r}")
                limits.append(float(value[1]))
    return min(limits) if limits else None


def spread(values):
    return max(values) - min(values)


def check_report(report, slew_limit, misses):
    mode, corner = report["mode"], report["corner"]
    roots = report["roots"]
    sinks = report["sinks"]
    where = f"{mode} {corner}"

    # CORE CLOCK
    core = sinks.get("clk_core", [])
    if not core:
        raise ReportError(f"{where}: no clk_core sinks")
    srams = [pin for pin, _, _ in core if pin.endswith("u_mem/clk")]
    if len(srams) != CORE_SRAMS:
        raise ReportError(f"{where}: {len(srams)} SRAM clock pins on clk_core, not {CORE_SRAMS}")
    for partition in PARTITIONS:
        if not any(pin.startswith(partition + "/") for pin, _, _ in core):
            raise ReportError(f"{where}: no clk_core sink inside {partition}")
    insertion = max(core, key=lambda sink: sink[1])
    middles = [(late + early) / 2 for _, late, early in core]
    skew = spread(middles)
    print(f"{where} clk_core from {roots['clk_core']}: {len(core)} sinks, insertion {insertion[1]:.1f} ps "
          f"({insertion[0]}), skew {skew:.1f} ps")
    if insertion[1] > CORE_INSERTION:
        misses.append(f"{where} clk_core insertion {insertion[1]:.1f} ps at {insertion[0]}, over {CORE_INSERTION:.0f}")
    if skew > CORE_SKEW:
        early_pin = min(core, key=lambda sink: (sink[1] + sink[2]) / 2)[0]
        late_pin = max(core, key=lambda sink: (sink[1] + sink[2]) / 2)[0]
        misses.append(f"{where} clk_core skew {skew:.1f} ps ({early_pin} to {late_pin}), over {CORE_SKEW:.0f}")

    # RECEIVER CLOCKS
    for index, partition in enumerate(PARTITIONS):
        clock = f"rx_clk{index}"
        group = sinks.get(clock, [])
        if not group:
            raise ReportError(f"{where}: no {clock} sinks")
        outside = [pin for pin, _, _ in group if not pin.startswith(partition + "/")]
        if outside:
            raise ReportError(f"{where}: {clock} reaches {outside[0]}, outside {partition}")
        insertion = max(group, key=lambda sink: sink[1])
        skew = spread([(late + early) / 2 for _, late, early in group])
        print(f"{where} {clock} from {roots[clock]}: {len(group)} sinks, insertion {insertion[1]:.1f} ps, skew {skew:.1f} ps")
        if insertion[1] > RECEIVER_INSERTION:
            misses.append(f"{where} {clock} insertion {insertion[1]:.1f} ps at {insertion[0]}, over {RECEIVER_INSERTION:.0f}")
        if skew > RECEIVER_SKEW:
            misses.append(f"{where} {clock} skew {skew:.1f} ps, over {RECEIVER_SKEW:.0f}")

    # TREE SLEW
    slew, pin, pins = report["tree_slew"]
    if slew_limit is None:
        print(f"{where} clock network: {pins} pins, worst slew {slew:.1f} ps at {pin} (the SDC sets no clock-path limit)")
    elif slew > slew_limit:
        misses.append(f"{where} clock slew {slew:.1f} ps at {pin}, over the SDC's {slew_limit:.1f}")
    else:
        print(f"{where} clock network: {pins} pins, worst slew {slew:.1f} ps, within {slew_limit:.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    misses = []
    checked = set()
    try:
        slew_limit = sdc_clock_slew_limit(arguments.sdc)
        for path in arguments.reports:
            report = read_report(path)
            if report["mode"] not in MODES:
                raise ReportError(f"{path}: the clock targets are for r1 and r2, not {report['mode']}")
            check_report(report, slew_limit, misses)
            checked.add((report["mode"], report["corner"]))
    except (ReportError, OSError) as error:
        print(f"check_clocks: cannot check: {error}")
        return 1
    for miss in misses:
        print(f"MISS {miss}")

    # Either source at every corner, or the check cannot pass.
    missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in checked]
    if missing:
        print(f"check_clocks: cannot check: no report for {', '.join(missing)}")
        return 1
    if misses:
        print(f"check_clocks: {len(misses)} misses")
        return 1
    print(f"check_clocks: clock targets met in {len(arguments.reports)} reports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
