#!/usr/bin/env python3
"""Writes a copy of an abstract LEF with one pin moved along its die edge, as a bad input of eco/compare_lef.py."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--pin", default="enc_valid")
    parser.add_argument("--step", type=float, default=0.84, help="move in um")
    arguments = parser.parse_args()

    with open(arguments.source) as file:
        lines = file.read().split("\n")

    # A west or east pin moves along y, a north or south pin along x, so that
    # the pin stays on its edge.
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words == ["PIN", arguments.pin]:
            inside = True
        elif words == ["END", arguments.pin]:
            inside = False
        elif inside and words[:1] == ["RECT"] and len(words) == 6 and words[5] == ";":
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            vertical = x2 - x1 < y2 - y1
            if vertical:
                x1, x2 = x1 + arguments.step, x2 + arguments.step
            else:
                y1, y2 = y1 + arguments.step, y2 + arguments.step
            indent = line[:len(line) - len(line.lstrip())]
            values = " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in (x1, y1, x2, y2))
            lines[index] = f"{indent}RECT  {values} ;"
            moved += 1
    if moved == 0:
        sys.exit(f"FAIL: no RECT of pin {arguments.pin} in {arguments.source}")

    with open(arguments.output, "w") as file:
        file.write(f"# {arguments.source} with pin {arguments.pin} moved by {arguments.step} um, "
                   "written by tests/cases/lef_pin_moved.py\n")
        file.write("\n".join(lines))
    shapes = "shape" if moved == 1 else "shapes"
    print(f"{arguments.output}: {moved} {shapes} of {arguments.pin} moved by {arguments.step} um")


if __name__ == "__main__":
    main()
