#!/usr/bin/env python3
"""Count the logic cells of synthesized netlists, without buffers, ties and macros."""

import os
import re
import sys
from collections import Counter
from pathlib import Path

LIBERTY = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"


def cell_areas():
    text = LIBERTY.read_text()
    return {name: float(area) for name, area in
            re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([\d.]+)", text)}


def count(netlist):
    cells = Counter(re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", Path(netlist).read_text(), re.M))
    if not cells:
        sys.exit(f"no cells found in {netlist}")
    return cells


def main():
    areas = cell_areas()
    print(f"{'netlist':<60} {'logic':>8} {'flops':>7} {'buffers':>8} {'ties':>6} {'macros':>6} {'logic um2':>11}")
    for netlist in sys.argv[1:]:
        cells = count(netlist)
        buffers = sum(n for name, n in cells.items() if name.startswith("sg13g2_buf_"))
        ties = sum(n for name, n in cells.items() if name.startswith("sg13g2_tie"))
        macros = sum(n for name, n in cells.items() if name.startswith("RM_"))
        logic = {name: n for name, n in cells.items()
                 if not name.startswith(("sg13g2_buf_", "sg13g2_tie", "RM_"))}
        flops = sum(n for name, n in logic.items() if re.match(r"sg13g2_s?df", name))
        missing = [name for name in logic if name not in areas]
        if missing:
            sys.exit(f"no area for {missing} in {LIBERTY}")
        area = sum(areas[name] * n for name, n in logic.items())
        print(f"{netlist:<60} {sum(logic.values()):>8} {flops:>7} {buffers:>8} {ties:>6} {macros:>6} {area:>11.0f}")


if __name__ == "__main__":
    main()
