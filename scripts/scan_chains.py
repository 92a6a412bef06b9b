#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


def cell_kind(master, block):
    if master == block:
        return "block"
    base = VT_SUFFIX.sub("", master)
    if base.startswith("SDFH"):
        return "scan"
    if re.match(r"(DFF|SDFL|DHL|DLL|ASYNC)", base):
        return "plain"
    if re.match(r"(BUF|HB)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    return "logic"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction[port] == direction for bit in self.bits(port)]


class Parser:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' near token {self.position}, found '{token}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            raise NetlistError(f"{self.path}: expected a name, found '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.name())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                module.assigns.extend(zip(target, source))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.name()
            if span is not None:
                module.ranges[name] = span
            if kind != "wire":
                module.direction[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.peek().isdigit() and self.peek(1) == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if "'" in token:
            self.take()
            width, value = token.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "o": 8, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            size = int(width) if width else 32
            if re.search(r"[xXzZ?]", digits):
                return ["1'bx"] * size
            number = int(digits, base)
            return [f"1'b{(number >> i) & 1}" for i in range(size - 1, -1, -1)]
        name = self.name()
        if self.peek() == "[":
            if self.peek(2) == ":":
                msb, lsb = self.range()
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("[")
            index = self.number()
            self.take("]")
            return [f"{name}[{index}]"]
        return module.bits(name)

    def instance(self, module):
        master = self.name()
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameterized instance of {master} is not supported")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        module.instances[name] = (master, pins)


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    return Parser(text, path).modules()


class Level:
    def __init__(self, module, block=None):
        self.module = module
        self.block = block
        self.alias = {}
        for target, source in module.assigns:
            self.join(target, source)
        self.loads = {}
        self.driver = {}
        self.pin_net = {}
        for name, (master, pins) in module.instances.items():
            kind = cell_kind(master, block.name if block else None)
            for pin, bits in pins.items():
                if kind == "block":
                    names = block.bits(pin)
                    if len(names) != len(bits):
                        raise NetlistError(f"{name}.{pin}: {len(bits)} bits for a port of {len(names)}")
                    output = block.direction.get(pin) == "output"
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                    output = pin in OUTPUT_PINS or (pin == "rd_out")
                for pin_bit, net in zip(names, bits):
                    net = self.find(net)
                    self.pin_net[(name, pin_bit)] = net
                    if output:
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        self.output_ports = {}
        for bit in module.port_bits("output"):
            self.output_ports.setdefault(self.find(bit), []).append(bit)
        self.input_port = {self.find(bit): bit for bit in module.port_bits("input")}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, target, source):
        target, source = self.find(target), self.find(source)
        if target != source:
            self.alias[target] = source

    def kind(self, instance):
        return cell_kind(self.module.instances[instance][0], self.block.name if self.block else None)

    def net(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def reach(self, net):
        # scan inputs and output ports fed by a net through buffers and inverters, with the
        # inversion on the way
        found = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                found.append(("port", port, parity))
            for instance, pin in self.loads.get(net, []):
                kind = self.kind(instance)
                if kind == "scan" and pin == "SI":
                    found.append(("flop", instance, parity))
                elif kind == "block" and re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("block", (instance, pin), parity))
                elif kind in ("buffer", "inverter") and pin == "A":
                    following = self.net(instance, "Y")
                    if following is not None:
                        pending.append((following, parity ^ (kind == "inverter")))
        return found

    def clock_of(self, instance):
        # the clock port behind a flop, through buffers, inverters and clock gates
        net = self.net(instance, "CLK")
        inverted = 0
        for _ in range(10000):
            if net is None:
                return None, inverted
            if net in self.input_port:
                return self.input_port[net], inverted
            if net not in self.driver:
                return None, inverted
            source, pin = self.driver[net]
            kind = self.kind(source)
            if kind == "buffer":
                net = self.net(source, "A")
            elif kind == "inverter":
                net = self.net(source, "A")
                inverted ^= 1
            elif kind == "gate":
                net = self.net(source, "CLK")
            else:
                return None, inverted
        return None, inverted


def trace(level, chains, block_chains=None):
    faults = []
    found = []
    on_chain = {}
    entered = set()
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        net = level.find(start)
        parity = 0
        length = 0
        members = []
        blocks = []
        clocks = set()
        ended = False
        while True:
            reached = level.reach(net)
            following = [item for item in reached if item[0] in ("flop", "block")]
            ports = [item for item in reached if item[0] == "port" and item[1] == end]
            strays = [item[1] for item in reached if item[0] == "port" and item[1].startswith("scan_out[") and item[1] != end]
            if strays:
                faults.append(f"chain {chain} reaches {', '.join(strays)}")
                break
            if len(following) > 1:
                names = ", ".join(str(item[1]) for item in following[:4])
                faults.append(f"chain {chain} forks after {length} flops into {names}")
                break
            if not following:
                if ports:
                    parity ^= ports[0][2]
                    ended = True
                else:
                    faults.append(f"chain {chain} stops after {length} flops without reaching {end}")
                break
            if ports:
                faults.append(f"chain {chain} reaches {end} after {length} flops and goes on")
                break
            kind, item, inversion = following[0]
            parity ^= inversion
            if kind == "flop":
                if item in on_chain:
                    faults.append(f"chain {chain} meets {item} a second time (first on chain {on_chain[item]})")
                    break
                on_chain[item] = chain
                members.append(item)
                clock, clock_inverted = level.clock_of(item)
                if clock is None:
                    faults.append(f"chain {chain}: the clock of {item} comes from no clock port")
                elif clock_inverted:
                    faults.append(f"chain {chain}: {item} takes the falling edge of {clock}")
                clocks.add(clock)
                length += 1
                parity ^= 1
                net = level.net(item, "QN")
                if net is None:
                    faults.append(f"chain {chain}: {item} has no QN net")
                    break
            else:
                instance, pin = item
                index = int(re.search(r"\d+", pin).group())
                if (instance, index) in entered:
                    faults.append(f"chain {chain} enters {instance}.{pin} a second time")
                    break
                entered.add((instance, index))
                if block_chains is None or index not in block_chains:
                    faults.append(f"chain {chain} enters {instance}.{pin}, whose chain is unknown")
                    break
                inner = block_chains[index]
                blocks.append(instance)
                length += inner["length"]
                parity ^= inner["inverted"]
                clocks.update(inner["clocks"])
                net = level.net(instance, f"scan_out[{index}]")
                if net is None:
                    faults.append(f"chain {chain}: {instance}.scan_out[{index}] is not connected")
                    break
        if len(clocks) > 1:
            faults.append(f"chain {chain} mixes the clocks {', '.join(sorted(str(c) for c in clocks))}")
        found.append({"chain": chain, "length": length, "inverted": parity, "own": len(members),
                      "members": members, "blocks": blocks, "clocks": clocks, "ended": ended})
    return found, on_chain, faults


def count_flops(level):
    scan = [name for name in level.module.instances if level.kind(name) == "scan"]
    plain = [name for name in level.module.instances if level.kind(name) == "plain"]
    return scan, plain


def analyse(netlist, top, block_netlist=None, block_name=None):
    modules = read_netlist(netlist)
    if top not in modules:
        raise NetlistError(f"{netlist} holds no module {top}")
    block = None
    block_chains = None
    report = []
    faults = []
    scan_block = 0
    if block_netlist:
        block_modules = read_netlist(block_netlist)
        if block_name not in block_modules:
            raise NetlistError(f"{block_netlist} holds no module {block_name}")
        block = block_modules[block_name]
        inner_level = Level(block)
        inner_scan, inner_plain = count_flops(inner_level)
        width = len(block.bits("scan_in"))
        inner, inner_on, inner_faults = trace(inner_level, width)
        faults += [f"{block_name}: {fault}" for fault in inner_faults]
        for name in inner_plain:
            faults.append(f"{block_name}: {name} is a plain flop")
        missing = [name for name in inner_scan if name not in inner_on]
        if missing:
            faults.append(f"{block_name}: {len(missing)} scan flops on no chain, first {missing[0]}")
        block_chains = {item["chain"]: item for item in inner}
        scan_block = len(inner_scan)
        for item in inner:
            report.append(f"{block_name} chain {item['chain']}: {item['length']} flops, "
                          f"{'inverted' if item['inverted'] else 'true'}, clock {','.join(sorted(map(str, item['clocks'])))}")
        report.append(f"{block_name}: {len(inner_scan)} scan flops, {sum(i['length'] for i in inner)} on chains, "
                      f"{len(inner_plain)} plain flops")
    module = modules[top]
    level = Level(module, block)
    scan, plain = count_flops(level)
    width = len(module.bits("scan_in"))
    if len(module.bits("scan_out")) != width:
        raise NetlistError(f"{top} has {width} scan inputs and {len(module.bits('scan_out'))} scan outputs")
    chains, on_chain, level_faults = trace(level, width, block_chains)
    faults += level_faults
    for name in plain:
        faults.append(f"{name} is a plain flop")
    missing = [name for name in scan if name not in on_chain]
    if missing:
        faults.append(f"{len(missing)} scan flops of {top} on no chain, first {missing[0]}")
    blocks = [name for name in module.instances if level.kind(name) == "block"]
    total = sum(item["length"] for item in chains)
    expected = len(scan) + scan_block * len(blocks)
    for item in chains:
        via = f" ({len(item['blocks'])} x {block_name} chain {item['chain']} and {item['own']} own)" if item["blocks"] else ""
        report.append(f"{top} chain {item['chain']}: {item['length']} flops{via}, "
                      f"{'inverted' if item['inverted'] else 'true'}, clock {','.join(sorted(map(str, item['clocks'])))}")
    instances = f", {len(blocks)} {block_name} instances" if blocks else ""
    report.append(f"{top}: {len(scan)} own scan flops, {len(plain)} plain flops{instances}")
    report.append(f"{top}: chains hold {total} flops, netlist holds {expected}")
    if total != expected:
        faults.append(f"chain lengths add up to {total}, but the netlist holds {expected} scan flops")
    if len(scan) + scan_block == 0:
        faults.append("no scan flop found")
    return chains, report, faults, level


def write_header(path, chains):
    with open(path, "w") as handle:
        count = len(chains)
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};\n")
        handle.write("localparam bit CHAIN_INVERTED [CHAINS] = '{" + ", ".join(str(c["inverted"]) for c in chains) + "};\n")
        handle.write("localparam int LONGEST_CHAIN = " + str(max(c["length"] for c in chains)) + ";\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist from scan_in to scan_out.")
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--block", nargs=2, metavar=("NETLIST", "MODULE"),
                        help="netlist and module of a hardened block instantiated by the top")
    parser.add_argument("--header", help="SystemVerilog include with the lengths and inversions")
    parser.add_argument("--report", help="copy of the printed report")
    arguments = parser.parse_args()
    lines = []
    try:
        block = arguments.block or (None, None)
        chains, report, faults, _ = analyse(arguments.netlist, arguments.top, *block)
        lines += report
        lines += [f"FAIL {fault}" for fault in faults]
        if not faults and arguments.header:
            write_header(arguments.header, chains)
    except NetlistError as error:
        faults = [str(error)]
        lines.append(f"FAIL {error}")
    lines.append("FAIL scan chain trace" if faults else "PASS scan chain trace")
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
