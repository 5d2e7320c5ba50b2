#!/usr/bin/env python3
# =============================================================================
# unit_cells.py : logic cells of each unit in a synthesized netlist
# =============================================================================
"""Count the cells of each unit in a flat netlist whose cell names carry
their unit's path, buffers and ties aside, as the size figures count them.

usage: unit_cells.py NETLIST
"""

import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(")
NOT_LOGIC = re.compile(r"^sg13g2_(buf|tiehi|tielo)")


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    logic = Counter()
    registers = Counter()
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if not match or NOT_LOGIC.match(match.group(1)):
                continue
            path = match.group(2).lstrip("\\").split("/")
            unit = path[0] if len(path) > 1 and path[0].startswith("u_") else "top level"
            logic[unit] += 1
            if re.match(r"sg13g2_s?df", match.group(1)):
                registers[unit] += 1
    if not logic:
        raise SystemExit("unit_cells.py: no cells found")
    print(f"{'unit':18} {'cells':>7} {'registers':>9}")
    for unit, count in logic.most_common():
        print(f"{unit:18} {count:7d} {registers[unit]:9d}")
    print(f"{'total':18} {sum(logic.values()):7d} {sum(registers.values()):9d}")


if __name__ == "__main__":
    main()
