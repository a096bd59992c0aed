#!/usr/bin/env python3
import argparse
import sys

from flat_report import ReportError, read_report

MODES = ["r1", "r2", "shift"]
CORNERS = ["SS", "FF"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    found = {}
    try:
        for path in arguments.reports:
            report = read_report(path)
            found[(report["mode"], report["corner"])] = report
    except (ReportError, OSError) as error:
        print(f"check_flat_timing: cannot check: {error}")
        return 1

    misses = []
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}  (ps)")
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in found:
                continue
            report = found[(mode, corner)]
            setup, hold = report["setup"], report["hold"]
            print(f"{mode:6} {corner:6} {setup[0]:10.1f} {setup[1]:12.1f} {hold[0]:10.1f} {hold[1]:12.1f}")
            if setup[0] < 0:
                misses.append(f"{mode} {corner} setup WNS {setup[0]:.1f} ps, TNS {setup[1]:.1f} ps")
            if hold[0] < 0:
                misses.append(f"{mode} {corner} hold WNS {hold[0]:.1f} ps, TNS {hold[1]:.1f} ps")
            if "scan_hold" in report:
                print(f"{'':13} hold of the scan path alone (SI pins): WNS {report['scan_hold']:.1f}")
    for miss in misses:
        print(f"MISS {miss}")

    # Every mode at every corner, or the check cannot pass.
    missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in found]
    if missing:
        print(f"check_flat_timing: cannot check: no report for {', '.join(missing)}")
        return 1
    if misses:
        print(f"check_flat_timing: {len(misses)} misses")
        return 1
    print("check_flat_timing: no negative slack, flat, in every mode at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
