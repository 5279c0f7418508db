#!/usr/bin/env python3
"""Port groups of each level through its hand-off views against flat timing.

A group fails when its worst slack through the views reads more than 5 ps
above flat timing or more than 25 ps below it (setup at SS, hold at FF), or
when a port has a flat path and none through the views.
"""

import argparse
import filecmp
import os
import sys

ABOVE = 5.0
BELOW = 25.0
CHECKS = (("setup", "SS", 0), ("hold", "FF", 1))


def read_slacks(path):
    """{group: {port: (setup, hold)}} in file order, None where a port has no path."""
    groups = {}
    with open(path) as file:
        for line in file:
            group, port, setup, hold = line.split()
            groups.setdefault(group, {})[port] = tuple(None if value == "-" else float(value)
                                                       for value in (setup, hold))
    return groups


def worst(ports, column):
    found = [(slacks[column], port) for port, slacks in ports.items() if slacks[column] is not None]
    return min(found) if found else (None, "")


def figure(value, sign=""):
    return "-" if value is None else f"{value:{sign}.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", default="build/handoff/model_ports")
    parser.add_argument("--levels", nargs="+", default=["walnut_slice", "walnut_rx"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    rows = []
    failures = []
    for level in args.levels:
        for mode in args.modes:
            sdcs = [os.path.join(args.dir, f"{level}_{mode}_{view}.sdc") for view in ("model", "flat")]
            files = {(view, corner): os.path.join(args.dir, f"{level}_{mode}_{view}_{corner}.txt")
                     for view in ("model", "flat") for corner in ("SS", "FF")}
            missing = [path for path in sdcs + list(files.values()) if not os.path.exists(path)]
            if missing:
                print("FAIL model_ports: missing " + " ".join(missing))
                return 2
            if not filecmp.cmp(*sdcs, shallow=False):
                failures.append(f"{level} {mode}: the views and flat timing read different constraints")
            slacks = {key: read_slacks(path) for key, path in files.items()}

            for group in slacks["flat", "SS"]:
                row = [level, mode, group]
                passed = True
                for check, corner, column in CHECKS:
                    views = slacks["model", corner].get(group, {})
                    flat = slacks["flat", corner].get(group, {})
                    if set(views) != set(flat):
                        failures.append(f"{level} {mode} {group}: different ports at {corner}")
                        passed = False
                    untimed = [port for port in flat if flat[port][column] is not None
                               and views.get(port, (None, None))[column] is None]
                    if untimed:
                        failures.append(f"{level} {mode} {group}: {check} at {corner} has flat paths and none "
                                        f"through the views at {len(untimed)} ports ({', '.join(untimed[:4])})")
                        passed = False
                    view_slack, view_port = worst(views, column)
                    flat_slack, flat_port = worst(flat, column)
                    difference = None
                    if view_slack is not None and flat_slack is not None:
                        difference = view_slack - flat_slack
                        if not -BELOW <= difference <= ABOVE:
                            failures.append(f"{level} {mode} {group}: {check} at {corner} {difference:+.1f} ps "
                                            f"(views {view_slack:.1f} at {view_port}, "
                                            f"flat {flat_slack:.1f} at {flat_port})")
                            passed = False
                    row += [figure(view_slack), figure(flat_slack), figure(difference, "+")]
                row.append("PASS" if passed else "FAIL")
                rows.append(row)

    header = ["level", "mode", "group", "setup SS views", "flat", "diff", "hold FF views", "flat", "diff", ""]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) if column > 2 else cell.ljust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    print()
    for failure in failures:
        print("FAIL " + failure)
    print(f"{'FAIL' if failures else 'PASS'} model_ports: {len(rows)} groups, band +{ABOVE:g}/-{BELOW:g} ps, "
          f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
