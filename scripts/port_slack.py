#!/usr/bin/env python3
"""Port-by-port flat slack of every slice instance, from the flat timing sessions."""

import argparse
import csv
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
INSTANCES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
BIT = re.compile(r"^(?P<bus>[^\[]+)(\[(?P<index>\d+)\])?$")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def number(text, where):
    if text == "":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: slack {text!r} is not a number")


def read_ports(folder):
    """{(instance, pin): (direction, setup, hold)} of one session."""
    path = folder / "ports.csv"
    if not path.is_file():
        fail(f"no port slack file {path}")
    rows = {}
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["instance", "pin", "direction", "setup", "hold"]:
            fail(f"{path}: unexpected columns {reader.fieldnames}")
        for line, row in enumerate(reader, start=2):
            where = f"{path}:{line}"
            if row["instance"] not in INSTANCES or not BIT.match(row["pin"]):
                fail(f"{where}: line not understood")
            if row["direction"] not in ("input", "output", "clock"):
                fail(f"{where}: direction {row['direction']!r}")
            rows[row["instance"], row["pin"]] = (
                row["direction"], number(row["setup"], where), number(row["hold"], where))
    if not rows:
        fail(f"{path} lists no pins")
    return rows


def read_summary(folder):
    path = folder / "summary.txt"
    if not path.is_file():
        fail(f"no session summary {path}")
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            fail(f"{path}: line not understood: {line!r}")
        figures[words[0]] = words[1]
    return figures


def bit_key(pin):
    match = BIT.match(pin)
    index = match.group("index")
    return match.group("bus"), -1 if index is None else int(index)


def mode_table(out, mode):
    """Per bit: {pin: {instance: (setup at SS, hold at FF)}}, with each pin's direction."""
    slow = read_ports(out / f"{mode}_ss")
    fast = read_ports(out / f"{mode}_ff")
    if set(slow) != set(fast):
        fail(f"{mode}: the SS and FF sessions list different pins")
    pins = sorted({pin for _, pin in slow}, key=bit_key)
    table = {}
    directions = {}
    for pin in pins:
        for instance in INSTANCES:
            if (instance, pin) not in slow:
                fail(f"{mode}: {instance}/{pin} missing")
            direction, setup, _ = slow[instance, pin]
            _, _, hold = fast[instance, pin]
            table.setdefault(pin, {})[instance] = (setup, hold)
            directions[pin] = direction
    return pins, directions, table


def write_csv(path, pins, directions, table):
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction"]
                        + [f"{instance}_{check}" for instance in INSTANCES for check in ("setup", "hold")])
        for pin in pins:
            cells = []
            for instance in INSTANCES:
                for value in table[pin][instance]:
                    cells.append("" if value is None else f"{value:.1f}")
            writer.writerow([pin, directions[pin]] + cells)


def buses(pins, directions):
    """[(label, direction, [pins])] in port order, each bus once."""
    groups = {}
    for pin in pins:
        bus, _ = bit_key(pin)
        groups.setdefault(bus, []).append(pin)
    result = []
    for bus, members in groups.items():
        indices = [bit_key(pin)[1] for pin in members]
        label = bus if indices == [-1] else f"{bus}[{max(indices)}:{min(indices)}]"
        result.append((label, directions[members[0]], members))
    return result


def worst(members, table, instance, column):
    """(slack, pin) of the worst timed bit, and the count of timed bits."""
    timed = [(table[pin][instance][column], pin) for pin in members
             if table[pin][instance][column] is not None]
    if not timed:
        return None, None, 0
    slack, pin = min(timed)
    return slack, pin, len(timed)


def cell(slack, pin, members, direction="input"):
    if direction == "clock":
        return "clock"
    if slack is None:
        return "untimed"
    text = f"{slack:.1f}"
    index = bit_key(pin)[1]
    if len(members) > 1:
        text += f" [{index}]"
    return text


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def port_rows(groups, table, column):
    rows = []
    for label, direction, members in groups:
        counts = []
        cells = []
        for instance in INSTANCES:
            slack, pin, count = worst(members, table, instance, column)
            counts.append(count)
            cells.append(cell(slack, pin, members, direction))
        timed = f"{max(counts)} of {len(members)}"
        rows.append([f"``{label}``", direction, timed] + cells)
    return rows


def figure(figures, name, path):
    if name not in figures:
        fail(f"{path}: no figure {name}")
    return "untimed" if figures[name] == "none" else figures[name]


def worst_port(groups, table, instance, column):
    found = [worst(members, table, instance, column)[:2] for _, direction, members in groups
             if direction != "clock"]
    found = [entry for entry in found if entry[0] is not None]
    if not found:
        return "untimed"
    slack, pin = min(found)
    return f"{slack:.1f} ``{pin}``"


def instance_rows(mode, out, groups, table):
    slow = read_summary(out / f"{mode}_ss")
    fast = read_summary(out / f"{mode}_ff")
    rows = []
    for instance in INSTANCES:
        rows.append([instance,
                     figure(slow, f"setup_wns_{instance}", out / f"{mode}_ss"),
                     figure(fast, f"hold_wns_{instance}", out / f"{mode}_ff"),
                     worst_port(groups, table, instance, 0),
                     worst_port(groups, table, instance, 1)])
    rows.append(["top logic and ports", figure(slow, "setup_wns_top", out / f"{mode}_ss"),
                 figure(fast, "hold_wns_top", out / f"{mode}_ff"), "", ""])
    return rows, slow, fast


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder of the flat timing sessions")
    parser.add_argument("--before", type=Path, help="an earlier run's folder, for a before and after table")
    arguments = parser.parse_args()

    lines = []
    for mode in MODES:
        pins, directions, table = mode_table(arguments.out, mode)
        write_csv(arguments.out / f"port_slack_{mode}.csv", pins, directions, table)
        groups = buses(pins, directions)
        summary, slow, fast = instance_rows(mode, arguments.out, groups, table)

        title = f"Mode {mode}"
        lines += [title, "-" * len(title), ""]
        slow_path, fast_path = arguments.out / f"{mode}_ss", arguments.out / f"{mode}_ff"
        lines.append(f"Parasitics: {slow.get('parasitics', 'missing')}. "
                     f"Setup at SS: worst {figure(slow, 'setup_wns', slow_path)} ps, "
                     f"total {figure(slow, 'setup_tns', slow_path)} ps, "
                     f"{figure(slow, 'setup_violations', slow_path)} failing endpoints. "
                     f"Hold at FF: worst {figure(fast, 'hold_wns', fast_path)} ps, "
                     f"total {figure(fast, 'hold_tns', fast_path)} ps, "
                     f"{figure(fast, 'hold_violations', fast_path)} failing endpoints.")
        lines.append("")
        lines.append("The first two columns give the worst endpoint inside each instance, the last two the worst "
                     "path through any of its pins, in ps.")
        lines.append("")
        lines += rst_table(["instance", "setup at SS", "hold at FF", "worst port, setup", "worst port, hold"],
                           summary)
        lines.append("")
        for column, name in ((0, "Setup at SS"), (1, "Hold at FF")):
            lines.append(f"{name} through each port, in ps, with the worst bit of each bus:")
            lines.append("")
            lines += rst_table(["port", "direction", "timed bits"] + list(INSTANCES),
                               port_rows(groups, table, column))
            lines.append("")

        if arguments.before:
            old_pins, _, old_table = mode_table(arguments.before, mode)
            if old_pins != pins:
                fail(f"{mode}: the earlier run lists other pins")
            for column, name in ((0, "Setup at SS"), (1, "Hold at FF")):
                lines.append(f"{name}, before and after, worst bit of each bus in ps:")
                lines.append("")
                header = ["port"] + [f"{instance} {when}" for instance in INSTANCES for when in ("before", "after")]
                rows = []
                for label, direction, members in groups:
                    row = [f"``{label}``"]
                    for instance in INSTANCES:
                        for source in (old_table, table):
                            slack, pin, _ = worst(members, source, instance, column)
                            row.append(cell(slack, pin, members, direction))
                    rows.append(row)
                lines += rst_table(header, rows)
                lines.append("")

    (arguments.out / "port_slack.rst").write_text("\n".join(lines))
    print(f"wrote {arguments.out / 'port_slack.rst'}")


if __name__ == "__main__":
    main()
