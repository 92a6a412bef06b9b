#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)(\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*\()", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
FAULTS = ("cut", "loop", "enable", "gate", "plain", "noreset")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def statement_span(text, name):
    # the text of one instance, from its master name to its semicolon
    for match in INSTANCE.finditer(text):
        found = match.group(4)
        if (found[1:] if found.startswith("\\") else found) == name:
            end = text.index(";", match.end())
            return match.start(2), end + 1
    raise scan_chains.NetlistError(f"instance {name} not found")


def set_pin(text, name, pin, value):
    start, end = statement_span(text, name)
    body = text[start:end]
    pattern = re.compile(r"\." + re.escape(pin) + r"\s*\((?:[^()]*)\)")
    if not pattern.search(body):
        raise scan_chains.NetlistError(f"{name} has no pin {pin}")
    body = pattern.sub(lambda _: f".{pin}({value})", body, count=1)
    return text[:start] + body + text[end:]


def drop_pins(text, name, pins, master):
    start, end = statement_span(text, name)
    body = text[start:end]
    for pin in pins:
        body = re.sub(r",?\s*\." + re.escape(pin) + r"\s*\((?:[^()]*)\)", "", body, count=1)
    body = re.sub(r"^[A-Za-z_][A-Za-z0-9_]*", master, body)
    return text[:start] + body + text[end:]


def net_text(net):
    match = re.fullmatch(r"(.*)\[(\d+)\]", net)
    if match and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", match.group(1)):
        return net
    return escaped(net)


def port_flop(level, port):
    # the scan flop behind an output port, through buffers and inverters
    net = level.find(port)
    while net in level.driver:
        instance, pin = level.driver[net]
        kind = level.kind(instance)
        if kind == "scan":
            return instance
        if kind not in ("buffer", "inverter"):
            break
        net = level.net(instance, "A")
    raise scan_chains.NetlistError(f"no flop drives {port} through buffers")


def inject(text, kind, argument, netlist, top, block):
    chains, _, faults, level = scan_chains.analyse(netlist, top, *(block or (None, None)))
    if faults:
        raise scan_chains.NetlistError(f"{netlist} must trace cleanly before a fault is put in: {faults[0]}")
    if kind == "noreset":
        flop = port_flop(level, argument)
        return set_pin(text, flop, "D", net_text(level.net(flop, "QN"))), f"{flop} takes D from its own QN"
    chain = int(argument)
    members = chains[chain]["members"]
    if len(members) < 24:
        raise scan_chains.NetlistError(f"chain {chain} holds {len(members)} flops of its own, too few for a fault")
    victim = members[len(members) // 2]
    if kind == "cut":
        return set_pin(text, victim, "SI", "1'b0"), f"{victim} takes SI from a constant"
    if kind == "loop":
        later = members[len(members) // 2 + 10]
        return set_pin(text, victim, "SI", net_text(level.net(later, "QN"))), f"{victim} takes SI from {later}"
    if kind == "enable":
        return set_pin(text, victim, "SE", "1'b0"), f"{victim} has SE tied low"
    if kind == "plain":
        return drop_pins(text, victim, ("SE", "SI"), "DFFHQNx1_ASAP7_75t_R"), f"{victim} is a plain flop"
    if kind == "gate":
        for member in members:
            net = level.net(member, "CLK")
            while net in level.driver and level.kind(level.driver[net][0]) in ("buffer", "inverter"):
                net = level.net(level.driver[net][0], "A")
            if net in level.driver and level.kind(level.driver[net][0]) == "gate":
                gate = level.driver[net][0]
                return set_pin(text, gate, "SE", "1'b0"), f"clock gate {gate} of {member} has SE tied low"
        raise scan_chains.NetlistError(f"no flop of chain {chain} sits behind a clock gate")
    raise scan_chains.NetlistError(f"unknown fault {kind}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist for gate-level simulation.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="files whose modules the netlist may use")
    parser.add_argument("--block", nargs=2, metavar=("NETLIST", "MODULE"),
                        help="netlist and module of a hardened block that the netlist instantiates")
    parser.add_argument("--fault", nargs=2, metavar=("KIND", "WHERE"),
                        help=f"one of {', '.join(FAULTS)}, with a chain number or, for noreset, an output port")
    arguments = parser.parse_args()
    try:
        try:
            with open(arguments.netlist) as handle:
                text = handle.read()
        except OSError as error:
            raise scan_chains.NetlistError(f"cannot read {arguments.netlist}: {error.strerror}")
        if arguments.fault:
            text, note = inject(text, *arguments.fault, arguments.netlist, arguments.top, arguments.block)
            print(f"fault: {note}")

        # The kit gives behavioural models of its RVT cells only. The LVT and SLVT cells have the same
        # functions and pins, so the copy names the RVT cell.
        text, renamed = re.subn(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)(?:SL|L)(\s)", r"\1R\2", text, flags=re.M)

        known = set()
        for path in arguments.models + ([arguments.block[0]] if arguments.block else []):
            try:
                with open(path) as handle:
                    known.update(MODULE.findall(handle.read()))
            except OSError as error:
                raise scan_chains.NetlistError(f"cannot read {path}: {error.strerror}")
        masters = {match.group(2) for match in INSTANCE.finditer(text)} - {"module", "input", "output", "inout", "wire", "assign"}
        missing = sorted(masters - known)
        if missing:
            raise scan_chains.NetlistError(f"no model for {', '.join(missing[:8])}")
        with open(arguments.output, "w") as handle:
            handle.write(text)
        print(f"{arguments.output}: {renamed} cells renamed to RVT, {len(masters)} masters, all modelled")
    except scan_chains.NetlistError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
