#!/usr/bin/env python3
# ==========================================================================
# make_cell_models.py: zero-delay kit cell models from Liberty
# ==========================================================================

import argparse
import gzip
import os
import re
import sys

VT_FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
CORNER = "SS"
SUPPLY_PINS = {"VDD", "VSS"}

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "tb", "cell_models.sv")
BANNER = "// " + "=" * 74


# ==========================================================================
# Liberty
# ==========================================================================

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, cells):
    """Collect each cell's pins and state groups, by brace depth."""
    group_pattern = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute_pattern = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
    depth = 0
    cell = None
    pin = None
    state = None
    with open_text(path) as stream:
        for line in stream:
            group = group_pattern.match(line)
            if group and depth == 1 and group.group(1) == "cell":
                cell = {"name": group.group(2).strip(), "pins": {}, "states": [], "gating": None}
                cells[cell["name"]] = cell
            elif group and depth == 2 and cell is not None:
                kind = group.group(1)
                if kind == "pin":
                    pin = {"direction": None, "function": None, "roles": set()}
                    cell["pins"][group.group(2).strip()] = pin
                elif kind in ("ff", "latch"):
                    names = [name.strip() for name in group.group(2).split(",")]
                    state = {"kind": kind, "names": names}
                    cell["states"].append(state)
            elif depth == 2 and cell is not None:
                attribute = attribute_pattern.match(line)
                if attribute and attribute.group(1) == "clock_gating_integrated_cell":
                    cell["gating"] = attribute.group(2)
            elif depth == 3 and cell is not None:
                attribute = attribute_pattern.match(line)
                if attribute:
                    key = attribute.group(1)
                    value = attribute.group(2).strip('"')
                    if pin is not None:
                        if key == "direction":
                            pin["direction"] = value
                        elif key in ("function", "state_function"):
                            pin["function"] = value
                        elif value == "true" and key.startswith("clock_gate_"):
                            pin["roles"].add(key)
                    elif state is not None:
                        state[key] = value
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                pin = None
                state = None
            if depth <= 1:
                cell = None


def read_lef_macros(path):
    """Macros and their pins, for the cells that Liberty leaves out."""
    macros = {}
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = set()
            elif len(words) >= 2 and words[0] == "PIN" and name is not None:
                macros[name].add(words[1])
    return macros


# ==========================================================================
# Verilog
# ==========================================================================

def expression(text, names):
    """Liberty Boolean syntax to Verilog, with the state names renamed."""
    text = text.strip()
    if text in ("0", "1"):
        return "1'b" + text
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+&|^()']|\s+", text)
    if "".join(tokens) != text:
        raise ValueError("unreadable function: " + text)
    output = []
    for token in tokens:
        if token.isspace():
            output.append(" ")
        elif token == "!":
            output.append("~")
        elif token == "*":
            output.append("&")
        elif token == "+":
            output.append("|")
        elif token == "'":
            raise ValueError("postfix negation unsupported: " + text)
        else:
            output.append(names.get(token, token))
    return re.sub(r"\s+", " ", "".join(output)).strip()


def edge(text, names):
    """Sensitivity of a one-signal Liberty condition such as !RESETN."""
    match = re.fullmatch(r"\(?\s*(!?)\s*(\w+)\s*\)?", text.strip())
    if not match:
        raise ValueError("condition is not a single signal: " + text)
    return ("negedge " if match.group(1) else "posedge ") + names.get(match.group(2), match.group(2))


def port_list(pins):
    inputs = sorted(name for name, pin in pins.items() if pin["direction"] == "input")
    outputs = sorted(name for name, pin in pins.items() if pin["direction"] == "output")
    ports = [f"  input  wire {name}" for name in inputs] + [f"  output wire {name}" for name in outputs]
    return inputs, outputs, ports


def cell_module(cell):
    pins = cell["pins"]
    inputs, outputs, ports = port_list(pins)
    lines = [f"module {cell['name']} ("]
    lines.append(",\n".join(ports))
    lines.append(");")
    names = {}

    if cell["gating"] is not None:
        clock = [name for name in inputs if "clock_gate_clock_pin" in pins[name]["roles"]]
        enables = [name for name in inputs if pins[name]["roles"] & {"clock_gate_enable_pin", "clock_gate_test_pin"}]
        if cell["gating"] not in ("latch_posedge", "latch_posedge_precontrol") or len(clock) != 1:
            raise ValueError(f"{cell['name']}: clock gate type {cell['gating']} unsupported")
        internal = [name for name, pin in pins.items() if pin["direction"] == "internal"]
        state = internal[0] if internal else "IQ"
        lines.append(f"  reg {state};")
        lines.append("")
        lines.append("  always_latch begin")
        lines.append(f"    if (!{clock[0]}) begin")
        lines.append(f"      {state} = {' | '.join(enables)};")
        lines.append("    end")
        lines.append("  end")
        lines.append("")
    functions = " ".join(pins[name]["function"] or "" for name in outputs)
    for state in cell["states"]:
        first, second = state["names"][0], state["names"][1]
        complement = re.search(rf"\b{second}\b", functions) is not None
        lines.append(f"  reg  {first};")
        if complement:
            lines.append(f"  wire {second};")
        lines.append("")
        if state["kind"] == "ff":
            clock = state["clocked_on"].strip()
            sensitivity = [edge(clock, names)]
            clear = state.get("clear")
            preset = state.get("preset")
            if clear:
                sensitivity.append(edge(clear, names))
            if preset:
                sensitivity.append(edge(preset, names))
            lines.append(f"  always @({' or '.join(sensitivity)}) begin")
            keyword = "if"
            if clear and preset:
                both = state.get("clear_preset_var1", "L")
                value = {"L": "1'b0", "H": "1'b1"}.get(both)
                if value is None:
                    raise ValueError(f"{cell['name']}: clear_preset_var1 {both} unsupported")
                lines.append(f"    if (({expression(clear, names)}) && ({expression(preset, names)})) begin")
                lines.append(f"      {first} <= {value};")
                lines.append("    end")
                keyword = "else if"
            if clear:
                lines.append(f"    {keyword} ({expression(clear, names)}) begin")
                lines.append(f"      {first} <= 1'b0;")
                lines.append("    end")
                keyword = "else if"
            if preset:
                lines.append(f"    {keyword} ({expression(preset, names)}) begin")
                lines.append(f"      {first} <= 1'b1;")
                lines.append("    end")
                keyword = "else if"
            if keyword == "if":
                lines.append(f"    {first} <= {expression(state['next_state'], names)};")
            else:
                lines.append("    else begin")
                lines.append(f"      {first} <= {expression(state['next_state'], names)};")
                lines.append("    end")
            lines.append("  end")
        else:
            lines.append("  always_latch begin")
            lines.append(f"    if ({expression(state['enable'], names)}) begin")
            lines.append(f"      {first} = {expression(state['data_in'], names)};")
            lines.append("    end")
            lines.append("  end")
        lines.append("")
        if complement:
            lines.append(f"  assign {second} = ~{first};")
            lines.append("")

    for name in outputs:
        function = pins[name]["function"]
        if function is None:
            raise ValueError(f"{cell['name']}: output {name} has no function")
        lines.append(f"  assign {name} = {expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def physical_module(name):
    return f"module {name} ();\nendmodule"


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=OUTPUT)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    library_folder = os.path.join(platform, "lib", "NLDM")
    cells = {}
    sources = []
    for vt in VT_FLAVOURS:
        for family in FAMILIES:
            pattern = re.compile(rf"^asap7sc7p5t_{family}_{vt}_{CORNER}_nldm_\d+\.lib(\.gz)?$")
            found = sorted(name for name in os.listdir(library_folder) if pattern.match(name))
            if len(found) != 1:
                sys.exit(f"make_cell_models: expected one {family} {vt} {CORNER} library, found {found}")
            read_liberty(os.path.join(library_folder, found[0]), cells)
            sources.append(found[0])

    physical = []
    for tag in VT_FLAVOURS.values():
        lef = os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef")
        sources.append(os.path.basename(lef))
        for name, pins in read_lef_macros(lef).items():
            if name not in cells and pins <= SUPPLY_PINS:
                physical.append(name)

    with open(arguments.output, "w") as output:
        output.write(BANNER + "\n")
        output.write(f"// {os.path.basename(arguments.output)}: zero-delay models of the ASAP7 cells\n")
        output.write(BANNER + "\n\n")
        output.write("// Generated by tb/make_cell_models.py from the kit's Liberty and LEF;\n")
        output.write("// do not edit. Sources:\n")
        for source in sources:
            output.write(f"//   {source}\n")
        output.write("\n`timescale 1ns / 1ps\n")
        for name in sorted(cells):
            output.write("\n" + cell_module(cells[name]) + "\n")
        for name in sorted(set(physical)):
            output.write("\n" + physical_module(name) + "\n")
    print(f"make_cell_models: {len(cells)} logic cells and {len(set(physical))} physical cells "
          f"in {arguments.output}")


if __name__ == "__main__":
    main()
