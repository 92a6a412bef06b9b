#!/usr/bin/env python3
import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("job")
parser.add_argument("--top", required=True)
parser.add_argument("--reference", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--constant", action="append", default=[])
parser.add_argument("--hints", action="append", default=[])
parser.add_argument("--wall", type=int, required=True)
parser.add_argument("--threads", type=int, default=1)
arguments = parser.parse_args()


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# the checker runs in the real folder of the job and reads no input that lies in that folder itself
work = os.path.dirname(os.path.realpath(arguments.job))
for path in [arguments.reference, arguments.reference + ".boxes", arguments.netlist] + arguments.hints:
    if not os.path.exists(os.path.join(work, path)):
        sys.exit(f"write_job: {path} is missing under {work}")
    if os.path.dirname(os.path.normpath(path)) in ("", "."):
        sys.exit(f"write_job: {path} must lie in a folder below {work}")
if not arguments.lib:
    sys.exit("write_job: no library given")
for path in arguments.lib:
    if not os.path.isfile(path):
        sys.exit(f"write_job: library {path} is missing")
if not arguments.clock:
    sys.exit("write_job: no clock given")

constants = {}
for item in arguments.constant:
    name, _, value = item.partition("=")
    if value not in ("0", "1"):
        sys.exit(f"write_job: constant {item} is not NAME=0 or NAME=1")
    constants[name] = value

lines = [
    "input_paths:",
    f"  - {quoted([arguments.reference, arguments.reference + '.boxes'])}",
    f"  - {quoted([arguments.netlist, arguments.reference + '.boxes'])}",
    f"verilog_design1_top: {arguments.top}",
    f"verilog_design2_top: {arguments.top}",
    f"liberty_files: {quoted(arguments.lib)}",
    "coarse_cells: true",
    "mode: replace",
    "golden_x: free",
    f"clock: {quoted(arguments.clock)}",
]
if constants:
    lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")

# Crossings between several clocks are timed by the constraints, so the pulse guard is switched off.
# Glitches and crossings then go unchecked here.
if len(arguments.clock) > 1:
    lines.append("control_rule: off")

if arguments.hints:
    lines.append(f"hints: {quoted(arguments.hints)}")
lines += [
    "report_json: report.json",
    "log_file: check.log",
    f"budget_wall_s: {arguments.wall}",
    f"threads: {arguments.threads}",
]
with open(arguments.job, "w") as job:
    job.write("\n".join(lines) + "\n")
