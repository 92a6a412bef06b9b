#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

import numpy

UNITS = {"S": 1e12, "MS": 1e9, "US": 1e6, "NS": 1e3, "PS": 1.0, "FS": 1e-3,
         "F": 1e15, "MF": 1e12, "UF": 1e9, "NF": 1e6, "PF": 1e3, "FF": 1.0,
         "OHM": 1.0, "KOHM": 1e3, "HENRY": 1.0, "MH": 1e-3, "UH": 1e-6}


class Fault(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Net:
    __slots__ = ("name", "total_cap", "ground_cap", "coupling_cap", "loads", "delay", "path_res",
                 "total_res", "resistors", "unreached", "loop")


class SpefReader:
    """Reads one SPEF and reduces every net to its wire delay and capacitance as it goes."""

    def __init__(self, path):
        self.path = Path(path)
        self.names = {}
        self.nets = {}
        self.pins = {}
        self.units = {}
        self.line_number = 0

    def fail(self, text):
        raise Fault(f"{self.path}:{self.line_number}: {text}")

    def name(self, token):
        if token.startswith("*") and token[1:].isdigit():
            if token not in self.names:
                self.fail(f"{token} is not in the name map")
            return self.names[token]
        return unescape(token)

    def node(self, token):
        # an instance pin or net node (*12:A, *12:4) keeps its suffix; a port is a bare name
        head, colon, tail = token.partition(":")
        return self.name(head) + (colon + tail if colon else "")

    def read(self):
        if not self.path.is_file():
            raise Fault(f"no file {self.path}")
        section = None
        net = None
        with open(self.path) as stream:
            for line in stream:
                self.line_number += 1
                try:
                    words = line.split()
                    if not words or words[0].startswith("//"):
                        continue
                    key = words[0]
                    if key == "*D_NET":
                        if net is not None:
                            self.fail(f"*D_NET {net['name']} has no *END")
                        if len(words) != 3:
                            self.fail("a *D_NET line needs a name and a capacitance")
                        net = {"name": self.name(words[1]), "total": float(words[2]) * self.cap_scale,
                               "pins": {}, "caps": [], "res": []}
                        section = "CONN"
                    elif key == "*END":
                        if net is None:
                            self.fail("*END outside a net")
                        self.finish(net)
                        net = None
                        section = None
                    elif key in ("*CONN", "*CAP", "*RES"):
                        if net is None:
                            self.fail(f"{key} outside a net")
                        section = key[1:]
                    elif key in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                        if net is not None:
                            self.fail(f"{key} inside net {net['name']}")
                        section = key[1:]
                    elif key in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                        if len(words) != 3 or words[2].upper() not in UNITS:
                            self.fail(f"unknown unit {' '.join(words[1:])}")
                        self.units[key[1:]] = float(words[1]) * UNITS[words[2].upper()]
                    elif key in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION",
                                 "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
                        if net is not None:
                            self.fail(f"{key} inside net {net['name']}")
                    elif section == "NAME_MAP" and len(words) == 2 and key.startswith("*"):
                        self.names[key] = unescape(words[1])
                    elif section == "PORTS" and len(words) >= 2:
                        pass
                    elif section == "CONN" and key in ("*P", "*I") and len(words) >= 3:
                        net["pins"][self.node(words[1])] = (key, words[2])
                    elif section == "CAP" and len(words) in (3, 4) and words[0].isdigit():
                        if len(words) == 3:
                            net["caps"].append((self.node(words[1]), None, float(words[2])))
                        else:
                            net["caps"].append((self.node(words[1]), self.node(words[2]), float(words[3])))
                    elif section == "RES" and len(words) == 4 and words[0].isdigit():
                        net["res"].append((self.node(words[1]), self.node(words[2]), float(words[3])))
                    else:
                        self.fail(f"unread line in section {section}: {line.strip()}")
                except ValueError:
                    self.fail(f"unread number in: {line.strip()}")
        if net is not None:
            self.fail(f"the file ends inside net {net['name']}")
        if not self.nets:
            self.fail("no *D_NET")
        return self

    @property
    def cap_scale(self):
        if "C_UNIT" not in self.units or "R_UNIT" not in self.units:
            self.fail("a net comes before *C_UNIT and *R_UNIT")
        return self.units["C_UNIT"]

    def finish(self, raw):
        cap_scale = self.units["C_UNIT"]
        res_scale = self.units["R_UNIT"]
        name = raw["name"]
        own = name + ":"
        pins = raw["pins"]
        node_cap = defaultdict(float)
        ground = coupling = 0.0
        for first, second, value in raw["caps"]:
            value *= cap_scale
            if second is None:
                ground += value
                node_cap[first] += value
            else:
                coupling += value
                mine = second if (second in pins or second.startswith(own)) and not (
                    first in pins or first.startswith(own)) else first
                node_cap[mine] += value

        drivers = [pin for pin, (kind, direction) in pins.items()
                   if (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I")]
        loads = [pin for pin, (kind, direction) in pins.items()
                 if (kind == "*I" and direction == "I") or (kind == "*P" and direction == "O")]
        net = Net()
        net.name = name
        net.total_cap = raw["total"]
        net.ground_cap = ground
        net.coupling_cap = coupling
        net.loads = len(loads)
        net.resistors = len(raw["res"])
        net.total_res = sum(value for _, _, value in raw["res"]) * res_scale
        net.delay = net.path_res = None
        net.unreached = 0
        net.loop = False
        if drivers and loads:
            net.delay, net.path_res, net.unreached, net.loop = elmore(drivers[0], loads, raw["res"], res_scale, node_cap)
        if abs(ground + coupling - net.total_cap) > 1e-3 * max(net.total_cap, 1e-3):
            self.fail(f"net {name}: its capacitances add up to {ground + coupling:.4f} fF, not {net.total_cap:.4f}")
        self.nets[name] = net
        self.pins[name] = tuple(pins)


def elmore(driver, loads, resistors, res_scale, node_cap):
    """Worst Elmore delay (ps) over the loads, the resistance from the driver to that load, how many
    loads the resistors do not reach, and whether they form a loop. Capacitance in fF, resistance in ohm."""
    if not resistors:
        return 0.0, 0.0, 0, False
    index = {}
    for first, second, _ in resistors:
        index.setdefault(first, len(index))
        index.setdefault(second, len(index))
    index.setdefault(driver, len(index))
    size = len(index)
    neighbours = [[] for _ in range(size)]
    for first, second, value in resistors:
        a, b = index[first], index[second]
        neighbours[a].append((b, value * res_scale))
        neighbours[b].append((a, value * res_scale))
    caps = [0.0] * size
    for node, value in node_cap.items():
        if node in index:
            caps[index[node]] += value
    root = index[driver]

    # breadth-first order from the driver; more resistors than a tree has make a loop
    parent = [-1] * size
    parent_res = [0.0] * size
    seen = [False] * size
    seen[root] = True
    order = [root]
    for node in order:
        for other, value in neighbours[node]:
            if not seen[other]:
                seen[other] = True
                parent[other] = node
                parent_res[other] = value
                order.append(other)
    inside = sum(1 for first, second, _ in resistors if seen[index[first]])
    loop = inside > len(order) - 1
    if loop:
        delays, path = mesh_delays(root, neighbours, caps, seen)
    else:
        downstream = caps[:]
        for node in reversed(order[1:]):
            downstream[parent[node]] += downstream[node]
        delays = [0.0] * size
        path = [0.0] * size
        for node in order[1:]:
            delays[node] = delays[parent[node]] + parent_res[node] * downstream[node] * 1e-3
            path[node] = path[parent[node]] + parent_res[node]
    worst = (0.0, 0.0)
    unreached = 0
    for load in loads:
        at = index.get(load)
        if at is None or not seen[at]:
            unreached += 1
            continue
        worst = max(worst, (delays[at], path[at]))
    return worst[0], worst[1], unreached, loop


def mesh_delays(root, neighbours, caps, reached):
    """First moment of an RC network with loops: the transfer resistances times the node capacitances.
    The path resistance is then the driving-point resistance of the node."""
    nodes = [node for node in range(len(neighbours)) if reached[node] and node != root]
    position = {node: at for at, node in enumerate(nodes)}
    conductance = numpy.zeros((len(nodes), len(nodes)))
    for node in nodes:
        a = position[node]
        for other, value in neighbours[node]:
            # a zero-ohm resistor is taken as a milliohm, so the mesh stays solvable
            value = max(value, 1e-3)
            conductance[a, a] += 1.0 / value
            if other in position:
                conductance[a, position[other]] -= 1.0 / value
    resistance = numpy.linalg.inv(conductance)
    cap = numpy.array([caps[node] for node in nodes])
    delay = resistance @ cap * 1e-3
    size = len(neighbours)
    delays = [0.0] * size
    path = [0.0] * size
    for node in nodes:
        delays[node] = float(delay[position[node]])
        path[node] = float(resistance[position[node], position[node]])
    return delays, path



# net classes, first match wins
def top_class(net, pins, length):
    if net.startswith("clknet_leaf_"):
        return "clock leaf"
    if net.startswith("clknet_") or net in ("clk", "pclk") or any(pin.endswith(":GCLK") for pin in pins):
        return "clock trunk"
    if any(re.match(r"u_slice\d+:", pin) for pin in pins):
        return "slice to top"
    if length > 100.0:
        return "signal over 100 um"
    return "signal up to 100 um"


def slice_class(net, pins, length):
    if net.startswith("clknet_") or net == "clk" or any(pin.endswith(":GCLK") for pin in pins):
        return "clock"
    return "signal"


LEVELS = {
    "siargaon_dir": (top_class, ["clock trunk", "clock leaf", "slice to top", "signal over 100 um"],
                     ["signal up to 100 um"]),
    "dir_slice": (slice_class, ["clock", "signal"], []),
}


def read_lengths(path):
    lengths = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["net", "length_um"]:
            raise Fault(f"{path}:1: not a net length table")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                lengths[fields[0]] = float(fields[1])
                if len(fields) != 2:
                    raise ValueError
            except (ValueError, IndexError):
                raise Fault(f"{path}:{number}: unread row {line.strip()!r}")
    if not lengths:
        raise Fault(f"{path}: no net")
    return lengths


def compare_nets(level, flow, signoff, lengths, pins_of, missing_limit):
    classify, required, extra = LEVELS[level]
    rows = []
    missing = []
    timed = lambda net: net.delay is not None
    for name in sorted(set(flow.nets) | set(signoff.nets)):
        ours, theirs = flow.nets.get(name), signoff.nets.get(name)
        if ours is None or theirs is None:
            present = ours or theirs
            if timed(present):
                missing.append((name, "flow" if ours is None else "sign-off"))
            continue
        if not timed(ours) and not timed(theirs):
            continue
        if timed(ours) != timed(theirs):
            missing.append((name, "a driver or load in the flow" if not timed(ours) else "a driver or load in sign-off"))
            continue
        if name not in lengths:
            raise Fault(f"net {name} has no routed length in the layout's table")
        length = lengths[name]
        rows.append({
            "net": name,
            "class": classify(name, pins_of.get(name, ()), length),
            "length_um": length,
            "loads": theirs.loads,
            "flow_delay_ps": ours.delay,
            "signoff_delay_ps": theirs.delay,
            "delay_diff_ps": ours.delay - theirs.delay,
            "flow_path_res_ohm": ours.path_res,
            "signoff_path_res_ohm": theirs.path_res,
            "flow_cap_ff": ours.total_cap,
            "signoff_cap_ff": theirs.total_cap,
            "cap_diff_pct": 100.0 * (ours.total_cap - theirs.total_cap) / theirs.total_cap if theirs.total_cap else 0.0,
            "flow_coupling_ff": ours.coupling_cap,
            "signoff_coupling_ff": theirs.coupling_cap,
            "flow_resistors": ours.resistors,
            "signoff_resistors": theirs.resistors,
        })
    unreached = sum(net.unreached for net in flow.nets.values()) + sum(net.unreached for net in signoff.nets.values())
    if unreached:
        raise Fault(f"{unreached} loads have no resistive path from their driver")
    if len(missing) > missing_limit * len(rows):
        for name, side in missing[:20]:
            print(f"net {name} lacks {side}" if side.startswith("a ") else f"net {name} is missing from the {side} SPEF")
        raise Fault(f"{len(missing)} timed nets are in one SPEF only, more than {missing_limit:.2%} of {len(rows)}")
    classes = {}
    for name in required + extra:
        members = [row for row in rows if row["class"] == name]
        if not members and name in required:
            raise Fault(f"no net of class '{name}'")
        if members:
            classes[name] = members
    return rows, classes, missing


def net_summary(members):
    worst = max(members, key=lambda row: abs(row["delay_diff_ps"]))
    path_diffs = [100.0 * (row["flow_path_res_ohm"] - row["signoff_path_res_ohm"]) / row["signoff_path_res_ohm"]
                  for row in members if row["signoff_path_res_ohm"] > 0]
    return {
        "nets": len(members),
        "signoff_delay": statistics.fmean(row["signoff_delay_ps"] for row in members),
        "mean_diff": statistics.fmean(row["delay_diff_ps"] for row in members),
        "worst_diff": worst["delay_diff_ps"],
        "worst_net": worst["net"],
        "cap_diff": statistics.fmean(row["cap_diff_pct"] for row in members),
        "res_diff": statistics.fmean(path_diffs) if path_diffs else 0.0,
    }


# sign-off's timing facts: slack rows and the reference register of each clock
SIGNOFF_KINDS = {"sdc", "call", "cell", "cell_arc", "macro_pin", "port", "register", "sink", "width", "slack",
                 "reference", "nearest", "worst", "clock", "loaded", "end"}


def read_signoff_timing(path, wanted):
    ends = {}
    references = {}
    finished = False
    if not Path(path).is_file():
        raise Fault(f"no file {path}")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in SIGNOFF_KINDS or finished:
                raise Fault(f"{path}:{number}: unread row {line.strip()[:120]!r}")
            if kind == "end":
                finished = True
            elif kind == "reference":
                if len(fields) != 4:
                    raise Fault(f"{path}:{number}: unread reference row {line.strip()!r}")
                references[fields[1]] = fields[2]
            elif kind == "slack":
                try:
                    side, check, _, slack, endpoint, startpoint = fields[1:]
                    slack = float(slack) * 1e3
                except ValueError:
                    raise Fault(f"{path}:{number}: unread slack row {line.strip()!r}")
                if side not in ("max", "min") or check not in ("setup", "hold", "output setup", "output hold"):
                    raise Fault(f"{path}:{number}: unread slack row {line.strip()!r}")
                if side == wanted and (endpoint not in ends or slack < ends[endpoint][0]):
                    ends[endpoint] = (slack, startpoint)
    if not finished:
        raise Fault(f"{path}: no end row, so the table is cut short")
    if not ends:
        raise Fault(f"{path}: no {wanted} slack")
    return ends, references


def read_flow_timing(path):
    ends = {"SS": {}, "FF": {}}
    references = {}
    if not Path(path).is_file():
        raise Fault(f"no file {path}")
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["kind", "corner", "check", "endpoint", "slack_ps"]:
            raise Fault(f"{path}:1: not an endpoint slack table")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                kind, corner, check, endpoint, slack = fields
                if kind == "reference":
                    references[check] = endpoint
                    continue
                if kind != "slack" or (corner, check) not in (("SS", "setup"), ("FF", "hold")):
                    raise ValueError
                slack = float(slack)
            except ValueError:
                raise Fault(f"{path}:{number}: unread row {line.strip()!r}")
            table = ends[corner]
            table[endpoint] = min(slack, table.get(endpoint, slack))
    for corner, table in ends.items():
        if not table:
            raise Fault(f"{path}: no slack at {corner}")
    return ends, references


def is_port(name):
    return "/" not in name


def compare_slack(flow_ends, signoff_ends, count, check):
    worst = sorted(signoff_ends.items(), key=lambda item: item[1][0])[:count]
    rows = []
    for endpoint, (slack, startpoint) in worst:
        if endpoint not in flow_ends:
            raise Fault(f"endpoint {endpoint} has no {check} slack in the layout session")
        rows.append({
            "check": check,
            "endpoint": endpoint,
            "startpoint": startpoint,
            "path": "port" if is_port(endpoint) or is_port(startpoint) else "register",
            "flow_slack_ps": flow_ends[endpoint],
            "signoff_slack_ps": slack,
            "slack_diff_ps": flow_ends[endpoint] - slack,
        })
    return rows


def slack_summary(rows, tolerance):
    if not rows:
        return None
    worst = max(rows, key=lambda row: abs(row["slack_diff_ps"]))
    return {
        "paths": len(rows),
        "mean": statistics.fmean(row["slack_diff_ps"] for row in rows),
        "worst": worst["slack_diff_ps"],
        "worst_end": worst["endpoint"],
        "within": sum(1 for row in rows if abs(row["slack_diff_ps"]) <= tolerance),
    }


def rst_table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def write_csv(path, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in row.items()})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--lengths", required=True, help="net length table of the layout session")
    parser.add_argument("--flow-slack", required=True, help="endpoint slack table of the layout session")
    parser.add_argument("--signoff-setup", required=True, help="sign-off's timing table at SS")
    parser.add_argument("--signoff-hold", required=True, help="sign-off's timing table at FF")
    parser.add_argument("--worst", type=int, default=200)
    parser.add_argument("--hold-tolerance", type=float, default=5.0)
    parser.add_argument("--setup-tolerance", type=float, default=10.0)
    parser.add_argument("--missing-limit", type=float, default=0.001,
                        help="share of timed nets that may be in one SPEF only")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--net-csv", required=True)
    parser.add_argument("--slack-csv", required=True)
    args = parser.parse_args()

    try:
        report(args)
    except (Fault, OSError) as error:
        print(f"FAIL {args.level}: {error}")
        return 1
    return 0


def report(args):
    flow = SpefReader(args.flow_spef).read()
    signoff = SpefReader(args.signoff_spef).read()
    lengths = read_lengths(args.lengths)
    pins_of = {**flow.pins, **signoff.pins}
    rows, classes, missing = compare_nets(args.level, flow, signoff, lengths, pins_of, args.missing_limit)

    signoff_setup, signoff_ss_refs = read_signoff_timing(args.signoff_setup, "max")
    signoff_hold, signoff_ff_refs = read_signoff_timing(args.signoff_hold, "min")
    flow_ends, flow_refs = read_flow_timing(args.flow_slack)
    slack_rows = (compare_slack(flow_ends["FF"], signoff_hold, args.worst, "hold")
                  + compare_slack(flow_ends["SS"], signoff_setup, args.worst, "setup"))

    write_csv(args.net_csv, rows)
    write_csv(args.slack_csv, slack_rows)

    lines = []
    net_rows = []
    for name, members in classes.items():
        summary = net_summary(members)
        net_rows.append([name, f"{summary['nets']:,}", f"{summary['signoff_delay']:.2f}", f"{summary['mean_diff']:+.2f}",
                         f"{summary['worst_diff']:+.2f}", f"{summary['res_diff']:+.1f}", f"{summary['cap_diff']:+.1f}"])
    lines.append(rst_table(["class", "nets", "mean sign-off delay (ps)", "mean diff (ps)", "worst diff (ps)",
                            "resistance diff (%)", "capacitance diff (%)"], net_rows))
    lines.append("")
    untimed = [sum(1 for net in reader.nets.values() if net.delay is None) for reader in (flow, signoff)]
    loops = [sum(1 for net in reader.nets.values() if net.loop) for reader in (flow, signoff)]
    lines.append(f"Wire delay is the Elmore delay from the driver to its worst load over each SPEF's own RC "
                 f"network, with coupling capacitance taken to ground and pin capacitance not included. "
                 f"The differences are the layout flow's extraction minus sign-off's, as means over the nets "
                 f"of a class, and resistance is that of the path from the driver to the worst load. "
                 f"Nets without a driver or a load are left out ({untimed[0]} in the flow's SPEF, "
                 f"{untimed[1]} in sign-off's). {len(missing)} timed nets are in one SPEF only, against a limit of "
                 f"{args.missing_limit:.1%}. Resistor loops were solved in {loops[0]} and {loops[1]} nets.")
    lines.append("")
    slack_table = []
    for check, tolerance in (("hold", args.hold_tolerance), ("setup", args.setup_tolerance)):
        corner = "FF" if check == "hold" else "SS"
        for path in ("register", "port"):
            summary = slack_summary([row for row in slack_rows if row["check"] == check and row["path"] == path], tolerance)
            if summary is None:
                slack_table.append([f"{check} at {corner}", path, "0", "", "", ""])
                continue
            slack_table.append([f"{check} at {corner}", path, str(summary["paths"]), f"{summary['mean']:+.2f}",
                                f"{summary['worst']:+.2f}", f"{summary['within']} within {tolerance:g} ps"])
    lines.append(rst_table(["check", "path", "endpoints", "mean diff (ps)", "worst diff (ps)", "matched"], slack_table))
    lines.append("")
    lines.append(f"The endpoints are sign-off's {args.worst} worst of each check, and the difference is the layout "
                 f"session's slack minus sign-off's. A port path starts or ends at a port of the level.")
    lines.append("")
    reference_rows = []
    for clock in sorted(set(flow_refs) | set(signoff_ss_refs) | set(signoff_ff_refs)):
        reference_rows.append([clock, flow_refs.get(clock, "none"), signoff_ss_refs.get(clock, "none"),
                               signoff_ff_refs.get(clock, "none")])
    lines.append(rst_table(["clock", "layout session (SS and FF)", "sign-off SS", "sign-off FF"], reference_rows))
    text = "\n".join(lines) + "\n"
    Path(args.rst).write_text(text)
    print(text)


if __name__ == "__main__":
    sys.exit(main())
