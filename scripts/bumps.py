#!/usr/bin/env python3
# ==========================================================================
# bumps.py: power feed points at the package bumps
# ==========================================================================

# Writes the [power] sources of signoff/efpga_top.toml from the die in the
# top's floorplan DEF. Bumps lie 50 um apart from 25 um off the south-west
# corner, alternating VDD (first) and VSS. Each bump column has a VDD strap
# 4 um west and a VSS strap 4 um east of the bump centres on M9.

import re
import sys

PITCH = 50.0
OFFSET = 25.0
STRAP_SPLIT = 4.0
BEGIN = "# Feed points, written by scripts/bumps.py"
END = "# End of feed points"


def die_size(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not corners:
        sys.exit("bumps.py: no DIEAREA in %s" % def_path)
    x0, y0, x1, y1 = (float(value) / units for value in corners.groups())
    return x1 - x0, y1 - y0


def feed_points(width, height):
    points = {"VDD": [], "VSS": []}
    row = 0
    y = OFFSET
    while y < height:
        column = 0
        x = OFFSET
        while x < width:
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            strap = x - STRAP_SPLIT if net == "VDD" else x + STRAP_SPLIT
            if 0.0 < strap < width:
                points[net].append((strap, y))
            column += 1
            x += PITCH
        row += 1
        y += PITCH
    return points


def block(width, height, points):
    lines = [BEGIN, "# from a die of %.3f x %.3f um" % (width, height)]
    for net in ("VDD", "VSS"):
        lines.append("sources.%s = [" % net)
        for x, y in points[net]:
            lines.append('  ["M9", %.1f, %.1f],' % (x, y))
        lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    def_path, toml_path = sys.argv[1:3]
    width, height = die_size(def_path)
    text = open(toml_path).read()
    start = text.index(BEGIN)
    stop = text.index(END) + len(END)
    new = text[:start] + block(width, height, feed_points(width, height)) + text[stop:]
    open(toml_path, "w").write(new)
    print("bumps.py: %d VDD and %d VSS points for %.3f x %.3f um" % (
        len(feed_points(width, height)["VDD"]), len(feed_points(width, height)["VSS"]), width, height))


if __name__ == "__main__":
    main()
