#!/usr/bin/env python3
# =============================================================================
# same_timing.py : two timing runs of the routed block agree
# =============================================================================
"""Compares two timing folders (MODE/CORNER/summary.txt, setup.rpt and
hold.rpt): the worst and total slack of setup and hold, and the worst path
of each path group, must agree within 2 ps. Prints one line for each
difference and exits 1 if there is any.

The hand-off SDC names one register for each port budget, the one nearest
the mean clock arrival at all corners at once, while a session of the
project's constraints takes the one nearest at its own corner. Their
arrivals differ by a picosecond or so, hence the tolerance.

usage: same_timing.py REFERENCE_DIR OTHER_DIR MODE... -- CORNER...
"""

import sys
from pathlib import Path

from timing_summary import FIGURES, read_figures
from worst_paths import parse_paths

TOLERANCE = 0.002


def group_paths(folder, check):
    report = folder / f"{check}.rpt"
    if not report.exists():
        raise SystemExit(f"same_timing.py: no {report}")
    paths = parse_paths(report.read_text())
    if not paths:
        raise SystemExit(f"same_timing.py: no path in {report}")
    return {path["end"]: path for path in paths}


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 5 or "--" not in arguments:
        raise SystemExit(__doc__)
    reference, other = Path(arguments[0]), Path(arguments[1])
    split = arguments.index("--")
    modes, corners = arguments[2:split], arguments[split + 1:]
    if not modes or not corners:
        raise SystemExit(__doc__)

    differences = []
    for mode in modes:
        for corner in corners:
            place = f"{mode} {corner}"
            first, second = read_figures(reference / mode / corner), read_figures(other / mode / corner)
            for name in FIGURES:
                if abs(first[name] - second[name]) > TOLERANCE:
                    differences.append(f"{place}: {name} {first[name]:+.4f} against {second[name]:+.4f}")
            for check in ("setup", "hold"):
                paths = group_paths(reference / mode / corner, check)
                others = group_paths(other / mode / corner, check)
                for end in sorted(set(paths) ^ set(others)):
                    differences.append(f"{place}: {check} worst path to {end} in one run only")
                for end in sorted(set(paths) & set(others)):
                    if abs(paths[end]["slack"] - others[end]["slack"]) > TOLERANCE:
                        differences.append(f"{place}: {check} slack to {end} {paths[end]['slack']:+.4f}"
                                           f" against {others[end]['slack']:+.4f}")
    for line in differences:
        print(line)
    compared = len(modes) * len(corners)
    print(f"timing compared in {compared} mode and corner pairs: {len(differences)} differences")
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
