#!/usr/bin/env python3
# =============================================================================
# worst_paths.py : worst setup and hold path of each timing report
# =============================================================================
"""Print the worst path of each setup or hold report under a timing folder
(MODE/CORNER/setup.rpt and hold.rpt), with its start and end points, the
units that it crosses, and its cell and wire delay. Wire delay shows only
where the report lists input pins.

usage: worst_paths.py TIMING_DIR
"""

import re
import sys
from pathlib import Path

ROW = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)")


def parse_paths(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end_match = re.search(r"Endpoint: (\S+)", block)
        slack_match = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not end_match or not slack_match:
            raise SystemExit("worst_paths.py: unparsed path from " + start)
        arrival = block.split("data arrival time")[0]
        rows = [ROW.match(line) for line in arrival.splitlines()]
        rows = [row for row in rows if row]
        # The data path begins after the start point's clock pin.
        first = 0
        for index, row in enumerate(rows):
            if row.group(7).startswith(start + "/"):
                first = index + 1
                break
        cell = wire = 0.0
        units = []
        for row in rows[first:]:
            delay = float(row.group(4))
            if row.group(1):
                cell += delay
            else:
                wire += delay
            unit = row.group(7).split("/")[0]
            if unit.startswith("u_") and (not units or units[-1] != unit):
                units.append(unit)
        paths.append({
            "start": start, "end": end_match.group(1), "slack": float(slack_match.group(1)),
            "cell": cell, "wire": wire, "units": units,
            "stages": sum(1 for row in rows[first:] if row.group(1)),
        })
    return paths


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    root = Path(sys.argv[1])
    found = 0
    for report in sorted(root.glob("*/*/setup.rpt")) + sorted(root.glob("*/*/hold.rpt")):
        paths = parse_paths(report.read_text())
        if not paths:
            raise SystemExit(f"worst_paths.py: no path in {report}")
        worst = min(paths, key=lambda path: path["slack"])
        mode, corner = report.parts[-3], report.parts[-2]
        print(f"{mode:7} {corner:16} {report.stem:5} slack {worst['slack']:+.3f} ns  "
              f"cells {worst['cell']:.3f} ns ({worst['stages']} stages)  wire {worst['wire']:.3f} ns")
        print(f"        from {worst['start']}")
        print(f"        to   {worst['end']}")
        print(f"        units {' > '.join(worst['units']) or '(top level only)'}")
        found += 1
    if found == 0:
        raise SystemExit(f"worst_paths.py: no report under {root}")


if __name__ == "__main__":
    main()
