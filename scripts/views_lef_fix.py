"""Antenna areas and clock use for the signal pins of the block's abstract LEF."""

import argparse
import re
import sys


def cell_areas(paths):
    """(macro, pin) -> [gate area, diffusion area] in um2, from LEF files."""
    areas = {}
    macro = pin = None
    for path in paths:
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    areas.setdefault((macro, pin), [0.0, 0.0])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
                elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and macro and pin:
                    slot = 0 if words[0] == "ANTENNAGATEAREA" else 1
                    # One gate is listed once for each layer that reaches it.
                    areas[(macro, pin)][slot] = max(areas[(macro, pin)][slot], float(words[1]))
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract LEF, rewritten in place")
    parser.add_argument("--pins", required=True, help="pin table of scripts/views_lef.tcl")
    parser.add_argument("--clocks", default="", help="clock ports, marked USE CLOCK, by commas")
    parser.add_argument("cell_lefs", nargs="+")
    arguments = parser.parse_args()

    clocks = [name for name in arguments.clocks.split(",") if name]
    areas = cell_areas(arguments.cell_lefs)
    layers = {}
    ports = {}
    with open(arguments.pins) as file:
        for line in file:
            words = re.findall(r"\{[^}]*\}|\S+", line)
            words = [word.strip("{}") for word in words]
            if words[0] == "pin" and words[3] == "SIGNAL":
                layers.setdefault(words[1], words[4])
            elif words[0] == "load":
                port, instance, master, pin = words[1:5]
                if (master, pin) not in areas:
                    sys.exit(f"FAIL: no LEF pin {master}/{pin} for {instance} on port {port}")
                total = ports.setdefault(port, [0.0, 0.0])
                total[0] += areas[(master, pin)][0]
                total[1] += areas[(master, pin)][1]

    # write_abstract_lef gives the pins no antenna areas, so the chip's antenna
    # check would see no gate behind an input. Each port gets the sums of its net.
    with open(arguments.lef) as file:
        lines = file.read().split("\n")
    fixed = []
    pin = None
    written = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        if pin in clocks and words == ["USE", "SIGNAL", ";"]:
            line = line.replace("SIGNAL", "CLOCK")
            words = line.split()
        fixed.append(line)
        if pin in layers and words[:1] == ["USE"] and words[1] in ("SIGNAL", "CLOCK"):
            gate, diffusion = ports.get(pin, [0.0, 0.0])
            if diffusion > 0:
                fixed.append(f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {layers[pin]} ;")
            if gate > 0:
                fixed.append("    ANTENNAMODEL OXIDE1 ;")
                fixed.append(f"    ANTENNAGATEAREA {gate:.4f} LAYER {layers[pin]} ;")
            written += 1
    if written != len(layers):
        sys.exit(f"FAIL: {written} of {len(layers)} signal pins found in {arguments.lef}")
    with open(arguments.lef, "w") as file:
        file.write("\n".join(fixed))

    inputs = sum(1 for port, (gate, _) in ports.items() if gate > 0)
    print(f"antenna areas on {written} signal pins, {inputs} with gate area; clock pins {', '.join(clocks)}")


if __name__ == "__main__":
    main()
