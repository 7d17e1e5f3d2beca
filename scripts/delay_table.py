#!/usr/bin/env python3
# ==========================================================================
# delay_table.py: route delay table of each grade for the documents
# ==========================================================================

import argparse
import os
import re
import sys

CORNERS = ["SS", "FF"]
COLUMNS = ["stage", "from", "to", "max_ps", "min_ps", "latest_start", "end"]
TILES = [f"u_tile_{index}" for index in range(8)]

GRADES = {
    "1050mhz": ("3", "1.05 GHz part", "make delay-table"),
    "1150mhz": ("4", "1.15 GHz grade", "make delay-table GRADE=1150mhz"),
}

# Stages whose earliest figure may be zero or negative: a capture row
# takes off the hold time and the clock arrival
SIGNED_STAGES = {"capture"}

# --------------------------------------------------------------------------
# Rows of the tables
# --------------------------------------------------------------------------

# Key in the measured files, then the row's wording
ROUTE_ROWS = [
    (("launch", "clock", "sbox"), "Launch", "Tile ``user_clk`` pin", "Switch-box output"),
    (("launch", "clock", "lut"), "Launch", "Tile ``user_clk`` pin", "LUT input"),
    (("launch", "clock", "inside"), "Launch", "Tile ``user_clk`` pin", "Carry select output"),
    (("launch", "memory", "comb"), "Launch", "Tile ``user_clk`` pin", "Combinational output"),
    (("launch", "io", "pin"), "I/O launch", "Block ``user_clk`` port", "South input pin, row 0"),
    (("hop", "inside", "inside"), "Switch box", "Switch-box output", "Next switch-box output"),
    (("hop", "pin", "inside"), "Switch box", "Track input pin", "Switch-box output"),
    (("hop", "inside", "pin"), "Switch box", "Switch-box output", "Track output pin"),
    (("wire", "track", "channel"), "Channel", "Track output pin", "Neighbour's track input pin"),
    (("crossbar", "inside", "inside"), "Crossbar input", "Switch-box output", "LUT input"),
    (("crossbar", "pin", "inside"), "Crossbar input", "Track input pin", "LUT input"),
    (("carry", "operand", "inside"), "Carry operand", "LUT input 1 or 2", "Carry select output"),
    (("carry", "sbox", "inside"), "Carry-in route", "Switch-box output", "Carry select output"),
    (("carry", "track_pin", "inside"), "Carry-in route", "Track input pin", "Carry select output"),
    (("carry", "comb", "inside"), "Carry-in route", "Combinational output", "Carry select output"),
    (("carry", "inside", "inside"), "Carry stage", "Carry select output", "Next carry select output"),
    (("carry", "pin", "inside"), "Carry stage", "``carry_in``", "First carry select output"),
    (("carry", "inside", "pin"), "Carry stage", "Last carry select output", "``carry_out``"),
    (("wire", "carry", "channel"), "Channel", "``carry_out``", "``carry_in`` above"),
    (("logic", "lut", "comb"), "Logic", "LUT input", "Combinational output"),
    (("logic", "carry", "comb"), "Logic", "Carry select output", "Combinational output"),
    (("logic", "carry_pin", "comb"), "Logic", "``carry_in``", "Combinational output"),
    (("logic", "sbox", "comb"), "Logic", "Switch-box output", "Combinational output"),
    (("logic", "track_pin", "comb"), "Logic", "Track input pin", "Combinational output"),
    (("logic", "comb", "sbox"), "Logic", "Combinational output", "Switch-box output"),
    (("logic", "comb", "lut"), "Logic", "Combinational output", "LUT input"),
]

CAPTURE_ROWS = [
    (("capture", "lut", "flop"), "LUT input", "LUT read, F7, F8 and data select to a flop"),
    (("capture", "operand", "flop"), "LUT input 1 or 2", "Carry sum of its slice to a flop"),
    (("capture", "carry", "flop"), "Carry select output", "Carry sum of the next slice to a flop"),
    (("capture", "carry_pin", "flop"), "``carry_in``", "Carry sum of the first slice to a flop"),
    (("capture", "sbox", "flop"), "Switch-box output", "Bypass, CE, SR, carry-in or WE to a flop or memory bit"),
    (("capture", "track_pin", "flop"), "Track input pin", "Bypass, CE, SR, carry-in or WE to a flop or memory bit"),
    (("capture", "comb", "flop"), "Combinational output", "Bypass, CE, SR, carry-in or WE to a flop or memory bit"),
    (("capture", "lut", "memory"), "LUT D input", "RAM64 write address to a memory bit"),
    (("capture", "io_pin", "register"), "South output pin, row 0", "Strip to an output register, from the block's port"),
]

CLOCK_ROWS = [(("clock", "pin", f"cluster{cluster}"), "Tile ``user_clk`` pin", f"Slice flops of cluster {cluster}")
              for cluster in range(4)]
TOP_CLOCK_ROWS = [(("clock", "top", tile), "Block ``user_clk`` port", f"``{tile}`` ``user_clk`` pin") for tile in TILES]

# Stages of the worked example, with the row each takes and its sign
EXAMPLE = [
    ("Clock arrival at ``u_tile_0``", ("clock", "top", "u_tile_0"), 1),
    ("Launch in ``u_tile_0``", ("launch", "clock", "sbox"), 1),
    ("East output of ``u_tile_0``", ("hop", "inside", "pin"), 1),
    ("Channel wire", ("wire", "track", "channel"), 1),
    ("Switch box of ``u_tile_1``", ("hop", "pin", "inside"), 1),
    ("Crossbar input of ``u_tile_1``", ("crossbar", "inside", "inside"), 1),
    ("Capture in ``u_tile_1``", ("capture", "lut", "flop"), 1),
    ("Clock arrival at ``u_tile_1``", ("clock", "top", "u_tile_1"), -1),
]


def fail(message):
    print(f"delay_table: {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Reading
# --------------------------------------------------------------------------

def read_corner(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    stages = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header {header}, not {COLUMNS}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            try:
                late, early = float(fields[3]), float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: unparsed delays {fields[3]!r} {fields[4]!r}")
            if early > late or (early <= 0.0 and fields[0] not in SIGNED_STAGES):
                fail(f"{path}:{number}: earliest {early} ps against latest {late} ps")
            stages.setdefault(tuple(fields[:3]), []).append((late, early, fields[6]))
    return stages


def merged(folder, corner):
    stages = read_corner(os.path.join(folder, f"delay_table_{corner}.tsv"))
    for key, entries in read_corner(os.path.join(folder, f"delay_table_top_{corner}.tsv")).items():
        if key in stages:
            fail(f"{corner}: stage {key} is in both the tile's and the top's file")
        stages[key] = entries
    return stages


# Earliest and latest of a row at each corner, and its count of ends
def figures(corners, key):
    counts = set()
    values = {}
    for corner in CORNERS:
        entries = corners[corner].get(key)
        if not entries:
            fail(f"{corner} has no {key[0]} stage from {key[1]} to {key[2]}")
        counts.add(len(entries))
        values[corner] = (min(entry[1] for entry in entries), max(entry[0] for entry in entries))
    if len(counts) != 1:
        fail(f"{key[0]} from {key[1]} to {key[2]} has {sorted(counts)} ends at the corners")
    return counts.pop(), values


# --------------------------------------------------------------------------
# Writing
# --------------------------------------------------------------------------

def rst_table(headers, rows):
    widths = [max(len(row[index]) for row in rows + [headers]) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def corner_cells(values):
    cells = []
    for corner in CORNERS:
        cells += [f"{values[corner][0]:.0f}", f"{values[corner][1]:.0f}"]
    return cells


CORNER_HEADERS = ["SS min", "SS max", "FF min", "FF max"]


def grade_section(corners, grade, run, period):
    number, title, target = GRADES[grade]
    used = set()

    route = []
    for key, stage, start, end in ROUTE_ROWS:
        count, values = figures(corners, key)
        used.add(key)
        route.append([stage, start, end, str(count)] + corner_cells(values))

    capture = []
    for key, start, through in CAPTURE_ROWS:
        count, values = figures(corners, key)
        used.add(key)
        capture.append([start, through, str(count)] + corner_cells(values))

    clock = []
    for key, start, end in CLOCK_ROWS + TOP_CLOCK_ROWS:
        count, values = figures(corners, key)
        used.add(key)
        clock.append([start, end, str(count)] + corner_cells(values))
    spread = []
    for corner in CORNERS:
        early = [corners[corner][("clock", "top", tile)][0][1] for tile in TILES]
        late = [corners[corner][("clock", "top", tile)][0][0] for tile in TILES]
        spread.append(f"{max(late) - min(early):.0f} ps at {corner}")

    unused = set(corners["SS"]) - used
    if unused:
        fail(f"stages with no row: {sorted(unused)}")

    example, totals = example_sums(corners)
    example.append(["Sum"] + [f"{value:.0f}" for corner in CORNERS for value in totals[corner]])
    setup_room = period - totals["SS"][0]
    hold_room = min(totals[corner][1] for corner in CORNERS)

    heading = f"{number} {title}"
    lines = [
        heading,
        "=" * len(heading),
        "",
        f"The figures of this section are of the layouts of run {run}, written by",
        f"``{target}``. The user clock's period is {period:.0f} ps.",
        "",
        f"{number}.1 Launch, route and logic stages",
        "-" * len(f"{number}.1 Launch, route and logic stages"),
        "",
        "The following table gives the earliest and the latest delay of each",
        "launch, route and logic stage in ps, over every instance (the column Ends",
        "counts them), at each corner.",
        "",
        rst_table(["Stage", "From", "To", "Ends"] + CORNER_HEADERS, route),
        "",
        f"{number}.2 Capture stages",
        "-" * len(f"{number}.2 Capture stages"),
        "",
        "The following table gives each capture stage in ps. The min columns hold",
        "the earliest data arrival less the hold time and the latest clock",
        "arrival, and the max columns the latest data arrival plus the setup time",
        "less the earliest clock arrival, over every capturing register.",
        "",
        rst_table(["From", "Through", "Ends"] + CORNER_HEADERS, capture),
        "",
        f"{number}.3 Clock arrival",
        "-" * len(f"{number}.3 Clock arrival"),
        "",
        "The following table gives the earliest and the latest arrival of the",
        "rising user clock in ps, within the tile and at each tile's clock pin.",
        "",
        rst_table(["From", "To", "Ends"] + CORNER_HEADERS, clock),
        "",
        "The latest arrival at a tile pin less the earliest at another is at most",
        f"{spread[0]} and {spread[1]}.",
        "",
        f"{number}.4 Worked example",
        "-" * len(f"{number}.4 Worked example"),
        "",
        "A flop of ``u_tile_0`` drives an east wire of its own cluster through",
        "the cluster half of a switch box, which leaves the tile by ``e_out``.",
        "In ``u_tile_1`` the wire enters by ``w_in`` and passes a second switch",
        "box, whose output a crossbar reads into a LUT that feeds a flop. The",
        "following table sums the route by the rule of section 2, in ps, with",
        "the capturing tile's clock subtracted.",
        "",
        rst_table(["Stage", "SS setup", "SS hold", "FF setup", "FF hold"], example),
        "",
        setup_text(setup_room, period),
        f"The least hold sum is {hold_room:.0f} ps. Both are before the bitstream timer's margin.",
        "",
    ]
    return heading, "\n".join(lines)


# Worked example: latest values less the capturing tile's earliest clock
# for setup, and the reverse for hold
def example_sums(corners):
    example = []
    totals = {corner: [0.0, 0.0] for corner in CORNERS}
    for label, key, sign in EXAMPLE:
        _, values = figures(corners, key)
        cells = []
        for corner in CORNERS:
            low, high = values[corner]
            late, early = (high, low) if sign > 0 else (-low, -high)
            totals[corner][0] += late
            totals[corner][1] += early
            cells += [f"{late:.0f}", f"{early:.0f}"]
        example.append([label] + cells)
    return example, totals


# The example's sums must bound the flat timing of one such route: no
# less for setup and no more for hold
def check_example(corners, folder):
    _, totals = example_sums(corners)
    failed = False
    for corner in CORNERS:
        path = os.path.join(folder, f"delay_check_{corner}.tsv")
        if not os.path.isfile(path):
            fail(f"no {path}")
        with open(path) as stream:
            lines = stream.read().splitlines()
        header = ["corner", "setup_ps", "hold_ps", "setup_start", "setup_end"]
        if len(lines) != 2 or lines[0].split("\t") != header:
            fail(f"{path}: not a header and one line of {header}")
        fields = lines[1].split("\t")
        if len(fields) != len(header) or fields[0] != corner:
            fail(f"{path}: unparsed line {lines[1]!r}")
        try:
            setup, hold = float(fields[1]), float(fields[2])
        except ValueError:
            fail(f"{path}: unparsed figures {fields[1]!r} {fields[2]!r}")
        table_setup, table_hold = totals[corner]
        verdict = "bounds" if table_setup >= setup and table_hold <= hold else "FAILS"
        failed |= verdict == "FAILS"
        print(f"{corner}: flat setup {setup:.1f} ps against the table's {table_setup:.1f} ps, "
              f"flat hold {hold:.1f} ps against the table's {table_hold:.1f} ps: the table {verdict} the route "
              f"({fields[3]} -> {fields[4]})")
    return 1 if failed else 0


def setup_text(room, period):
    if room >= 0:
        return f"The setup sum at SS leaves {room:.0f} ps of the {period:.0f} ps period."
    return (f"The setup sum at SS exceeds the {period:.0f} ps period by {-room:.0f} ps, so the table\n"
            "does not pass a route of this shape at this grade.")


# The other grade's section is kept from the document as it stands
def existing_sections(path):
    sections = {}
    if not os.path.isfile(path):
        return sections
    with open(path) as stream:
        text = stream.read()
    headings = {f"{number} {title}": grade for grade, (number, title, _) in GRADES.items()}
    pattern = re.compile(r"^(\d+ [^\n]+)\n=+\n", re.MULTILINE)
    matches = list(pattern.finditer(text))
    for index, match in enumerate(matches):
        grade = headings.get(match.group(1))
        if grade:
            end = matches[index + 1].start() if index + 1 < len(matches) else len(text)
            sections[grade] = text[match.start():end].rstrip("\n") + "\n"
    return sections


def main():
    parser = argparse.ArgumentParser(description="write one grade's section of the route delay table")
    parser.add_argument("--tables", required=True, help="folder of delay_table_CORNER.tsv and delay_table_top_CORNER.tsv")
    parser.add_argument("--out", help="RST file to write")
    parser.add_argument("--run", default="", help="run whose layouts are measured, such as R17")
    parser.add_argument("--grade", required=True, choices=sorted(GRADES), help="speed grade")
    parser.add_argument("--period-ns", required=True, type=float, help="user clock period of the grade")
    parser.add_argument("--check", action="store_true", help="check the worked example against delay_check_CORNER.tsv")
    arguments = parser.parse_args()

    corners = {corner: merged(arguments.tables, corner) for corner in CORNERS}
    if arguments.check:
        return check_example(corners, arguments.tables)
    if not arguments.out:
        fail("no document named: give --out FILE")
    if not arguments.run.strip():
        fail("no run named: give make delay-table RUN=NAME")
    _, text = grade_section(corners, arguments.grade, arguments.run.strip(), arguments.period_ns * 1000.0)

    sections = existing_sections(arguments.out)
    sections[arguments.grade] = text
    body = "\n".join(sections[grade] for grade in GRADES if grade in sections)
    with open(arguments.out, "w") as stream:
        stream.write(TEMPLATE + "\n" + body)
    print(text)
    return 0


TEMPLATE = """\
.. ==========================================================================
.. delay_table.rst: route delays of the routed tile and top, by grade
.. ==========================================================================

==================
Route delay table
==================

The constraints break the fabric's routes at the switch boxes, the
crossbar's track half, the carry selects and the hold gates (block
specification, section 8), so the flow leaves a route through any of them
untimed. Such a route is timed per bitstream by adding up the rows below,
from the launching flop's clock to the capturing register's setup or
hold. Each grade has its own tables, taken from its own routed tile and
top with their extracted parasitics, at SS and FF, in mode ``user``, with
the port drivers and loads of the tile's constraints, and with neither the
on-chip variation derate nor clock uncertainty.

1 Rows
======

1.1 Launch
----------

A launch row starts at the tile's ``user_clk`` pin, driven as the tile's
constraints drive it. It takes in the clock tree to a slice flop, the
flop's clock-to-output delay, the cluster output's wire and buffers, and
the cluster half of the first join, up to that join's output. The first
row ends at a switch-box output, where every route out of a cluster
starts. The second ends at a LUT input through the crossbar's cluster
half, and the third at a carry select output through the crossbar's
carry-in output, both within the flop's own cluster. The fourth runs
through the clock tree to a memory bit, and from it through the LUT read
and the hold gate to a combinational output. The I/O launch row starts
at the block's ``user_clk`` port and runs through an input register of
the I/O blocks to the south input pin of a tile in row 0.

1.2 Route stages
----------------

A route stage starts at the output of one break point, or at a tile input
pin, and ends at the output of the next break point of its kind, or at a
tile output pin. It takes in the wire, the select logic and any repair
buffers on the way, and the break point's own arc from the route input. A
switch-box hop ends at an outgoing wire, a crossbar input at the LUT input
that the track half feeds, and a carry stage at a slice's carry-out. The
carry operand row runs from LUT input 1 or 2 to its own slice's carry-out,
and the carry-in route rows from a route, or from a combinational output
of the same cluster, through the crossbar's carry-in output to the
carry-out of the slice that selects it. A tile output row ends at the
pin with the load of the tile's constraints (3 fF), and a channel row is
the top's wire from that pin to the neighbour's input pin. The latest
delay of a stage that ends at a break point adds the later edge of the
path and the later edge of the arc, so it can exceed that of a single
edge by a few ps.

1.3 Logic stages
----------------

A chain through the logic of several slices is cut at each hold gate. Its
stage into a combinational output starts at a LUT input, a carry select
output or a route into the crossbar's bypass or carry-in outputs, and
takes in the LUT read, F7, F8, carry sum or carry-out, the output select
and the hold gate. Its stage out of a combinational output runs through
the cluster half of a join to a switch-box output or a LUT input. The
hold gate's arc is disabled, so its delay and output slew are taken from
the delay calculation with the gate's real input slew and load.

1.4 Capture
-----------

A capture row starts where a route ends and runs through the logic in
front of the capturing register to its data pin. Its max figure is the
latest data arrival plus the setup time, less the earliest arrival of the
clock at that register from the tile's ``user_clk`` pin. Its min figure
is the earliest data arrival less the hold time and the latest clock
arrival. Both are taken over every register that the start reaches, so a
capture row is often negative. The LUT row passes the LUT read and the
F7, F8 and data-select enables that are folded in front of the flop. The
operand row passes the carry lookahead and sum of the operand's own
slice, and the carry rows the sum of the slice after a carry select or of
cluster 0's first slice. The control rows pass the crossbar's bypass, CE,
SR, carry-in and WE outputs, from a route or from a combinational output
of the same cluster, to a slice flop or a memory bit, and the memory row
the RAM64 write address. The I/O capture row counts its clock from the
block's ``user_clk`` port.

1.5 Clock
---------

Since the launch and capture rows count from the tile's clock pin, a route
within one tile needs no clock row. A route between tiles adds the
arrival of the user clock at the launching tile's pin and subtracts that
at the capturing tile's pin, from the rows of the top. The rows within
the tile are given for reference.

2 Summing a route
=================

A route from a flop of tile A to a register of tile B takes one launch
row, its route and logic stages in order, and one capture row. A route
that crosses a tile edge takes the output-pin row of the tile it leaves,
the channel row and the input-pin row of the tile it enters, in place of
one hop. With ``T`` the arrival at a tile's clock pin and ``P`` the
period, the route meets setup when the following holds, with latest
figures for A and the route, and the earliest arrival at B.

``T(A) + launch + stages + capture - T(B) <= P``

It meets hold when the same sum with earliest figures for A and the
route, and the latest arrival at B, is at least 0. Within one tile both
``T`` terms are left out. A route from an input register takes the I/O
launch row in place of ``T(A)`` and the launch row, and a route to an
output register the I/O capture row in place of the capture row and
``T(B)``. A bitstream timer adds its own margin for uncertainty and
on-chip variation. The tiles are signed off with 30 ps of setup and 8 ps
of hold uncertainty and a derate of 5%.

Each figure is the bound over every instance in the tile, so a sum bounds
every route of that shape, and the sum of one route's own instances can
only be smaller. ``make delay-check`` times the worked example's route in
flat timing of the array with that route's own break points enabled, and
fails where the table's sums do not bound it.
"""


if __name__ == "__main__":
    sys.exit(main())
