#!/usr/bin/env python3
# ==========================================================================
# array_power.py: idle and virus power of the whole array
# ==========================================================================

import argparse
import hashlib
import json
import os
import re
import sys

TILES = 8
IDLE_RATIO_MAX = 0.15
GROUPS = ["Clock", "Sequential", "Combinational"]
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
SLICE_FLOP = re.compile(r"\.u_slice\.registered_inverted\\?\[\d+\\?\]\$_DFF_P_$")
CARRY_SELECT = re.compile(r"\.u_slice\.u_carry_select\.u_cell$")
TILE_INSTANCE = re.compile(r"^u_tile_[0-9]+$")


def fail(message):
    print(f"array_power: {message}")
    sys.exit(1)


# ==========================================================================
# Inputs of the sign-off runs
# ==========================================================================

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_spef(signoff_root, level, build_root, grade_suffix=""):
    """The extracted TT parasitics of the level's sign-off run, which must
    be a run of the layout that stands in the build now."""
    run = os.path.join(signoff_root, level + grade_suffix)
    report = os.path.join(run, "report.json")
    spef = os.path.join(run, "parasitics", "TT.spef")
    for path in (report, spef):
        if not os.path.isfile(path):
            fail(f"no {path}: the sign-off run of {level} must come first")
    inputs = json.load(open(report)).get("inputs", {})
    key = os.path.join(build_root, level, "final.def")
    if key not in inputs:
        fail(f"{report} names no {key}")
    if inputs[key] != sha256(os.path.join(build_root, level, "final.def")):
        fail(f"{report} is of another {key} than the one in {build_root}")
    return spef


# ==========================================================================
# SAIF split by level
# ==========================================================================

def plain(name):
    # The engine's SAIF reader takes escaped brackets but not escaped dots
    # or dollars, and would leave those pins to a default activity.
    return name.replace("\\.", ".").replace("\\$", "$")


class Split:
    """Streams one SAIF of the testbench into a file for the top and one for
    each tile, each rooted at its own instance."""

    def __init__(self, path, out_dir, window):
        self.path = path
        self.window = window
        self.out_dir = out_dir
        self.header = []
        self.files = {}
        self.flops = []
        self.carries = []
        self.clock_toggles = None
        self.top = None
        self.tile = None
        self.tile_name = None
        self.cell = None

    def open(self, part):
        name = os.path.join(self.out_dir, f"{self.window}_{part}.saif")
        stream = open(name, "w")
        stream.write("".join(self.header))
        self.files[part] = stream
        return stream

    def sinks(self, depth):
        if not self.top or depth < 3:
            return []
        if self.tile and depth == 4:
            return [self.top, self.tile]
        if self.tile:
            return [self.tile]
        return [self.top]

    def run(self):
        stack = []
        in_net = False
        with open(self.path) as source:
            for number, raw in enumerate(source, 1):
                line = raw.rstrip("\n")
                if not stack and not line.startswith("(INSTANCE "):
                    if line == ")" or line == "(SAIFILE" or (line.startswith("(") and line.endswith(")")):
                        if line != ")":
                            self.header.append(plain(line) + "\n")
                        continue
                    fail(f"{self.path}:{number}: unparsed line {line!r}")
                if line.startswith("(INSTANCE "):
                    name = plain(line.split(" ", 1)[1])
                    stack.append(name)
                    depth = len(stack)
                    if depth == 3 and name == "dut":
                        self.top = self.open("top")
                    elif depth == 4 and self.top and TILE_INSTANCE.match(name):
                        self.tile_name = name
                        self.tile = self.open(name)
                    elif depth == 5 and self.tile:
                        self.cell = name
                    for stream in self.sinks(depth):
                        stream.write(f"(INSTANCE {name}\n")
                    continue
                if line == "(NET" and not in_net:
                    in_net = True
                    for stream in self.sinks(len(stack)):
                        stream.write("(NET\n")
                    continue
                if line == ")":
                    depth = len(stack)
                    for stream in self.sinks(depth):
                        stream.write(")\n")
                    if in_net:
                        in_net = False
                        continue
                    if depth == 3 and self.top:
                        self.top.write(")\n")
                        self.top = None
                    elif depth == 4 and self.tile:
                        self.tile.write(")\n")
                        self.tile = None
                        self.tile_name = None
                    elif depth == 5:
                        self.cell = None
                    stack.pop()
                    continue
                match = SAIF_NET.match(line)
                if not match or not in_net:
                    fail(f"{self.path}:{number}: unparsed line {line!r}")
                net = plain(match.group(1))
                for stream in self.sinks(len(stack)):
                    stream.write("(%s (T0 %s) (T1 %s) (TX %s) (TC %s))\n" % ((net,) + match.groups()[1:]))
                toggles = int(match.group(5))
                if len(stack) == 3 and self.top and net == "user_clk":
                    self.clock_toggles = toggles
                if self.cell and SLICE_FLOP.search(self.cell) and net == "QN":
                    self.flops.append((self.tile_name, self.cell, toggles))
                if self.cell and CARRY_SELECT.search(self.cell) and net in ("A1", "Y"):
                    self.carries.append((self.tile_name, self.cell, net, toggles))
        if stack:
            fail(f"{self.path}: ends inside instance {'/'.join(stack)}")
        for stream in self.files.values():
            stream.close()
        parts = sorted(self.files)
        if parts != sorted(["top"] + [f"u_tile_{index}" for index in range(TILES)]):
            fail(f"{self.path}: holds {', '.join(parts)}, not the top and {TILES} tiles")


def macro_library(source, target):
    """A copy of the tile's Liberty whose clock-to-output arcs are
    combinational. The power engine carries no activity over a register's
    clock arc, so the tile outputs, which every other arc into them reaches
    only through loops of tiles, would keep no activity."""
    if not os.path.isfile(source):
        fail(f"no {source}")
    text = open(source).read()
    text, count = re.subn(r"timing_type : (rising|falling)_edge;", "timing_type : combinational;", text)
    if count == 0:
        fail(f"{source} has no clock-to-output arc")
    with open(target, "w") as stream:
        stream.write(text)


def split(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    macro_library(os.path.join(arguments.build, "efpga_tile", "efpga_tile_TT.lib"),
                  os.path.join(arguments.out, "efpga_tile_TT.lib"))
    spefs = {level: signoff_spef(arguments.signoff, level, arguments.build, arguments.grade_suffix)
             for level in ("efpga_tile", "efpga_top")}
    toggles = {}
    for window, saif in zip(arguments.windows[::2], arguments.windows[1::2]):
        parts = Split(saif, arguments.out, window)
        parts.run()
        if window == "virus":
            toggles = toggle_figure(parts)
    for level, spef in spefs.items():
        with open(os.path.join(arguments.out, f"{level}.spef_path"), "w") as stream:
            stream.write(spef + "\n")
    with open(os.path.join(arguments.out, "toggles.json"), "w") as stream:
        json.dump(toggles, stream, indent=1)


# ==========================================================================
# Toggle figure of the virus
# ==========================================================================

def toggle_figure(parts):
    if parts.clock_toggles is None:
        fail(f"{parts.path}: no user_clk at the top")
    cycles = parts.clock_toggles // 2
    if not parts.flops or not parts.carries:
        fail(f"{parts.path}: no slice flops or carry selects found")
    figure = {"cycles": cycles}
    # The first and last edges of the window may fall just outside it
    full = cycles - 1
    for what, rows in (("slice_flops", [row[-1] for row in parts.flops]),
                       ("carry_in", [row[-1] for row in parts.carries if row[2] == "A1"]),
                       ("carry_out", [row[-1] for row in parts.carries if row[2] == "Y"])):
        figure[what] = {
            "count": len(rows),
            "every_cycle": sum(1 for value in rows if value >= full),
            "min_per_cycle": min(rows) / cycles,
            "max_per_cycle": max(rows) / cycles,
        }
    figure["slow_flops"] = [f"{tile}/{cell} {value}" for tile, cell, value in parts.flops if value < full][:20]
    return figure


# ==========================================================================
# Report
# ==========================================================================

def read_power(path):
    if not os.path.isfile(path):
        fail(f"no power report {path}")
    data = json.load(open(path))
    power = {}
    for group in GROUPS + ["Macro", "Total"]:
        if group not in data:
            fail(f"{path} has no group {group}")
        power[group] = {key: float(data[group][key]) * 1e3 for key in ("internal", "switching", "leakage", "total")}
    return power


def add(total, power):
    for group, values in power.items():
        for key, value in values.items():
            total.setdefault(group, {}).setdefault(key, 0.0)
            total[group][key] += value


def parts_of(power):
    dynamic = lambda group: power[group]["internal"] + power[group]["switching"]
    return {
        "clock_tree": dynamic("Clock"),
        "sequential": dynamic("Sequential"),
        "combinational": dynamic("Combinational"),
        "leakage": sum(power[group]["leakage"] for group in GROUPS),
        "total": sum(power[group]["total"] for group in GROUPS),
    }


def report(arguments):
    result = {"windows": {}}
    for window in arguments.windows:
        levels = {"top": read_power(os.path.join(arguments.out, f"{window}_top.json"))}
        tiles = {}
        for index in range(TILES):
            tiles[f"u_tile_{index}"] = read_power(os.path.join(arguments.out, f"{window}_u_tile_{index}.json"))
        if levels["top"]["Macro"]["total"] != 0.0:
            fail(f"{window}: the top's tiles carry power of their own, which would be counted twice")
        array = {}
        add(array, levels["top"])
        for power in tiles.values():
            add(array, power)
        start, end = open(os.path.join(arguments.activity, f"{arguments.tests[window]}.window")).read().split()
        result["windows"][window] = {
            "from_ns": float(start),
            "to_ns": float(end),
            "array": parts_of(array),
            "top": parts_of(levels["top"]),
            "tiles": {name: parts_of(power) for name, power in tiles.items()},
        }
    toggles = json.load(open(os.path.join(arguments.out, "toggles.json")))
    result["toggles"] = toggles
    idle = result["windows"]["idle"]["array"]["total"]
    virus = result["windows"]["virus"]["array"]["total"]
    if virus <= 0.0:
        fail("the virus window has no power")
    result["idle_ratio"] = idle / virus

    lines = write_report(result)
    with open(os.path.join(arguments.out, "array_power.rpt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "array_power.json"), "w") as stream:
        json.dump(result, stream, indent=1)
    print("\n".join(lines))

    status = 0
    if result["idle_ratio"] > IDLE_RATIO_MAX:
        print(f"FAIL idle power is {100 * result['idle_ratio']:.2f}% of virus power, above {100 * IDLE_RATIO_MAX:.0f}%")
        status = 1
    for what in ("slice_flops", "carry_in", "carry_out"):
        if toggles[what]["every_cycle"] != toggles[what]["count"]:
            print(f"FAIL {toggles[what]['count'] - toggles[what]['every_cycle']} of {toggles[what]['count']} {what} miss a cycle in the virus window")
            status = 1
    if status == 0:
        print(f"PASS idle power {100 * result['idle_ratio']:.2f}% of virus power (at most {100 * IDLE_RATIO_MAX:.0f}%)")
    return status


def write_report(result):
    lines = ["Cell power of the array at TT, mW", ""]
    lines.append(f"{'Window':<8} {'Part':<8} {'Clock tree':>11} {'Sequential':>11} {'Combinat.':>11} {'Leakage':>11} {'Total':>11}")
    for window, data in result["windows"].items():
        rows = [("array", data["array"]), ("top", data["top"])]
        rows += sorted(data["tiles"].items())
        for name, parts in rows:
            lines.append(f"{window:<8} {name:<8} {parts['clock_tree']:11.4f} {parts['sequential']:11.4f} "
                         f"{parts['combinational']:11.4f} {parts['leakage']:11.4f} {parts['total']:11.4f}")
        lines.append("")
    for window, data in result["windows"].items():
        lines.append(f"{window} window {data['from_ns']:.3f} to {data['to_ns']:.3f} ns")
    lines.append(f"idle over virus {100 * result['idle_ratio']:.2f}%")
    lines.append("")
    toggles = result["toggles"]
    lines.append(f"Virus toggles over {toggles['cycles']} user clock cycles")
    for what in ("slice_flops", "carry_in", "carry_out"):
        figure = toggles[what]
        lines.append(f"{what:<12} {figure['every_cycle']:5d} of {figure['count']:5d} every cycle, "
                     f"{figure['min_per_cycle']:.4f} to {figure['max_per_cycle']:.4f} a cycle")
    return lines


# ==========================================================================
# Command line
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="idle and virus power of the whole array")
    commands = parser.add_subparsers(dest="command", required=True)
    split_command = commands.add_parser("split", help="split the windows' SAIF by level, find the parasitics")
    split_command.add_argument("--signoff", required=True, help="folder of the sign-off runs")
    split_command.add_argument("--build", required=True, help="build folder of both levels")
    split_command.add_argument("--grade-suffix", default="", help="suffix of the speed grade's sign-off runs")
    split_command.add_argument("--out", required=True)
    split_command.add_argument("windows", nargs="+", help="WINDOW SAIF pairs")
    report_command = commands.add_parser("report", help="sum the levels and judge the idle ratio")
    report_command.add_argument("--activity", required=True, help="folder of the activity runs")
    report_command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "split":
        if len(arguments.windows) % 2:
            fail("windows come as WINDOW SAIF pairs")
        split(arguments)
        return 0
    arguments.windows = ["idle", "virus"]
    arguments.tests = {"idle": "idle", "virus": "workload"}
    return report(arguments)


if __name__ == "__main__":
    sys.exit(main())
