#!/usr/bin/env python3
# ==========================================================================
# equivalence.py: netlist copy and job file for eqcheck
# ==========================================================================

import argparse
import json
import os
import re
import sys

# Inputs lie one folder below the job's own, which the checker requires
REFERENCE = "inputs/reference.v"
NETLIST   = "inputs/netlist.v"
JOB       = "job.yaml"

# One instance statement of a flat netlist: master, name, connections
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;[ \t]*\n?",
                      re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def fail(message):
    sys.exit(f"equivalence.py: {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# --------------------------------------------------------------------------
# Cut modules
# --------------------------------------------------------------------------

# A cut module wraps one kit cell. Its ports map to the cell's pins.
def wrapped_cell(module, sources):
    for source in sources:
        text = open(source).read()
        body = re.search(rf"\bmodule\s+{module}\b.*?\bendmodule\b", text, re.S)
        if not body:
            continue
        instances = [match for match in INSTANCE.finditer(body.group(0))
                     if match.group(1) not in ("module", "input", "output", "logic", "assign")]
        if len(instances) != 1:
            fail(f"{module} in {source} holds {len(instances)} instances, not one kit cell")
        master, instance, pins = instances[0].groups()
        port_of_pin = {pin: port for pin, port in CONNECTION.findall(pins)}
        return master, instance, port_of_pin
    fail(f"no source defines the cut module {module}")


# Repair may change a cut cell's drive and threshold, never its function
def cell_family(master):
    match = re.match(r"^(.*?)x[0-9p]+f?(_ASAP7_75t)_[A-Z]+$", master)
    return (match.group(1), match.group(2)) if match else (master,)


def cut_instances(reference, module):
    pattern = re.compile(rf"^\s*{module}\s+(\\\S+|\w+)\s*\(", re.M)
    return {plain(name) for name in pattern.findall(open(reference).read())}


# --------------------------------------------------------------------------
# Netlist copy
# --------------------------------------------------------------------------

def drop_ports(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail("the netlist has no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        fail(f"the netlist lacks a port among {' '.join(ports)}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", re.M)
        wire = re.search(rf"^\s*wire(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", text, re.M)
        replacement = "" if wire else r"\1wire\2 " + port + ";"
        text, count = declaration.subn(replacement, text)
        if count != 1:
            fail(f"the port {port} is not declared once as an output")
    return text


def netlist_copy(arguments):
    text = open(arguments.netlist).read()
    text = drop_ports(text, arguments.drop_ports)
    reference = os.path.join(arguments.folder, REFERENCE)

    cuts = {}
    for module in arguments.cuts:
        master, instance, port_of_pin = wrapped_cell(module, arguments.sources)
        for path in cut_instances(reference, module):
            cuts[f"{path}.{instance}"] = (module, path, master, port_of_pin)

    dropped = 0
    found = set()

    def rewrite(match):
        nonlocal dropped
        master, name, pins = match.groups()
        if master in arguments.drop_cells:
            dropped += 1
            return ""
        cut = cuts.get(plain(name))
        if cut is None:
            return match.group(0)
        module, path, wrapped, port_of_pin = cut
        if cell_family(master) != cell_family(wrapped):
            fail(f"{plain(name)} is {master}, not a variant of {wrapped}")
        connections = []
        for pin, net in CONNECTION.findall(pins):
            if pin not in port_of_pin:
                fail(f"{plain(name)} has the pin {pin}, which {module} does not map")
            # An escaped name ends at white space, so one stays before the bracket
            connections.append(f".{port_of_pin[pin]}({net} )" if "\\" in net else f".{port_of_pin[pin]}({net})")
        found.add(plain(name))
        return f" {module} \\{path} ({', '.join(connections)});\n"

    text = INSTANCE.sub(rewrite, text)
    missing = sorted(set(cuts) - found)
    if missing:
        fail(f"the netlist lacks {len(missing)} of the {len(cuts)} cells that the RTL cuts, "
             f"such as {missing[0]}, so it does not match the RTL")
    open(os.path.join(arguments.folder, NETLIST), "w").write(text)
    print(f"netlist copy: {dropped} physical cells dropped, {len(found)} cells cut, "
          f"ports dropped: {' '.join(arguments.drop_ports)}")


# --------------------------------------------------------------------------
# Job file
# --------------------------------------------------------------------------

def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def job_file(arguments):
    clocks = [clock["port"] for clock in json.load(open(arguments.design))["clocks"]]
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=") for item in arguments.constants))
    lines = [
        "input_paths:",
        f"  - {quoted([REFERENCE, REFERENCE + '.boxes'])}",
        f"  - {quoted([NETLIST, REFERENCE + '.boxes'])}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    open(os.path.join(arguments.folder, JOB), "w").write("\n".join(lines) + "\n")


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--design", required=True, help="design description with the clocks")
parser.add_argument("--netlist", required=True, help="netlist of the flow")
parser.add_argument("--folder", required=True, help="the job's folder, which holds the reference")
parser.add_argument("--sources", nargs="*", default=[])
parser.add_argument("--cuts", nargs="*", default=[])
parser.add_argument("--drop-cells", nargs="*", default=[])
parser.add_argument("--drop-ports", nargs="*", default=[])
parser.add_argument("--constants", nargs="*", default=[])
parser.add_argument("--liberty", nargs="*", default=[])
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--budget", type=int, required=True, help="wall time cap in seconds")
arguments = parser.parse_args()

netlist_copy(arguments)
job_file(arguments)
