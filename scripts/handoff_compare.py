#!/usr/bin/env python3
"""Compares the port slack of a level under its hand-off SDC with the slack under the project's constraints."""

import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ["port", "direction", "setup", "hold"]
SIDES = ("setup", "hold")
SHOWN = 10


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def read_slack(path):
    """{port: (direction, setup, hold)}, a slack being None where no path is timed."""
    if not path.is_file():
        fail(f"no port slack file {path}")
    rows = {}
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            fail(f"{path}: unexpected columns {reader.fieldnames}")
        for line, row in enumerate(reader, start=2):
            values = []
            for side in SIDES:
                text = row[side]
                try:
                    values.append(None if text == "" else float(text))
                except ValueError:
                    fail(f"{path}:{line}: {side} slack {text!r} is not a number")
            if row["direction"] not in ("input", "output") or row["port"] in rows:
                fail(f"{path}:{line}: line not understood")
            rows[row["port"]] = (row["direction"], *values)
    if not rows:
        fail(f"{path} lists no ports")
    return rows


def show(value):
    return "none" if value is None else f"{value:.4f} ps"


def compare(label, project, handoff, tolerance):
    """(problems, compared setup, compared hold, untimed, worst difference)"""
    # checks that one side lacks come first, ahead of any layout's small differences
    problems = []
    differences = []
    for port in sorted(set(project) ^ set(handoff)):
        problems.append(f"{label}: {port} is timed in only one of the two sessions")
    compared = {side: 0 for side in SIDES}
    untimed = 0
    worst = 0.0
    for port in sorted(set(project) & set(handoff)):
        for index, side in enumerate(SIDES, start=1):
            before = project[port][index]
            after = handoff[port][index]
            if before is None and after is None:
                untimed += 1
                continue
            if before is None or after is None:
                problems.append(f"{label}: {port} {side} slack {show(before)} with the project's constraints, "
                                f"{show(after)} with the hand-off SDC")
                continue
            compared[side] += 1
            difference = abs(after - before)
            worst = max(worst, difference)
            if difference > tolerance:
                differences.append(f"{label}: {port} {side} slack {show(before)} with the project's constraints, "
                                   f"{show(after)} with the hand-off SDC")
    return problems + differences, compared["setup"], compared["hold"], untimed, worst


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", type=Path, required=True, help="the table, in reStructuredText")
    parser.add_argument("--tolerance", type=float, default=0.01, help="ps")
    parser.add_argument("sessions", nargs="+", help="MODE:CORNER:PROJECT_CSV:HANDOFF_CSV")
    arguments = parser.parse_args()

    rows = []
    failures = 0
    for text in arguments.sessions:
        words = text.split(":")
        if len(words) != 4 or not all(words):
            fail(f"session not understood: {text!r}")
        mode, corner, project_path, handoff_path = words
        label = f"{arguments.level} {mode} {corner}"
        project = read_slack(Path(project_path))
        handoff = read_slack(Path(handoff_path))
        problems, setup, hold, untimed, worst = compare(label, project, handoff, arguments.tolerance)
        if not setup or not hold:
            problems.append(f"{label}: no port has a timed {'setup' if not setup else 'hold'} path")
        for problem in problems[:SHOWN]:
            print(f"FAIL: {problem}")
        if len(problems) > SHOWN:
            print(f"FAIL: {label}: {len(problems) - SHOWN} more differences")
        if problems:
            failures += 1
        else:
            print(f"CHECK pass: {label}: {len(project)} ports, {setup} setup and {hold} hold slacks equal "
                  f"within {arguments.tolerance} ps (worst difference {worst:.4f} ps), {untimed} slacks untimed in both")
        rows.append([mode, corner, len(project), setup, hold, untimed, f"{worst:.4f}",
                     "pass" if not problems else f"{len(problems)} differ"])

    header = ["mode", "corner", "ports", "setup compared", "hold compared", "untimed slacks",
              "worst difference (ps)", "result"]
    lines = [".. generated by scripts/handoff_compare.py", "",
             f"Port slack of {arguments.level} under its hand-off SDC and under the project's constraints, "
             f"equal within {arguments.tolerance} ps.", ""] + rst_table(header, rows)
    arguments.out.write_text("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
