#!/usr/bin/env python3
# ==========================================================================
# cell_classes.py: cell counts by class for the tile, top and array
# ==========================================================================

"""Count the cells of each level by class, at synthesis and at placement.

usage: cell_classes.py --tile-netlist V --tile-def DEF --top-netlist V --top-def DEF
                       [--tile-final DEF --top-final DEF] [--label NAME]

A netlist gives the synthesised cells, a DEF the placed or the routed ones.
Taps, fill and decap cells are left out, as in the project's cell counts,
and the array is eight tiles and the top. Clock cells are clock gates, the
clock tree's buffers and the clock roots' gates.
"""

import argparse
import re
import sys

CLASSES = ("flops", "inverters", "buffers", "clock", "logic")

LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
INVERTER = re.compile(r"^INV")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_MASTER = re.compile(r"^ICG")
CLOCK_NAME = re.compile(r"(^|[./])(clkbuf|clkload|clock_trunk|trunk|strip_clock_|tile_clock_|clock_branch)|u_(cluster|memory)_gate\.u_cell|u_memory_clock_or\.u_cell|u_clk_root\.")

NETLIST_CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(", re.M)
NETLIST_SKIP = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(message):
    print(f"cell_classes: {message}", file=sys.stderr)
    sys.exit(1)


def classify(master, name):
    if LEFT_OUT.match(master):
        return None
    if FLOP.match(master):
        return "flops"
    if CLOCK_MASTER.match(master) or CLOCK_NAME.search(name):
        return "clock"
    if INVERTER.match(master):
        return "inverters"
    if BUFFER.match(master):
        return "buffers"
    return "logic"


def count(pairs, block):
    counts = dict.fromkeys(CLASSES, 0)
    blocks = 0
    for master, name in pairs:
        if master == block:
            blocks += 1
            continue
        kind = classify(master, name)
        if kind:
            counts[kind] += 1
    return counts, blocks


def netlist_cells(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    pairs = []
    for match in NETLIST_CELL.finditer(text):
        master, name = match.groups()
        if master in NETLIST_SKIP:
            continue
        pairs.append((master, name.lstrip("\\")))
    if not pairs:
        fail(f"{path}: no cells found")
    return pairs


def def_cells(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    pairs = []
    inside = False
    declared = None
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
            declared = int(line.split()[1])
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside and line.lstrip().startswith("- "):
            fields = line.split()
            pairs.append((fields[2], fields[1].replace("\\", "")))
    if declared is None or len(pairs) != declared:
        fail(f"{path}: read {len(pairs)} components against {declared} declared")
    return pairs


def strip_suffix(pairs):
    return [(re.sub(r"_ASAP7_75t_\w+$", "", master), name) for master, name in pairs]


def table(label, stage, tile, top, tiles):
    rows = []
    for kind in CLASSES + ("total",):
        if kind == "total":
            tile_count = sum(tile.values())
            top_count = sum(top.values())
        else:
            tile_count = tile[kind]
            top_count = top[kind]
        rows.append((kind, tile_count, top_count, tiles * tile_count + top_count))
    print(f"{label} {stage}")
    print(f"  {'class':<10} {'tile':>9} {'top':>8} {'array':>9}")
    for kind, tile_count, top_count, array_count in rows:
        print(f"  {kind:<10} {tile_count:>9,} {top_count:>8,} {array_count:>9,}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-final")
    parser.add_argument("--top-final")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    stages = [
        ("synthesis", netlist_cells(args.tile_netlist), netlist_cells(args.top_netlist)),
        ("placement", def_cells(args.tile_def), def_cells(args.top_def)),
    ]
    if args.tile_final or args.top_final:
        if not (args.tile_final and args.top_final):
            fail("--tile-final and --top-final go together")
        stages.append(("routed", def_cells(args.tile_final), def_cells(args.top_final)))
    for stage, tile_pairs, top_pairs in stages:
        tile, _ = count(strip_suffix(tile_pairs), "efpga_tile")
        top, tiles = count(strip_suffix(top_pairs), "efpga_tile")
        if tiles != 8:
            fail(f"{stage}: the top holds {tiles} tiles, not 8")
        table(args.label, stage, tile, top, tiles)


if __name__ == "__main__":
    main()
