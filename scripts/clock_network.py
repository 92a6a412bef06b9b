#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_cells import Design, table, threshold  # noqa: E402
from scan_chains import NetlistError  # noqa: E402

CLUSTER_BINS = [1, 4, 8, 16, 24, 32, 48]
GATE_BINS = [1, 4, 8, 16, 32, 64, 128]
DUTY_BINS = [0.01, 0.1, 0.25, 0.5, 0.75, 0.9, 0.99]
DISTANCE_BINS = [5, 10, 20, 40, 80]
SLEW_BINS = [10, 15, 20, 25, 30, 35, 40, 50]
NET_LEVELS = ["trunk", "leaf", "gated trunk", "gated leaf"]
CHECKED_TOTALS = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw"]
POWER_CLASSES = ["clock tree buffers", "clock gates", "registers", "hold cells", "other logic",
                 "SRAM macros", "hardened partitions", "fill, decap and tap"]


class InputError(Exception):
    pass


def histogram(values, edges, unit="", integer=True):
    labels = []
    low = None
    for edge in edges:
        if low is None:
            labels.append(f"{edge}{unit}" if integer and edge == 1 else f"up to {edge}{unit}")
        elif integer:
            labels.append(f"{low + 1}{unit}" if edge == low + 1 else f"{low + 1} to {edge}{unit}")
        else:
            labels.append(f"{low} to {edge}{unit}")
        low = edge
    labels.append(f"over {edges[-1]}{unit}")
    counts = Counter()
    for value in values:
        index = next((i for i, edge in enumerate(edges) if value <= edge), len(edges))
        counts[labels[index]] += 1
    return [(label, counts[label]) for label in labels]


def trace_clock(design, ports):
    for port in ports:
        if port not in design.input_ports:
            raise InputError(f"{design.name} has no input port {port}")
    nets = {}
    registers = {}
    sinks = Counter()
    tree = {}
    gates = {}
    odd = []
    pending = [(port, 0, None, 0, port) for port in ports]
    while pending:
        net, depth, gate, buffers, root = pending.pop()
        if net in nets:
            odd.append(f"net {net} is reached twice")
            continue
        record = {"depth": depth, "gate": gate, "tree_loads": 0, "sinks": 0}
        nets[net] = record
        for load, pin in design.loads.get(net, []):
            kind = design.kind(load)
            if kind in ("buffer", "inverter", "hold") and pin == "A":
                tree[load] = {"net": net, "depth": depth + 1, "gate": gate}
                record["tree_loads"] += 1
                following = design.net(load, "Y")
                if following is not None:
                    pending.append((following, depth + 1, gate, buffers + 1, root))
            elif kind == "gate" and pin == "CLK":
                gates[load] = {"net": net, "depth": depth + 1, "parent": gate, "registers": []}
                record["sinks"] += 1
                sinks["clock gate"] += 1
                following = design.net(load, "GCLK")
                if following is not None:
                    pending.append((following, depth + 1, load, buffers, root))
            elif kind == "flop" and pin == "CLK":
                registers[load] = {"net": net, "depth": depth, "buffers": buffers, "gate": gate, "clock": root}
                record["sinks"] += 1
                sinks["register"] += 1
            elif kind == "sram" and pin == "clk":
                record["sinks"] += 1
                sinks["SRAM clock pins"] += 1
            elif kind == "block":
                record["sinks"] += 1
                sinks["partition clock pins"] += 1
            else:
                record["sinks"] += 1
                sinks["other loads"] += 1
                odd.append(f"clock net {net} reaches {load}.{pin} ({design.masters[load]})")
    for name, item in registers.items():
        if item["gate"] is not None:
            gates[item["gate"]]["registers"].append(name)
    return nets, registers, tree, gates, sinks, odd


def net_level(design, nets, net):
    record = nets[net]
    below = record["gate"] is not None
    if record["tree_loads"]:
        return "gated trunk" if below else "trunk"
    return "gated leaf" if below else "leaf"


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, wanted_nets):
    scale = None
    places = {}
    wires = {}
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    match = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                    if match:
                        places[words[1].replace("\\", "")] = (words[2], int(match.group(1)), int(match.group(2)),
                                                              match.group(3))
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                current = name if name in wanted_nets else None
                text = []
            if current is not None:
                text.append(line)
                if stripped.endswith(";"):
                    wires[current] = route_length(" ".join(text))
                    current = None
    if scale is None:
        raise InputError(f"{path} has no UNITS line")
    if not places:
        raise InputError(f"{path} has no placed components")
    return scale, places, wires


def route_length(text):
    # Sum the wire segments of a routed net by layer. RECT patches and vias add no length.
    lengths = Counter()
    match = re.search(r"\+\s*ROUTED\b(.*)", text, re.S)
    if not match:
        return lengths
    for statement in re.split(r"\bNEW\b", match.group(1)):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT" or token == "VIRTUAL":
                index = tokens.index(")", index) + 1
                continue
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x, y = values[0], values[1]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index = end + 1
                continue
            index += 1
        for first, second in zip(points, points[1:]):
            lengths[layer] += abs(second[0] - first[0]) + abs(second[1] - first[1])
    return lengths


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError(f"{path} holds no activity lines")
    return activity


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError(f"{path}: header is {header}, expected {expected}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields")
            try:
                power[fields[0]] = (fields[1], [float(value) for value in fields[2:]])
            except ValueError:
                raise InputError(f"{path}:{number}: a power value is not a number")
    if not power:
        raise InputError(f"{path} holds no instance")
    return power


SLEW_SCRIPT = """
source {asap7}
foreach lib [concat $libs(SS) $macro_libs {extra}] {{ read_liberty $lib }}
read_verilog {netlist}
link_design {top}
read_spef {spef}
source {sdc}
set_propagated_clock [all_clocks]
set_cmd_units -time ps
set out [open {result} w]
foreach pin [all_registers -clock_pins] {{
  puts $out "[get_full_name $pin] [get_property $pin slew_max]"
}}
close $out
"""


def measure_slew(design, registers, arguments, workdir):
    result = os.path.join(workdir, "slews.txt")
    script = os.path.join(workdir, "slews.tcl")
    with open(script, "w") as handle:
        handle.write(SLEW_SCRIPT.format(asap7=os.path.abspath(arguments.asap7), netlist=os.path.abspath(arguments.netlist),
                                        top=design.name, spef=os.path.abspath(arguments.spef),
                                        sdc=os.path.abspath(arguments.sdc), result=result,
                                        extra=" ".join(liberty_for(arguments, "SS"))))
    with open(os.path.join(workdir, "slews.log"), "w") as log:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                                stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode
    if status != 0 or not os.path.exists(result):
        raise InputError(f"the timer run for clock slews failed (exit {status}, log {workdir}/slews.log)")
    slews = {}
    with open(result) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                raise InputError(f"{result}: cannot read '{line.strip()}'")
            name = words[0].replace("\\", "").rsplit("/", 1)[0]
            slews[name] = float(words[1])
    missing = [name for name in registers if name not in slews]
    if missing:
        raise InputError(f"the timer gave no clock slew for {len(missing)} registers, first {missing[0]}")
    return slews


def liberty_for(arguments, corner):
    return [os.path.abspath(path.replace("CORNER", corner.lower())) for path in arguments.liberty]


TAP_SCRIPT = """
source {asap7}
foreach lib [concat $libs({corner}) $macro_libs {extra}] {{ read_liberty $lib }}
read_verilog {netlist}
link_design {top}
read_spef {spef}
source {sdc}
set_propagated_clock [all_clocks]
set_cmd_units -time ps
set listing [open {pins}]
set out [open {result} w]
while {{[gets $listing name] >= 0}} {{
  set pin [get_pins $name]
  # the slew first: an arrival asked for before any delay is computed stops the timer
  set slew [get_property $pin slew_max]
  puts $out "$name [get_property $pin arrival_max_rise] $slew"
}}
close $listing
close $out
"""


def find_taps(design, nets, patterns):
    """Nets of the designed trunk that feed the trees below it, each with the registers it clocks."""
    trunk = {name for name in design.masters if any(fnmatch.fnmatch(name, pattern) for pattern in patterns)}
    taps = {}
    for net in nets:
        drivers = design.drivers.get(net, [])
        if not drivers or drivers[0][0] not in trunk:
            continue
        if all(load in trunk for load, _ in design.loads.get(net, [])):
            continue
        registers = []
        blocks = []
        pending = [net]
        while pending:
            current = pending.pop()
            for load, pin in design.loads.get(current, []):
                kind = design.kind(load)
                if kind == "flop" and pin == "CLK":
                    registers.append(load)
                elif kind == "block":
                    blocks.append(load)
                elif kind == "gate" and pin == "CLK":
                    pending.append(design.net(load, "GCLK"))
                elif kind in ("buffer", "inverter") and pin == "A":
                    pending.append(design.net(load, "Y"))
        taps[net] = (drivers[0][0], registers, blocks)
    return trunk, taps


def time_pins(design, arguments, corner, spef, pins, workdir):
    listing = os.path.join(workdir, f"pins_{corner}.txt")
    result = os.path.join(workdir, f"arrivals_{corner}.txt")
    script = os.path.join(workdir, f"arrivals_{corner}.tcl")
    with open(listing, "w") as handle:
        handle.write("\n".join(pins) + "\n")
    with open(script, "w") as handle:
        handle.write(TAP_SCRIPT.format(asap7=os.path.abspath(arguments.asap7), corner=corner,
                                       extra=" ".join(liberty_for(arguments, corner)),
                                       netlist=os.path.abspath(arguments.netlist), top=design.name,
                                       spef=os.path.abspath(spef), sdc=os.path.abspath(arguments.sdc),
                                       pins=listing, result=result))
    with open(os.path.join(workdir, f"arrivals_{corner}.log"), "w") as log:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                                stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode
    if status != 0 or not os.path.exists(result):
        raise InputError(f"the timer run for clock arrivals at {corner} failed (exit {status}, log {workdir}/arrivals_{corner}.log)")
    timed = {}
    with open(result) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3:
                raise InputError(f"{result}: cannot read '{line.strip()}'")
            try:
                timed[words[0]] = (float(words[1]), float(words[2]))
            except ValueError:
                raise InputError(f"{result}: {words[0]} has no arrival at {corner}")
    missing = [pin for pin in pins if pin not in timed]
    if missing:
        raise InputError(f"the timer gave no arrival at {corner} for {len(missing)} pins, first {missing[0]}")
    return timed


def tap_figures(design, nets, registers, arguments, workdir, faults, rows):
    trunk, taps = find_taps(design, nets, arguments.tap)
    if not trunk:
        faults.append(f"no instance matches the trunk patterns {', '.join(arguments.tap)}")
        return []
    if not taps:
        faults.append("the trunk feeds no tree")
        return []
    empty = [net for net, (_, members, blocks) in taps.items() if not members and not blocks]
    if empty:
        faults.append(f"{len(empty)} taps clock neither a register nor a block, first {empty[0]}")
    slices = sorted((name, pin) for net in nets for name, pin in design.loads.get(net, []) + design.floating.get(net, [])
                    if design.kind(name) == "block" and net in nets)
    slices = sorted(set(slices))
    clock_pins = {name: f"{name}/CLK" for name in registers}
    pins = sorted(set(clock_pins.values()) | {f"{name}/{pin}" for name, pin in slices}
                  | {f"{driver}/Y" for driver, _, _ in taps.values()})
    escaped = [pin.replace("[", "\\[").replace("]", "\\]") for pin in pins]
    lines = []
    tap_body = []
    slice_body = []
    clock_body = []
    for corner, spef in arguments.corner:
        timed = time_pins(design, arguments, corner, spef, escaped, workdir)
        timed = {pin.replace("\\", ""): value for pin, value in timed.items()}
        for net, (driver, members, _) in sorted(taps.items()):
            if not members:
                continue
            arrivals = [timed[clock_pins[name]][0] for name in members]
            slews = [timed[clock_pins[name]][1] for name in members]
            mean = sum(arrivals) / len(arrivals)
            tap_body.append((net, corner, len(members), f"{timed[driver + '/Y'][0]:.1f}", f"{mean:.1f}",
                             f"{min(arrivals):.1f}", f"{max(arrivals):.1f}", f"{max(arrivals) - min(arrivals):.1f}",
                             f"{max(slews):.1f}"))
            rows += [("tap_insertion_ps", f"{net}/{corner}", round(mean, 2)),
                     ("tap_skew_ps", f"{net}/{corner}", round(max(arrivals) - min(arrivals), 2)),
                     ("tap_slew_ps", f"{net}/{corner}", round(max(slews), 2))]
        by_clock = {}
        for name, item in registers.items():
            by_clock.setdefault(item["clock"], []).append(timed[clock_pins[name]][0])
        for clock, arrivals in sorted(by_clock.items()):
            mean = sum(arrivals) / len(arrivals)
            clock_body.append((clock, corner, len(arrivals), f"{mean:.1f}", f"{min(arrivals):.1f}",
                               f"{max(arrivals):.1f}", f"{max(arrivals) - min(arrivals):.1f}"))
            rows.append(("clock_skew_ps", f"{clock}/{corner}", round(max(arrivals) - min(arrivals), 2)))
        clk_mean = sum(by_clock.get(arguments.slice_clock, [0.0])) / max(1, len(by_clock.get(arguments.slice_clock, [])))
        for name, pin in slices:
            arrival, slew = timed[f"{name}/{pin}"]
            slice_body.append((f"{name}/{pin}", corner, f"{arrival:.1f}", f"{slew:.1f}", f"{clk_mean - arrival:.1f}"))
            rows += [("slice_pin_arrival_ps", f"{name}/{pin}/{corner}", round(arrival, 2)),
                     ("slice_pin_slew_ps", f"{name}/{pin}/{corner}", round(slew, 2))]
    lines += table("Registers by clock (late arrival in ps)",
                   ["clock", "corner", "registers", "mean", "earliest", "latest", "skew"], clock_body)
    lines += table("Clock taps (late arrival in ps)",
                   ["tap net", "corner", "registers", "tap", "insertion", "earliest", "latest", "skew", "worst slew"],
                   tap_body)
    lines += table("Slice clock pins (late arrival in ps)",
                   ["pin", "corner", "arrival", "slew", f"{arguments.slice_clock} register mean less arrival"],
                   slice_body)
    return lines


def corner_spef(text):
    corner, _, spef = text.partition("=")
    if not corner or not spef:
        raise argparse.ArgumentTypeError(f"'{text}' is not CORNER=SPEF")
    return corner.upper(), spef


def main():
    parser = argparse.ArgumentParser(description="Measure the clock network of one level.")
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF for cell sizes, repeatable")
    parser.add_argument("--clock", action="append", help="clock input port, repeatable (clk if none)")
    parser.add_argument("--activity", help="sign-off activity annotation (activity.tcl)")
    parser.add_argument("--power", help="sign-off instance power table (instances.tsv)")
    parser.add_argument("--report", help="sign-off report.json with the power totals")
    parser.add_argument("--spef", help="SS parasitics, to time the clock slews")
    parser.add_argument("--sdc", help="functional constraints, to time the clock slews")
    parser.add_argument("--liberty", action="append", default=[], help="SS timing view of a hardened block, repeatable")
    parser.add_argument("--asap7", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "asap7.tcl"))
    parser.add_argument("--workdir", default=".", help="folder for the timer run")
    parser.add_argument("--csv", help="copy of the figures as section,item,value rows")
    parser.add_argument("--tap", action="append", default=[],
                        help="instance pattern of the designed trunk, repeatable; its nets that feed a tree are taps")
    parser.add_argument("--corner", action="append", default=[], type=corner_spef,
                        help="CORNER=SPEF, repeatable: time the taps and block clock pins at that corner")
    parser.add_argument("--slice-clock", default="clk", help="clock whose register mean the block clock pins are held to")
    arguments = parser.parse_args()
    clocks = arguments.clock or ["clk"]

    faults = []
    notes = []
    lines = []
    rows = []
    try:
        design = Design(arguments.netlist)
        nets, registers, tree, gates, sinks, odd = trace_clock(design, clocks)
        sizes = read_lef_sizes(arguments.lef)
        scale, places, wires = read_def(arguments.def_file, set(nets))
    except (NetlistError, InputError, OSError) as error:
        print(f"FAIL {error}\nFAIL clock network")
        return 1

    flops = [name for name in design.masters if design.kind(name) == "flop"]
    unclocked = [name for name in flops if name not in registers]
    if not registers:
        faults.append(f"no register is clocked from {' or '.join(clocks)}")
    if unclocked:
        notes.append(f"{len(unclocked)} registers are not clocked from {' or '.join(clocks)}, first {unclocked[0]}")
    faults += odd[:5]
    per_clock = Counter(item["clock"] for item in registers.values())
    parts = [f"{clock} reaches {per_clock[clock]} registers" for clock in clocks]
    parts += [f"{len(gates)} clock gates", f"{len(tree)} tree buffers and inverters"]
    parts += [f"{count} {name}" for name, count in sorted(sinks.items()) if name not in ("register", "clock gate")]
    lines.append(f"{design.name}: " + ", ".join(parts))
    lines.append("")

    # registers behind each gate
    ungated = sum(1 for item in registers.values() if item["gate"] is None)
    behind = [len(item["registers"]) for item in gates.values()]
    empty = [name for name, item in gates.items() if not item["registers"]]
    nested = sum(1 for item in gates.values() if item["parent"] is not None)
    body = histogram(behind, GATE_BINS)
    lines += table("Registers behind each clock gate", ["registers", "gates"], body)
    lines += [f"Gated registers: {len(registers) - ungated}, ungated registers: {ungated}, gates behind another gate: "
              f"{nested}, gates with no register: {len(empty)}.", ""]
    rows += [("gate_registers", label, count) for label, count in body]
    rows += [("registers", "ungated", ungated), ("registers", "gated", len(registers) - ungated)]

    # enable duty
    if arguments.activity:
        try:
            activity = read_activity(arguments.activity)
        except (InputError, OSError) as error:
            faults.append(str(error))
            activity = {}
        duties = {}
        effective = {}
        for name in gates:
            enable = activity.get(f"{name}.ENA")
            clock_in = activity.get(f"{name}.CLK")
            clock_out = activity.get(f"{name}.GCLK")
            if enable is None or clock_in is None or clock_out is None:
                faults.append(f"no activity for the pins of {name}")
                continue
            duties[name] = enable[1]
            effective[name] = clock_out[0] / clock_in[0] if clock_in[0] else 0.0
        if duties:
            body = []
            enable_bins = histogram(list(duties.values()), DUTY_BINS, integer=False)
            passed_bins = histogram(list(effective.values()), DUTY_BINS, integer=False)
            for (label, count), (_, passed) in zip(enable_bins, passed_bins):
                body.append((label, count, passed))
            lines += table("Clock gate enable duty over the workload",
                           ["duty", "gates by ENA high time", "gates by GCLK edges / CLK edges"], body)
            weighted = sum(effective.get(item["gate"], 1.0) if item["gate"] else 1.0 for item in registers.values())
            lines += [f"Mean ENA duty {sum(duties.values()) / len(duties):.3f}. Clock edges that reach the registers: "
                      f"{100.0 * weighted / len(registers):.1f}% of ungated.", ""]
            rows += [("enable_duty", label, count) for label, count, _ in body]
            rows += [("register_clock_edges_pct", "all", round(100.0 * weighted / len(registers), 2))]
    else:
        notes.append("enable duty not measured: no activity file given")

    # tree depth
    depth = Counter(item["depth"] for item in registers.values())
    buffers = Counter(item["buffers"] for item in registers.values())
    body = [(level, depth[level], buffers[level]) for level in sorted(set(depth) | set(buffers))]
    lines += table("Clock tree levels from the clock port to each register",
                   ["cells", "registers (buffers and gates)", "registers (buffers only)"], body)
    rows += [("register_depth", level, depth[level]) for level in sorted(depth)]

    # tree cells by master
    masters = Counter(design.masters[name] for name in tree)
    gate_masters = Counter(design.masters[name] for name in gates)
    body = [(master, masters[master], threshold(master)) for master in sorted(masters)]
    body += [(master, gate_masters[master], threshold(master)) for master in sorted(gate_masters)]
    body.append(("total", sum(masters.values()) + sum(gate_masters.values()), ""))
    lines += table("Clock cells by master", ["master", "cells", "threshold"], body)
    memory_buffers = sum(1 for name in tree if "_clock_buffer" in name)
    lines += [f"Of the {len(tree)} tree cells, {memory_buffers} are named *_clock_buffer.", ""]
    rows += [("clock_master", master, count) for master, count in sorted((masters + gate_masters).items())]

    # sinks per leaf driver
    clusters = [record["sinks"] for net, record in nets.items() if not record["tree_loads"] and record["sinks"]]
    body = histogram(clusters, CLUSTER_BINS)
    lines += table("Sinks per leaf driver", ["sinks", "drivers"], body)
    if clusters:
        lines += [f"Leaf drivers: {len(clusters)}, mean {sum(clusters) / len(clusters):.1f} sinks, largest {max(clusters)}.", ""]
    rows += [("cluster", label, count) for label, count in body]

    # wire by level
    totals = {level: Counter() for level in NET_LEVELS}
    counts = Counter()
    unrouted = []
    for net in nets:
        level = net_level(design, nets, net)
        counts[level] += 1
        if net not in wires or not wires[net]:
            if net not in clocks or net in wires:
                unrouted.append(net)
            continue
        totals[level].update(wires[net])
    if unrouted:
        faults.append(f"{len(unrouted)} clock nets have no routed wire in the DEF, first {unrouted[0]}")
    layers = sorted({layer for level in NET_LEVELS for layer in totals[level]}, key=lambda name: (len(name), name))
    body = []
    for level in NET_LEVELS:
        length = sum(totals[level].values()) / scale
        body.append([level, counts[level], f"{length:.0f}"] + [f"{totals[level][layer] / scale:.0f}" for layer in layers])
    all_length = sum(sum(totals[level].values()) for level in NET_LEVELS) / scale
    body.append(["total", sum(counts.values()), f"{all_length:.0f}"]
                + [f"{sum(totals[level][layer] for level in NET_LEVELS) / scale:.0f}" for layer in layers])
    lines += table("Clock wire by level (um)", ["level", "nets", "length"] + layers, body)
    lines += ["Trunk nets drive tree buffers, leaf nets drive only sinks, and gated nets lie behind a clock gate.", ""]
    rows += [("wire_um", row[0], row[2]) for row in body]

    # gate distance from its registers
    def centre(name):
        master, x, y, orient = places[name]
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / scale + width / 2, y / scale + height / 2

    missing = [name for name in list(gates) + list(registers) if name not in places]
    if missing:
        faults.append(f"{len(missing)} clock gates and registers are not placed in the DEF, first {missing[0]}")
    unsized = sorted({places[name][0] for name in list(gates) + list(registers) if name in places} - set(sizes))
    if unsized:
        notes.append("distances from cell origins, no LEF size for " + ", ".join(unsized[:3]))
    distances = {}
    for name, item in gates.items():
        members = [member for member in item["registers"] if member in places]
        if not members or name not in places:
            continue
        points = [centre(member) for member in members]
        middle = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        gate_x, gate_y = centre(name)
        spread = sum(abs(point[0] - middle[0]) + abs(point[1] - middle[1]) for point in points) / len(points)
        distances[name] = (abs(gate_x - middle[0]) + abs(gate_y - middle[1]), len(members), spread)
    body = histogram([item[0] for item in distances.values()], DISTANCE_BINS, " um", integer=False)
    lines += table("Clock gate distance from the centroid of its registers (Manhattan)", ["distance", "gates"], body)
    rows += [("gate_distance", label, count) for label, count in body]
    farthest = sorted(distances.items(), key=lambda entry: -entry[1][0])[:5]
    if farthest:
        body = [(name, f"{item[0]:.1f}", item[1], f"{item[2]:.1f}") for name, item in farthest]
        lines += table("Farthest clock gates", ["gate", "distance um", "registers", "mean register spread um"], body)

    # clock slews at SS
    if arguments.spef and arguments.sdc:
        try:
            os.makedirs(arguments.workdir, exist_ok=True)
            workdir = tempfile.mkdtemp(prefix="clock_slew_", dir=arguments.workdir)
            slews = measure_slew(design, registers, arguments, workdir)
            values = [slews[name] for name in registers]
            body = histogram(values, SLEW_BINS, " ps", integer=False)
            lines += table("Slew at the register clock pins, SS corner", ["slew", "registers"], body)
            lines += [f"Worst {max(values):.1f} ps, mean {sum(values) / len(values):.1f} ps.", ""]
            rows += [("slew_ss", label, count) for label, count in body]
        except (InputError, OSError, subprocess.TimeoutExpired) as error:
            faults.append(str(error))
    else:
        notes.append("clock slews not timed: give --spef and --sdc")

    # taps of the trunk at each corner
    if arguments.tap:
        if not arguments.corner or not arguments.sdc:
            faults.append("taps need --corner and --sdc")
        else:
            try:
                os.makedirs(arguments.workdir, exist_ok=True)
                workdir = tempfile.mkdtemp(prefix="clock_taps_", dir=arguments.workdir)
                lines += tap_figures(design, nets, registers, arguments, workdir, faults, rows)
            except (InputError, OSError, subprocess.TimeoutExpired) as error:
                faults.append(str(error))

    # power by class
    if arguments.power:
        try:
            power = read_power(arguments.power)
            lines += power_split(design, power, tree, gates, arguments.report, faults, rows)
        except (InputError, OSError, ValueError, KeyError) as error:
            faults.append(str(error))

    lines += [f"Note: {note}." for note in notes]
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("FAIL clock network" if faults else "PASS clock network")
    print("\n".join(lines))
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["section", "item", "value"])
            writer.writerows(rows)
    return 1 if faults else 0


def power_split(design, power, tree, gates, report, faults, rows):
    classes = {name: Counter() for name in POWER_CLASSES}
    cells = Counter()
    missing = [name for name in design.masters if name not in power]
    extra = [name for name in power if name not in design.masters]
    if missing:
        faults.append(f"{len(missing)} instances of the netlist are not in the power table, first {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} instances of the power table are not in the netlist, first {extra[0]}")
    for name, (master, values) in power.items():
        if name not in design.masters:
            continue
        kind = design.kind(name)
        if name in tree:
            group = "clock tree buffers"
        elif kind == "gate":
            group = "clock gates"
        elif kind == "flop":
            group = "registers"
        elif kind == "hold":
            group = "hold cells"
        elif kind == "sram":
            group = "SRAM macros"
        elif kind == "block":
            group = "hardened partitions"
        elif re.match(r"(FILLER|DECAP|TAPCELL)", master):
            group = "fill, decap and tap"
        else:
            group = "other logic"
        cells[group] += 1
        classes[group].update({"internal": values[0], "switching": values[1], "leakage": values[2], "total": values[3]})
    whole = sum(classes[name]["total"] for name in POWER_CLASSES)
    body = []
    for name in POWER_CLASSES:
        if name == "hardened partitions" and not cells[name]:
            continue
        item = classes[name]
        body.append((name, cells[name], f"{item['internal'] * 1e3:.3f}", f"{item['switching'] * 1e3:.3f}",
                     f"{item['leakage'] * 1e3:.3f}", f"{item['total'] * 1e3:.3f}",
                     f"{100.0 * item['total'] / whole:.1f}" if whole else "-"))
        rows.append(("power_mw", name, round(item["total"] * 1e3, 4)))
    body.append(("total", sum(cells.values()), "", "", "", f"{whole * 1e3:.3f}", "100.0"))
    lines = table("Power by class (mW)", ["class", "cells", "internal", "switching", "leakage", "total", "%"], body)

    if report:
        with open(report) as handle:
            figures = json.load(handle)["figures"]
        mine = {
            "clock_power_mw": classes["clock tree buffers"]["total"] + classes["clock gates"]["total"],
            "sequential_power_mw": classes["registers"]["total"],
            "combinational_power_mw": classes["hold cells"]["total"] + classes["other logic"]["total"]
            + classes["fill, decap and tap"]["total"],
            "macro_power_mw": classes["SRAM macros"]["total"] + classes["hardened partitions"]["total"],
            "power_mw": whole,
        }
        body = []
        for key, value in mine.items():
            if key not in figures:
                faults.append(f"{report} has no figure {key}")
                continue
            reported = float(figures[key])
            body.append((key, f"{reported:.3f}", f"{value * 1e3:.3f}", f"{value * 1e3 - reported:+.3f}"))
            if key in CHECKED_TOTALS and abs(value * 1e3 - reported) > max(0.01, 0.01 * abs(reported)):
                faults.append(f"{key}: the classes give {value * 1e3:.3f} mW, the sign-off reports {reported:.3f}")
        lines += table("Power against the sign-off totals (mW)", ["figure", "sign-off", "classes", "difference"], body)
        macros = cells["SRAM macros"] + cells["hardened partitions"]
        if macros and "macro_power_mw" in figures:
            extra = float(figures["macro_power_mw"]) - mine["macro_power_mw"] * 1e3
            lines += [f"The sign-off macro figure exceeds the instance table by {extra:.3f} mW, or {extra / macros:.3f} mW "
                      f"for each of the {macros} macro and partition instances. The sign-off adds that power to what "
                      "the instance table holds, so only the clock, sequential and combinational totals are compared.", ""]
    return lines


if __name__ == "__main__":
    sys.exit(main())
