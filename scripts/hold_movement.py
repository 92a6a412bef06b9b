#!/usr/bin/env python3
"""Compare the FF hold slack of each endpoint at a stage with the routed extraction."""
import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                sys.exit(f"FAIL {path}:{number}: unparsed line")
            slacks[words[0]] = float(words[1])
    if not slacks:
        sys.exit(f"FAIL {path}: no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed")
    parser.add_argument("stages", nargs="+", help="NAME=FILE")
    parser.add_argument("--below", type=float, default=40.0,
                        help="endpoints counted: stage slack under this, in ps")
    args = parser.parse_args()

    routed = read_slacks(args.routed)
    print("==========  =========  ======  ======  ======  ======  ======  ======")
    print("stage       endpoints  worst   0.1 %   1 %     5 %     median  best")
    print("==========  =========  ======  ======  ======  ======  ======  ======")
    for entry in args.stages:
        name, _, path = entry.partition("=")
        stage = read_slacks(path)
        moves = sorted(routed[pin] - slack for pin, slack in stage.items()
                       if pin in routed and not pin.endswith("/CLK") and slack < args.below)
        if len(moves) < 100:
            sys.exit(f"FAIL {name}: only {len(moves)} endpoints in common with the routed database")
        count = len(moves)
        quantiles = [moves[0], moves[count // 1000], moves[count // 100], moves[count // 20],
                     moves[count // 2], moves[-1]]
        print(f"{name:10s}  {count:9d}  " + "  ".join(f"{value:+6.1f}" for value in quantiles))
    print("==========  =========  ======  ======  ======  ======  ======  ======")


if __name__ == "__main__":
    main()
