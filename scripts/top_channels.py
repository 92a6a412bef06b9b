#!/usr/bin/env python3
"""Measure the slice arrangement of a placed siargaon_dir DEF against the floorplan targets."""

import re
import sys

CHANNEL_MAX = 12.0
SPINE_TARGET = 30.0
SPINE_TOLERANCE = 3.0
OUTER_GAP = 5.0
OUTER_TOLERANCE = 0.1
ORIENTATIONS = {"u_slice0": "N", "u_slice1": "N", "u_slice2": "FN", "u_slice3": "FN"}


class InputError(Exception):
    pass


def section(text, name):
    match = re.search(r"^\s*%s\b.*?;(.*?)^\s*END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise InputError("no %s section" % name)
    return match.group(1)


def read_macro_size(lef_text, macro):
    match = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (macro, macro), lef_text, re.S)
    if not match:
        raise InputError("macro %s not in the LEF" % macro)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1))
    if not size:
        raise InputError("macro %s has no SIZE" % macro)
    return float(size.group(1)), float(size.group(2))


def read_def(text):
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError("no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    slices = {}
    for entry in section(text, "COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        if words[2] != "dir_slice":
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            raise InputError("slice %s is not placed" % words[1])
        slices[words[1]] = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))

    pins = {}
    for entry in section(text, "PINS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if place:
            pins[words[1]] = (int(place.group(2)) / scale, int(place.group(3)) / scale)
    return die_box, slices, pins


def measure(die_box, slices, pins, width, height):
    results = []

    def check(name, value, passed, target):
        results.append((name, value, target, passed))

    missing = sorted(set(ORIENTATIONS) - set(slices))
    extra = sorted(set(slices) - set(ORIENTATIONS))
    if missing or extra:
        raise InputError("slice instances missing %s, unexpected %s" % (missing, extra))

    for name, orientation in sorted(ORIENTATIONS.items()):
        check("%s orientation" % name, slices[name][2], slices[name][2] == orientation, orientation)

    box = {name: (x, y, x + width, y + height) for name, (x, y, _) in slices.items()}
    die_x0, die_y0, die_x1, die_y1 = die_box

    for lower, upper in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
        channel = box[upper][1] - box[lower][3]
        check("channel %s-%s um" % (lower[-1], upper[-1]), "%.3f" % channel,
              0 < channel <= CHANNEL_MAX and abs(box[upper][0] - box[lower][0]) < 1e-3,
              "0 to %.1f, stacked" % CHANNEL_MAX)

    for east, west in (("u_slice0", "u_slice2"), ("u_slice1", "u_slice3")):
        spine = box[east][0] - box[west][2]
        check("spine beside %s and %s um" % (east, west), "%.3f" % spine,
              abs(spine - SPINE_TARGET) <= SPINE_TOLERANCE and abs(box[east][1] - box[west][1]) < 1e-3,
              "%.1f +- %.1f, level" % (SPINE_TARGET, SPINE_TOLERANCE))

    check("slices 0 and 2 at the spine end", "%.3f %.3f" % (box["u_slice0"][1], box["u_slice2"][1]),
          box["u_slice0"][1] < box["u_slice1"][1] and box["u_slice2"][1] < box["u_slice3"][1], "below 1 and 3")

    for name in ("u_slice0", "u_slice1"):
        gap = die_x1 - box[name][2]
        check("%s outer gap um" % name, "%.3f" % gap, abs(gap - OUTER_GAP) <= OUTER_TOLERANCE, "%.1f" % OUTER_GAP)
    for name in ("u_slice2", "u_slice3"):
        gap = box[name][0] - die_x0
        check("%s outer gap um" % name, "%.3f" % gap, abs(gap - OUTER_GAP) <= OUTER_TOLERANCE, "%.1f" % OUTER_GAP)

    for index in range(4):
        name = "u_slice%d" % index
        east = index in (0, 1)
        mesh = {pin: place for pin, place in pins.items() if pin.startswith("mesh_s%d_" % index)}
        misplaced = [pin for pin, (x, y) in mesh.items()
                     if not (box[name][1] <= y <= box[name][3])
                     or abs(x - (die_x1 if east else die_x0)) > 1.0]
        check("mesh_s%d_ pins beside %s" % (index, name), "%d of %d" % (len(mesh) - len(misplaced), len(mesh)),
              len(mesh) > 0 and not misplaced, "all, %s edge" % ("right" if east else "left"))
    return results


def main(argv):
    if len(argv) not in (3, 4):
        print("usage: top_channels.py PLACED.def SLICE.lef [REPORT]", file=sys.stderr)
        return 2
    try:
        with open(argv[1]) as handle:
            def_text = handle.read()
        with open(argv[2]) as handle:
            lef_text = handle.read()
        width, height = read_macro_size(lef_text, "dir_slice")
        die_box, slices, pins = read_def(def_text)
        results = measure(die_box, slices, pins, width, height)
    except (OSError, InputError) as error:
        print("top_channels: FAIL: %s" % error)
        return 2

    lines = ["%-38s %-16s %-22s %s" % ("item", "measured", "target", "result")]
    for name, value, target, passed in results:
        lines.append("%-38s %-16s %-22s %s" % (name, value, target, "pass" if passed else "FAIL"))
    failed = [name for name, _, _, passed in results if not passed]
    lines.append("top_channels: %s" % ("FAIL: " + ", ".join(failed) if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if len(argv) == 4:
        with open(argv[3], "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
