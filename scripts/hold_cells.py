#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import NetlistError, OUTPUT_PINS, read_netlist  # noqa: E402

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
HOLD_PREFIX = "hold"

CLASSES = ["scan stitch", "SRAM input", "register D", "partition input", "port", "logic"]


def base_master(master):
    return STANDARD_CELL.sub("", master)


def threshold(master):
    match = STANDARD_CELL.search(master)
    return VT_NAMES[match.group(1)] if match else "-"


class Design:
    def __init__(self, path, top=None):
        modules = read_netlist(path)
        if not modules:
            raise NetlistError(f"{path} holds no module")
        if top is None:
            used = {master for module in modules.values() for master, _ in module.instances.values()}
            roots = [name for name in modules if name not in used]
            if len(roots) != 1:
                raise NetlistError(f"{path}: cannot tell the top among {', '.join(sorted(modules))}")
            top = roots[0]
        if top not in modules:
            raise NetlistError(f"{path} holds no module {top}")
        self.name = top
        self.module = modules[top]
        self.masters = {name: master for name, (master, _) in self.module.instances.items()}
        self.pin_net = {}
        self.drivers = {}
        self.loads = {}
        self.floating = {}

        for name, (master, pins) in self.module.instances.items():
            kind = self.kind(name)
            for pin, bits in pins.items():
                names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                for pin_bit, net in zip(names, bits):
                    self.pin_net[(name, pin_bit)] = net
                    if kind == "block":
                        self.floating.setdefault(net, []).append((name, pin_bit))
                    elif pin in OUTPUT_PINS or (kind == "sram" and pin == "rd_out"):
                        self.drivers.setdefault(net, []).append((name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

        self.input_ports = set(self.module.port_bits("input"))
        self.output_ports = set(self.module.port_bits("output"))

        # A black-box pin is an input where a cell or an input port drives its net, and an output
        # elsewhere. That holds for every net in a legal netlist, which has one driver a net.
        for net, pins in self.floating.items():
            if net in self.drivers or net in self.input_ports:
                self.loads.setdefault(net, []).extend(pins)
            else:
                self.drivers.setdefault(net, []).extend(pins)

    def kind(self, name):
        master = self.masters[name]
        if not STANDARD_CELL.search(master):
            return "sram" if master.startswith("fakeram") else "block"
        base = base_master(master)
        if name.startswith(HOLD_PREFIX) and re.match(r"(BUF|HB)", base):
            return "hold"
        if base.startswith("SDF") or base.startswith("DFF"):
            return "flop"
        if base.startswith("ICG"):
            return "gate"
        if re.match(r"(BUF|HB)", base):
            return "buffer"
        if re.match(r"(INV|CKINV)", base):
            return "inverter"
        return "logic"

    def net(self, name, pin):
        return self.pin_net.get((name, pin))

    def driver(self, net):
        found = self.drivers.get(net, [])
        return found[0] if len(found) == 1 else None


def sink_class(design, name, pin):
    kind = design.kind(name)
    if kind == "flop" and pin == "SI":
        return "scan stitch"
    if kind == "flop" and pin == "D":
        return "register D"
    if kind == "sram":
        return "SRAM input"
    if kind == "block":
        return "scan stitch" if re.fullmatch(r"scan_in\[\d+\]", pin) else "partition input"
    return "logic"


def classify_hold_cells(design, holds, faults, through_buffers=False):
    # through_buffers also passes plain buffers and inverters, which mostly stand between a
    # hold cell and the D pin of a flop that has only a QN output
    passed = ("hold", "buffer", "inverter") if through_buffers else ("hold",)
    reached = {}

    def endpoints(name):
        if name in reached:
            return reached[name]
        reached[name] = set()
        net = design.net(name, "Y")
        found = set()
        if net is None:
            faults.append(f"{name} has no output net")
            return found
        if net in design.output_ports:
            found.add("port")
        for load, pin in design.loads.get(net, []):
            if design.kind(load) in passed and pin == "A":
                found |= endpoints(load)
            else:
                found.add(sink_class(design, load, pin))
        if not found and name in holds:
            faults.append(f"hold cell {name} drives nothing")
        reached[name] = found
        return found

    def on_input_port(name):
        net = design.net(name, "A")
        for _ in range(len(holds) + 1):
            if net is None:
                return False
            if net in design.input_ports:
                return True
            source = design.driver(net)
            if source is None or source[0] not in holds:
                return False
            net = design.net(source[0], "A")
        return False

    counts = Counter()
    mixed = Counter()
    for name in holds:
        found = endpoints(name)
        if on_input_port(name):
            chosen = "port"
        else:
            chosen = next((item for item in CLASSES if item in found), None)
        if chosen is None:
            continue
        counts[chosen] += 1
        if len(found) > 1:
            mixed[chosen] += 1
    return counts, mixed


def walk_back(design, holds):
    # buffers between each scan input and the cell that drives it, counted once as hold cells
    # and once as any buffer or inverter
    hold_depth = Counter()
    any_depth = Counter()
    sources = Counter()
    for name in design.masters:
        if design.kind(name) != "flop":
            continue
        net = design.net(name, "SI")
        if net is None:
            continue
        hold_count = 0
        any_count = 0
        source = None
        for _ in range(1000):
            if net in design.input_ports:
                source = "port"
                break
            driver = design.driver(net)
            if driver is None:
                source = "undriven"
                break
            kind = design.kind(driver[0])
            if kind in ("hold", "buffer", "inverter"):
                any_count += 1
                hold_count += kind == "hold"
                net = design.net(driver[0], "A")
                continue
            source = {"flop": "flop QN", "block": "partition output"}.get(kind, kind)
            break
        hold_depth[min(hold_count, 3)] += 1
        any_depth[min(any_count, 3)] += 1
        sources[source] += 1
    return hold_depth, any_depth, sources


def follow(design, start, holds, stop_ports):
    # next scan input or scan output after a net, through buffers and inverters, with the hold
    # cells on the way
    pending = [(start, 0)]
    seen = {start}
    found = []
    while pending:
        net, hold_count = pending.pop()
        for port in stop_ports:
            if net == port:
                found.append(("port", port, hold_count))
        for load, pin in design.loads.get(net, []):
            kind = design.kind(load)
            if kind == "flop" and pin == "SI":
                found.append(("flop", load, hold_count))
            elif kind == "block" and re.fullmatch(r"scan_in\[\d+\]", pin):
                found.append(("block", (load, pin), hold_count))
            elif kind in ("hold", "buffer", "inverter") and pin == "A":
                following = design.net(load, "Y")
                if following is not None and following not in seen:
                    seen.add(following)
                    pending.append((following, hold_count + (load in holds)))
    return found


def walk_chains(design, holds, faults):
    width = len(design.module.bits("scan_in")) if "scan_in" in design.module.ranges else 0
    if width == 0 or "scan_out" not in design.module.ranges:
        faults.append(f"{design.name} has no scan_in and scan_out buses")
        return []
    chains = []
    for chain in range(width):
        end = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        others = {f"scan_out[{other}]" for other in range(width)}
        flops = stitches = hold_total = worst = passes = 0
        visited = set()
        ended = False
        while True:
            found = follow(design, net, holds, others)
            if not found:
                faults.append(f"chain {chain} stops after {flops} flops without reaching {end}")
                break
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:3])
                faults.append(f"chain {chain} forks after {flops} flops into {names}")
                break
            kind, item, hold_count = found[0]
            stitches += 1
            hold_total += hold_count
            worst = max(worst, hold_count)
            if kind == "port":
                if item != end:
                    faults.append(f"chain {chain} ends at {item}")
                ended = item == end
                break
            if item in visited:
                faults.append(f"chain {chain} loops at {item}")
                break
            visited.add(item)
            if kind == "flop":
                flops += 1
                net = design.net(item, "QN")
            else:
                instance, pin = item
                passes += 1
                net = design.net(instance, pin.replace("scan_in", "scan_out"))
            if net is None:
                faults.append(f"chain {chain} has an open output after {flops} flops")
                break
        chains.append({"chain": chain, "flops": flops, "passes": passes, "stitches": stitches,
                       "hold": hold_total, "worst": worst, "ended": ended})
    return chains


def check_placement(design, holds, path, faults):
    placed = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-" and words[1].startswith(HOLD_PREFIX):
                    placed[words[1].replace("\\", "")] = (words[2], "PLACED" in words or "FIXED" in words)
    if not inside:
        faults.append(f"{path} has no COMPONENTS section")
        return 0
    for name in holds:
        if name not in placed:
            faults.append(f"hold cell {name} is missing from {path}")
        elif placed[name][0] != design.masters[name]:
            faults.append(f"hold cell {name} is {placed[name][0]} in {path}, {design.masters[name]} in the netlist")
        elif not placed[name][1]:
            faults.append(f"hold cell {name} is not placed in {path}")
    extra = sorted(set(placed) - set(holds))
    if extra:
        faults.append(f"{len(extra)} hold cells of {path} are not in the netlist, first {extra[0]}")
    return sum(1 for item in placed.values() if item[1])


def table(title, header, rows):
    columns = list(zip(*([header] + [[str(cell) for cell in row] for row in rows])))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule]
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description="Count the hold cells of one level by what they feed.")
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_file", help="placed DEF to check the hold cells against")
    parser.add_argument("--top", help="module to measure, if the netlist holds several")
    parser.add_argument("--csv", help="copy of the figures as section,item,value rows")
    arguments = parser.parse_args()

    faults = []
    lines = []
    rows = []
    try:
        design = Design(arguments.netlist, arguments.top)
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}\nFAIL hold cell count")
        return 1

    holds = {name for name in design.masters if design.kind(name) == "hold"}
    odd = sorted(name for name in design.masters if name.startswith(HOLD_PREFIX) and name not in holds)
    if odd:
        faults.append(f"{len(odd)} cells named {HOLD_PREFIX}* are not buffers, first {odd[0]} ({design.masters[odd[0]]})")
    if not holds:
        print(f"FAIL {design.name} holds no hold cell (buffer named {HOLD_PREFIX}*)\nFAIL hold cell count")
        return 1
    flops = sum(1 for name in design.masters if design.kind(name) == "flop")
    blocks = sorted(name for name in design.masters if design.kind(name) == "block")

    # by class
    counts, mixed = classify_hold_cells(design, holds, faults)
    passing, _ = classify_hold_cells(design, holds, [], through_buffers=True)
    total = sum(counts.values())
    if total != len(holds):
        faults.append(f"{len(holds) - total} hold cells have no class")
    body = [(name, counts[name], percent(counts[name], total), mixed[name], passing[name]) for name in CLASSES
            if counts[name] or name != "partition input"]
    body.append(("total", total, percent(total, total), sum(mixed.values()), sum(passing.values())))
    lines += [f"{design.name}: {len(holds)} hold cells, {flops} flops"
              + (f", {len(blocks)} hardened blocks ({', '.join(blocks)}) counted as black boxes" if blocks else ""), ""]
    lines += table("Hold cells by class", ["class", "cells", "%", "of which reach several classes",
                                           "through buffers and inverters"], body)
    lines += ["Precedence where a hold cell reaches several classes: "
              + ", then ".join(CLASSES) + ". A hold cell whose chain of hold cells starts on an input "
              "port's net counts as port.", ""]
    rows += [("class", name, counts[name]) for name in CLASSES]
    rows += [("class_through_buffers", name, passing[name]) for name in CLASSES]

    # scan input walk-back
    hold_depth, any_depth, sources = walk_back(design, holds)
    labels = ["direct", "1 buffer", "2 buffers", "3 or more"]
    stitches = sum(hold_depth.values())
    body = [(labels[depth], hold_depth[depth], any_depth[depth]) for depth in range(4)]
    body.append(("total", stitches, sum(any_depth.values())))
    lines += table("Scan inputs by buffers in front", ["stitch", "hold cells only", "any buffer or inverter"], body)
    lines += ["Sources of the scan inputs: " + ", ".join(f"{name} {count}" for name, count in sorted(sources.items())), ""]
    rows += [("si_hold", labels[depth], hold_depth[depth]) for depth in range(4)]
    rows += [("si_any", labels[depth], any_depth[depth]) for depth in range(4)]
    if stitches != flops:
        faults.append(f"{stitches} scan inputs walked, {flops} flops")

    # per chain
    chains = walk_chains(design, holds, faults)
    if chains:
        body = []
        for item in chains:
            through = f" + {item['passes']} blocks" if item["passes"] else ""
            body.append((item["chain"], f"{item['flops']}{through}", item["stitches"], item["hold"], item["worst"],
                         "yes" if item["ended"] else "NO"))
        body.append(("total", sum(item["flops"] for item in chains), sum(item["stitches"] for item in chains),
                     sum(item["hold"] for item in chains), max(item["worst"] for item in chains), ""))
        lines += table("Hold cells per scan chain",
                       ["chain", "own flops", "stitches", "hold cells", "most on one stitch", "reaches scan_out"], body)
        rows += [("chain", item["chain"], item["hold"]) for item in chains]
        on_chains = sum(item["hold"] for item in chains)
        lines += [f"Hold cells on the chains: {on_chains}, hold cells classed as scan stitch: {counts['scan stitch']}.", ""]

    # by master
    masters = Counter(design.masters[name] for name in holds)
    body = [(master, masters[master], threshold(master)) for master in sorted(masters)]
    body.append(("total", sum(masters.values()), ""))
    lines += table("Hold cells by master", ["master", "cells", "threshold"], body)
    rows += [("master", master, masters[master]) for master in sorted(masters)]

    if arguments.def_file:
        try:
            placed = check_placement(design, holds, arguments.def_file, faults)
            lines += [f"Placed hold cells in {arguments.def_file}: {placed}", ""]
        except OSError as error:
            faults.append(f"cannot read {arguments.def_file}: {error.strerror}")

    lines += [f"FAIL {fault}" for fault in faults[:20]]
    if len(faults) > 20:
        lines.append(f"FAIL and {len(faults) - 20} more")
    lines.append("FAIL hold cell count" if faults else "PASS hold cell count")
    print("\n".join(lines))
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["section", "item", "value"])
            writer.writerows(rows)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
