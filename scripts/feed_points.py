#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# feed_points.py : supply feed points under the chip's TopMetal2
# ---------------------------------------------------------------------------
import argparse
import sys

STRAP_LAYER = "TopMetal1"
WIRE_KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "SHIELD"}


def statements(lines):
    text = []
    for line in lines:
        if not text and line.split()[:1] == ["END"]:
            yield line
            continue
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def wire_segments(statement):
    """Yield (layer, width, points) for each wire of a special net."""
    tokens = statement.replace(";", " ").split()
    index = 0
    while index < len(tokens):
        if tokens[index] not in WIRE_KEYWORDS or index + 2 >= len(tokens):
            index += 1
            continue
        keyword = tokens[index]
        index += 1
        if keyword == "SHIELD":
            index += 1
        layer = tokens[index]
        width = tokens[index + 1]
        index += 2
        if not width.lstrip("-").isdigit():
            continue
        points = []
        previous = (None, None)
        while index < len(tokens) and tokens[index] not in WIRE_KEYWORDS:
            if tokens[index] == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                points.append((x, y))
                previous = (x, y)
                index = tokens.index(")", index) + 1
            else:
                index += 1
        yield layer, int(width), points


def read_def(path):
    with open(path) as handle:
        lines = handle.read().splitlines()

    units = None
    die = None
    straps = {}
    net = None
    inside = False
    for statement in statements(lines):
        words = statement.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "SPECIALNETS":
            inside = True
            continue
        elif words[:2] == ["END", "SPECIALNETS"]:
            break
        if not inside:
            continue
        if words[0] == "-":
            net = words[1]
        for layer, width, points in wire_segments(statement):
            if layer != STRAP_LAYER or width == 0 or len(points) < 2:
                continue
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if x1 == x2 and y1 != y2:
                    straps.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2), width))

    if units is None or die is None:
        sys.exit(f"feed_points.py: {path} has no UNITS or DIEAREA")
    return units, die, straps


def main():
    parser = argparse.ArgumentParser(
        description="Feed points where the block's TopMetal1 straps meet the chip's "
                    "TopMetal2 straps of the same net, as [power] sources lines.")
    parser.add_argument("def_file", help="placed or routed DEF of the block")
    parser.add_argument("--width", type=float, default=15.0, help="TopMetal2 strap width, um")
    parser.add_argument("--pitch", type=float, default=100.0, help="TopMetal2 pitch of one net, um")
    parser.add_argument("--offset", type=float, default=50.0,
                        help="centre of the first net's lowest strap above the die's bottom edge, um")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"],
                        help="nets in strap order; each next net is a share of the pitch higher")
    arguments = parser.parse_args()

    units, die, straps = read_def(arguments.def_file)
    bottom = die[1] / units
    top = die[3] / units
    half_width = arguments.width / 2

    # TopMetal2 straps inside the die
    rows = {}
    for order, net in enumerate(arguments.nets):
        y = bottom + arguments.offset + order * arguments.pitch / len(arguments.nets)
        while y + half_width <= top:
            if y - half_width >= bottom:
                rows.setdefault(net, []).append(round(y, 3))
            y += arguments.pitch

    # A feed point needs the whole TopMetal2 strap width on the TopMetal1 strap.
    failed = False
    print("# Feed points: the block's TopMetal1 straps under the chip's TopMetal2 straps of")
    print(f"# {arguments.width:g} um at {arguments.pitch:g} um for each net, written by "
          f"scripts/feed_points.py from {arguments.def_file.split('/')[-1]}")
    for net in arguments.nets:
        columns = sorted(straps.get(net, []))
        if not columns or not rows.get(net):
            print(f"feed_points.py: {net} has no {STRAP_LAYER} strap or no TopMetal2 strap",
                  file=sys.stderr)
            failed = True
            continue
        lines = []
        count = 0
        for y in rows[net]:
            points = [f'["{STRAP_LAYER}", {x / units:g}, {y:g}]'
                      for x, low, high, _ in columns
                      if low / units <= y - half_width and y + half_width <= high / units]
            count += len(points)
            if points:
                lines.append("    " + ", ".join(points))
        if not count:
            print(f"feed_points.py: no {STRAP_LAYER} strap of {net} reaches a TopMetal2 strap",
                  file=sys.stderr)
            failed = True
            continue
        print(f"sources.{net} = [")
        print(",\n".join(lines))
        print("]")
        print(f"{net}: {len(columns)} {STRAP_LAYER} straps, {len(rows[net])} TopMetal2 straps "
              f"at y = {', '.join(f'{y:g}' for y in rows[net])} um, {count} feed points",
              file=sys.stderr)

    density = 100 * arguments.width * len(arguments.nets) / arguments.pitch
    print(f"TopMetal2 strap density {density:.0f}%", file=sys.stderr)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
