#!/usr/bin/env python3
# ==========================================================================
# port_timing.py: the block's port timing for the integration notes
# ==========================================================================

# Reads the block's timing models at SS and FF, as make views writes them,
# and writes a table of the clock insertion delays, the input setup and
# hold times, the clock-to-output delays and the combinational arcs, each
# port bus summarised over its bits at one stated operating point.

import argparse
import os
import re
import sys

CORNERS = ["SS", "FF"]

# Operating point at which every table is read, in ps and fF: the clock
# and data transitions at the block's pins, and the load on each output
# (the load of the block's constraints)
CLOCK_TRANSITION_PS = 20.0
DATA_TRANSITION_PS = 20.0
OUTPUT_LOAD_FF = 3.0

# Ports timed in mode shift, which the models (mode user) do not describe
SHIFT_PORTS = {"scan_in", "scan_out", "scan_en", "test_mode"}


def fail(message):
    print(f"port_timing: {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Liberty reader: groups, simple and complex attributes
# --------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            fail(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("word", string[1:-1])
        elif punctuation is not None:
            yield ("punct", punctuation)
        elif word is not None:
            yield ("word", word)


def parse(text):
    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(stream)
    while index < count:
        kind, value = stream[index]
        if kind == "punct" and value == "}":
            if len(stack) == 1:
                fail("unbalanced closing brace")
            stack.pop()
            index += 1
            continue
        if kind != "word":
            fail(f"unexpected {value!r} at token {index}")
        name = value
        index += 1
        if index >= count:
            fail(f"text ends after {name!r}")
        kind, value = stream[index]
        if kind == "punct" and value == ":":
            index += 1
            parts = []
            while index < count and stream[index] != ("punct", ";"):
                parts.append(stream[index][1])
                index += 1
            stack[-1].attributes[name] = " ".join(parts)
            index += 1
        elif kind == "punct" and value == "(":
            index += 1
            arguments = []
            while index < count and stream[index] != ("punct", ")"):
                if stream[index][0] == "word":
                    arguments.append(stream[index][1])
                index += 1
            index += 1
            if index < count and stream[index] == ("punct", "{"):
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex.setdefault(name, []).append(arguments)
                if index < count and stream[index] == ("punct", ";"):
                    index += 1
        else:
            fail(f"unexpected {value!r} after {name!r}")
    if len(stack) != 1:
        fail("unbalanced groups at the end of the text")
    return root


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def numbers(text):
    try:
        return [float(item) for item in text.replace('"', "").split(",") if item.strip()]
    except ValueError:
        fail(f"unparsed numbers {text!r}")


def interpolate(axis, point):
    """Index and weight of point on an axis, clamped to its ends."""
    if len(axis) == 1:
        return 0, 0, 0.0
    if point <= axis[0]:
        return 0, 1, 0.0
    if point >= axis[-1]:
        return len(axis) - 2, len(axis) - 1, 1.0
    for number in range(len(axis) - 1):
        if axis[number] <= point <= axis[number + 1]:
            span = axis[number + 1] - axis[number]
            return number, number + 1, (point - axis[number]) / span if span else 0.0
    fail(f"point {point} not on axis {axis}")


class Table:
    def __init__(self, group, templates):
        template_name = group.arguments[0] if group.arguments else "scalar"
        values = group.complex.get("values")
        if not values:
            fail(f"table {group.kind} without values")
        rows = [numbers(row) for row in values[0]]
        if template_name == "scalar":
            self.variables, self.axes = [], []
        else:
            if template_name not in templates:
                fail(f"table {group.kind} names unknown template {template_name}")
            self.variables, self.axes = templates[template_name]
            for number, name in enumerate(["index_1", "index_2"]):
                if name in group.complex:
                    self.axes[number:number + 1] = [numbers(group.complex[name][0][0])]
        if len(self.axes) == 2 and (len(rows) != len(self.axes[0]) or any(len(row) != len(self.axes[1]) for row in rows)):
            fail(f"table {group.kind}: values do not match its {len(self.axes[0])} x {len(self.axes[1])} template")
        self.rows = rows

    def at(self, point):
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            values = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            low, high, weight = interpolate(self.axes[0], point[self.variables[0]])
            return values[low] + (values[high] - values[low]) * weight
        low1, high1, weight1 = interpolate(self.axes[0], point[self.variables[0]])
        low2, high2, weight2 = interpolate(self.axes[1], point[self.variables[1]])
        first = self.rows[low1][low2] + (self.rows[low1][high2] - self.rows[low1][low2]) * weight2
        second = self.rows[high1][low2] + (self.rows[high1][high2] - self.rows[high1][low2]) * weight2
        return first + (second - first) * weight1


def templates_of(library):
    templates = {}
    for group in library.children("lu_table_template"):
        variables = [group.attributes[name] for name in ["variable_1", "variable_2"] if name in group.attributes]
        axes = [numbers(group.complex[name][0][0]) for name in ["index_1", "index_2"] if name in group.complex]
        if len(variables) != len(axes):
            fail(f"template {group.arguments[0]}: {len(variables)} variables and {len(axes)} indices")
        templates[group.arguments[0]] = (variables, axes)
    return templates


# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

def read_corner(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as stream:
        root = parse(stream.read())
    libraries = root.children("library")
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    if library.attributes.get("time_unit", "").strip('"') != "1ps":
        fail(f"{path}: time unit {library.attributes.get('time_unit')!r}, not 1ps")
    templates = templates_of(library)
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
    if not pins:
        fail(f"{path}: no pins")
    return templates, pins


def port_bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def arc_values(arc, templates, kinds, point):
    values = []
    for kind in kinds:
        for table in arc.children(kind):
            values.append(Table(table, templates).at(point))
    return values


def measure(path):
    """Per bus and arc kind: (related pin, worst value, best value, bits)."""
    templates, pins = read_corner(path)
    point = {
        "related_pin_transition": CLOCK_TRANSITION_PS,
        "constrained_pin_transition": DATA_TRANSITION_PS,
        "input_net_transition": DATA_TRANSITION_PS,
        "total_output_net_capacitance": OUTPUT_LOAD_FF,
    }
    clock_point = dict(point, input_net_transition=CLOCK_TRANSITION_PS)
    found = {}

    def note(key, value):
        entry = found.setdefault(key, [value, value, set()])
        entry[0] = max(entry[0], value)
        entry[1] = min(entry[1], value)
        entry[2].add(name)

    for pin in pins:
        name = pin.arguments[0]
        bus = port_bus(name)
        if bus in SHIFT_PORTS:
            continue
        for arc in pin.children("timing"):
            kind = arc.attributes.get("timing_type", "combinational")
            related = port_bus(arc.attributes.get("related_pin", "").strip('"'))
            early = "sdf_cond" in arc.attributes
            if kind in ("setup_rising", "hold_rising"):
                values = arc_values(arc, templates, ["rise_constraint", "fall_constraint"], point)
                if not values:
                    fail(f"{name}: {kind} arc without tables")
                note((bus, kind, related), max(values))
            elif kind == "rising_edge":
                values = arc_values(arc, templates, ["cell_rise", "cell_fall"], point)
                if not values:
                    fail(f"{name}: rising_edge arc without tables")
                note((bus, "clock_to_output_min" if early else "clock_to_output_max", related),
                     min(values) if early else max(values))
            elif kind in ("combinational", "combinational_rise", "combinational_fall"):
                values = arc_values(arc, templates, ["cell_rise", "cell_fall"], point)
                if not values:
                    fail(f"{name}: combinational arc without tables")
                note((bus, "combinational_min" if early else "combinational_max", related),
                     min(values) if early else max(values))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = arc_values(arc, templates, ["cell_rise", "cell_fall"], clock_point)
                if not values:
                    continue
                note((bus, kind, bus), min(values) if kind.startswith("min") else max(values))
            elif kind == "minimum_period":
                values = arc_values(arc, templates, ["rise_constraint", "fall_constraint"], point)
                if values:
                    note((bus, kind, bus), max(values))
            elif kind == "min_pulse_width":
                continue
            else:
                fail(f"{name}: timing type {kind} not understood")
    if not found:
        fail(f"{path}: no timing arcs")
    return found


# --------------------------------------------------------------------------
# Document
# --------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def figure(corners, key, pick):
    texts = []
    for corner in CORNERS:
        entry = corners[corner].get(key)
        if entry is None:
            fail(f"{corner}: no {key}")
        texts.append(f"{pick(entry):.1f}")
    return texts


def main():
    parser = argparse.ArgumentParser(description="write the block's port timing document")
    parser.add_argument("--views", required=True, help="folder with efpga_top_SS.lib and efpga_top_FF.lib")
    parser.add_argument("--design", default="efpga_top")
    parser.add_argument("--out", required=True, help="RST file to write")
    parser.add_argument("--run", required=True, help="run whose views are read, such as R19")
    arguments = parser.parse_args()
    if not arguments.run.strip():
        fail("no run named: give make port-timing RUN=NAME")

    corners = {corner: measure(os.path.join(arguments.views, f"{arguments.design}_{corner}.lib")) for corner in CORNERS}
    keys = set(corners["SS"])
    if keys != set(corners["FF"]):
        fail(f"the corners' arcs differ: {sorted(keys ^ set(corners['FF']))}")

    clocks = sorted({key[0] for key in keys if key[1] == "max_clock_tree_path"})
    if not clocks:
        fail("no clock insertion delay in the models")
    clock_rows = []
    for clock in clocks:
        row = [f"``{clock}``"]
        row += figure(corners, (clock, "min_clock_tree_path", clock), lambda entry: entry[1])
        row += figure(corners, (clock, "max_clock_tree_path", clock), lambda entry: entry[0])
        period = (clock, "minimum_period", clock)
        row += figure(corners, period, lambda entry: entry[0]) if period in keys else ["\\-", "\\-"]
        clock_rows.append(row)

    input_rows = []
    for bus, related in sorted({(key[0], key[2]) for key in keys if key[1] == "setup_rising"}):
        setup = (bus, "setup_rising", related)
        hold = (bus, "hold_rising", related)
        if hold not in keys:
            fail(f"{bus}: setup against {related} without hold")
        row = [f"``{bus}``", f"``{related}``", str(len(corners["SS"][setup][2]))]
        row += figure(corners, setup, lambda entry: entry[0])
        row += figure(corners, hold, lambda entry: entry[0])
        input_rows.append(row)
    if not input_rows:
        fail("no input with a setup time")

    output_rows = []
    for bus, related in sorted({(key[0], key[2]) for key in keys if key[1] == "clock_to_output_max"}):
        late = (bus, "clock_to_output_max", related)
        early = (bus, "clock_to_output_min", related)
        if early not in keys:
            fail(f"{bus}: no early clock-to-output time against {related}")
        row = [f"``{bus}``", f"``{related}``", str(len(corners["SS"][late][2]))]
        row += figure(corners, early, lambda entry: entry[1])
        row += figure(corners, late, lambda entry: entry[0])
        output_rows.append(row)
    if not output_rows:
        fail("no output with a clock-to-output time")

    path_rows = []
    for bus, related in sorted({(key[0], key[2]) for key in keys if key[1] == "combinational_max"}):
        late = (bus, "combinational_max", related)
        early = (bus, "combinational_min", related)
        row = [f"``{related}``", f"``{bus}``"]
        row += figure(corners, early, lambda entry: entry[1]) if early in keys else ["\\-", "\\-"]
        row += figure(corners, late, lambda entry: entry[0])
        path_rows.append(row)

    title = "Busanport-EFPGA port timing"
    lines = [
        ".. " + "=" * 74,
        f".. {os.path.basename(arguments.out)}: written by scripts/port_timing.py (make port-timing); do not edit",
        ".. " + "=" * 74,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        f"The figures are read from the block's timing models at SS and FF, which",
        f"``make views`` writes from the layout of run {arguments.run.strip()}, each at its own corner",
        "from the constraints of mode ``user`` without port drivers. Every table",
        f"is read at a clock transition of {CLOCK_TRANSITION_PS:.0f} ps and a data transition of",
        f"{DATA_TRANSITION_PS:.0f} ps at the block's pins, and outputs at a load of {OUTPUT_LOAD_FF:.0f} fF. A bus is",
        "given by its worst bit, and each figure by the worse of its rising and",
        "falling tables. Times are in ps and count from the clock's edge at the",
        "block's clock pin.",
        "",
        "The scan ports are left out: they are timed in mode ``shift``, which the",
        "models do not describe, with 40% of their chain's clock period outside",
        "the block as the constraints give it. The paths from ``user_clk`` to",
        "``reg_rdata`` start at the memory bits at the end of each configuration",
        "chain, which are read back only in configuration mode once every user",
        "clock has stopped (specification, sections 5.2 and 5.3), so the SoC need not time",
        "them.",
        "",
        "1 Clocks",
        "========",
        "",
        "Insertion delay from the clock pin to the block's registers: the earliest",
        "arrival at any register and the latest, as the models give them.",
        "",
    ]
    lines += table(["Clock", "Earliest SS", "Earliest FF", "Latest SS", "Latest FF", "Min. period SS", "Min. period FF"], clock_rows)
    lines += [
        "",
        "2 Inputs",
        "========",
        "",
        "Setup and hold times at the pin, against the rising edge of the clock",
        "at the block's clock pin. A negative setup time allows the data to",
        "arrive after that edge; the hold times are that much after it.",
        "",
    ]
    lines += table(["Input", "Clock", "Bits", "Setup SS", "Setup FF", "Hold SS", "Hold FF"], input_rows)
    lines += [
        "",
        "3 Outputs",
        "=========",
        "",
        "Delay from the rising edge at the block's clock pin to the output pin,",
        "earliest and latest.",
        "",
    ]
    lines += table(["Output", "Clock", "Bits", "Earliest SS", "Earliest FF", "Latest SS", "Latest FF"], output_rows)
    if path_rows:
        lines += [
            "",
            "4 Paths through the block",
            "=========================",
            "",
            "Combinational arcs from an input pin to an output pin, earliest and",
            "latest.",
            "",
        ]
        lines += table(["From", "To", "Earliest SS", "Earliest FF", "Latest SS", "Latest FF"], path_rows)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"port_timing: wrote {arguments.out} from run {arguments.run.strip()}: "
          f"{len(clock_rows)} clocks, {len(input_rows)} inputs, {len(output_rows)} outputs, {len(path_rows)} paths")


if __name__ == "__main__":
    main()
