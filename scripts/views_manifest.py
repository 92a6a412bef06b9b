#!/usr/bin/env python3
"""Writes the MANIFEST of a hand-off folder: each view, the stage and database it came from, its sha256."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

# the sign-off's SDC helper, which only this machine has
HELPER_PROCS = ("at_mean_arrival", "mean_clock_arrival")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def outside_needs(path):
    """What an SDC view needs from this machine: each file it sources and each call of the sign-off's helper."""
    found = []
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "source":
            found.append(f"sources {' '.join(words[1:])}")
        found.extend(f"calls {word.strip('[]')}" for word in words if word.strip("[]") in HELPER_PROCS)
    return found


def commit():
    try:
        text = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                              capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return text or "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("rows", nargs="+",
                        help="view|file it was copied from|stage|database, the view relative to the folder")
    parser.add_argument("--out", type=Path, help="default FOLDER/MANIFEST")
    args = parser.parse_args()
    out = args.out or args.folder / "MANIFEST"

    rows = []
    for text in args.rows:
        words = text.split("|")
        if len(words) != 4 or not all(words):
            fail(f"row not understood: {text!r}")
        rows.append(words)
    listed = {view for view, _, _, _ in rows}
    if len(listed) != len(rows):
        fail("a view is listed twice")

    # every view present, not empty and equal to its source, and nothing in the folder left unlisted
    problems = []
    digests = {}
    for view, source, _, _ in rows:
        path = args.folder / view
        if not path.is_file():
            problems.append(f"missing view {path}")
        elif path.stat().st_size == 0:
            problems.append(f"empty view {path}")
        else:
            digests[view] = sha256(path)
            if not Path(source).is_file() or sha256(Path(source)) != digests[view]:
                problems.append(f"{path} differs from {source}")
            if path.suffix == ".sdc":
                for needed in outside_needs(path):
                    problems.append(f"{path} {needed}, which an integrator does not have")
    present = {str(path.relative_to(args.folder)) for path in args.folder.rglob("*")
               if path.is_file() and path.resolve() != out.resolve()}
    for view in sorted(present - listed):
        problems.append(f"{args.folder / view} is not listed")
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        sys.exit(1)

    header = ("view", "stage", "database", "sha256")
    lines = [header] + [(view, stage, database, digests[view]) for view, _, stage, database in rows]
    widths = [max(len(line[column]) for line in lines) for column in range(3)]
    with out.open("w") as handle:
        handle.write(f"Hand-off views of siargaon_dir and dir_slice, checkout {commit()}\n\n")
        for line in lines:
            handle.write("  ".join(word.ljust(width) for word, width in zip(line, widths)) + "  " + line[3] + "\n")
    print(f"CHECK pass: {len(rows)} views present, none empty, each equal to its source, listed in {out}")


if __name__ == "__main__":
    main()
