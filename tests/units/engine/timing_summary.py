#!/usr/bin/env python3
"""Worst arrival by register group and register fanout, from the unplaced timing report."""
import argparse
import collections
import pathlib
import re
import sys


def group_name(name):
    name = name.replace("\\", "")
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--max-arrival", type=float, default=5.0)
    parser.add_argument("--max-fanout", type=int, default=32)
    parser.add_argument("--show", type=int, default=25)
    args = parser.parse_args()

    groups = collections.defaultdict(lambda: [0.0, 0])
    fanouts = {}
    sram_paths = 0
    for line in args.report.read_text().splitlines():
        fields = line.split()
        if fields[0] == "path":
            start, end, arrival = fields[1], fields[2], float(fields[3])
            # The SRAM access has its own budget, and its DOUT must go straight into a register.
            if "u_macro/A_DOUT" in start:
                sram_paths += 1
                continue
            entry = groups[(group_name(start), group_name(end))]
            entry[0] = max(entry[0], arrival)
            entry[1] += 1
        elif fields[0] == "fanout":
            fanouts[fields[1]] = int(fields[2])

    if not groups:
        print(f"no register paths in {args.report}")
        return 1

    failures = 0
    ranked = sorted(groups.items(), key=lambda item: -item[1][0])
    print(f"{'arrival':>8} {'ends':>5}  start -> end")
    for index, ((start, end), (arrival, count)) in enumerate(ranked):
        late = arrival > args.max_arrival
        failures += late
        if index < args.show or late:
            print(f"{arrival:8.2f} {count:5d}  {start} -> {end}{'  LATE' if late else ''}")

    wide = sorted((load, net) for net, load in fanouts.items() if load > args.max_fanout)
    for load, net in wide:
        print(f"fanout {load:4d}  {net}  WIDE")

    print(f"{len(ranked)} groups, worst arrival {ranked[0][1][0]:.2f} ns, {failures} over {args.max_arrival} ns, "
          f"{len(wide)} register nets over fanout {args.max_fanout}, {sram_paths} SRAM read paths set aside")
    return 0 if failures == 0 and not wide else 1


if __name__ == "__main__":
    sys.exit(main())
