#!/usr/bin/env python3
"""Four-state run: no control output of pechora_ofdm is unknown after reset."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import icarus_cells

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests/xcheck/xcheck_tb.sv"
KIT_LIB = icarus_cells.KIT


def run(command, log):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    log.write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        sys.exit(f"FAIL: {command[0]} stopped with exit code {result.returncode}, see {log}")
    return result.stdout


def elaborate_rtl(folder, design_file):
    # Icarus cannot parse parts of the RTL (named struct assignment patterns,
    # package imports inside a module), so we simulate the RTL as the synthesis
    # front end elaborates it, before any optimization. If and case statements
    # become multiplexers there, which pass an unknown select on as X where the
    # RTL would take one branch, so this run is the stricter one.
    design = json.loads(design_file.read_text())
    sources = [str(ROOT / name) for name in design["files"]]
    output = folder / "pechora_ofdm_rtl.v"
    script = "; ".join([
        f"read_liberty -lib {KIT_LIB}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
        f"read_liberty -lib {KIT_LIB}/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
        f"read_slang --top {design['top']} {' '.join(sources)}",
        f"hierarchy -check -top {design['top']}",
        "proc",
        "opt_clean",
        f"write_verilog -noattr {output}",
    ])
    run(["yosys", "-q", "-m", "slang", "-p", script], folder / "elaborate.log")
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="'rtl', an RTL folder beside its design.json (a patched copy), "
                        "or a gate-level netlist of pechora_ofdm")
    parser.add_argument("--out", default=str(ROOT / "build/checks/xcheck"))
    parser.add_argument("--cycles", type=int, default=400)
    arguments = parser.parse_args()

    for tool in ["iverilog", "vvp", "yosys"]:
        if shutil.which(tool) is None:
            sys.exit(f"FAIL: {tool} is not on PATH")

    rtl_folder = arguments.design == "rtl" or Path(arguments.design).is_dir()
    name = "rtl" if arguments.design == "rtl" else Path(arguments.design).stem
    if rtl_folder and arguments.design != "rtl":
        name = "rtl_" + "_".join(Path(arguments.design).parts[-3:-1])
    folder = Path(arguments.out) / name
    folder.mkdir(parents=True, exist_ok=True)
    if rtl_folder:
        # the files that a patched copy's design.json names are relative to the project root
        design_file = ROOT / "design.json" if arguments.design == "rtl" else Path(arguments.design).parent / "design.json"
        if not design_file.is_file():
            sys.exit(f"FAIL: no design description {design_file}")
        netlist = elaborate_rtl(folder, design_file)
        label = f"the RTL of {design_file}"
    else:
        netlist = Path(arguments.design)
        if not netlist.is_file():
            sys.exit(f"FAIL: no netlist {netlist}")
        label = str(netlist)
    models = icarus_cells.prepare(folder)

    # compile and run
    program = folder / "xcheck.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(program), "-s", "xcheck_tb",
         str(HARNESS), str(netlist), *models], folder / "compile.log")
    output = run(["vvp", "-n", str(program), f"+cycles={arguments.cycles}"], folder / "run.log")

    # verdict
    for line in output.splitlines():
        if line.startswith("XCHECK"):
            print(line)
    counted = re.search(r"^XCHECK checked (\d+) core cycles and (\d+) fabric cycles$", output, re.M)
    verdicts = re.findall(r"^XCHECK (PASS|FAIL)\b", output, re.M)
    if not counted or len(verdicts) != 1:
        sys.exit(f"FAIL: the run gave no verdict, see {folder / 'run.log'}")
    core_cycles, fabric_cycles = map(int, counted.groups())
    if core_cycles < arguments.cycles or fabric_cycles < arguments.cycles * 8.695 / 20 - 1:
        sys.exit(f"FAIL: only {core_cycles} core and {fabric_cycles} fabric cycles were checked")
    if verdicts[0] != "PASS":
        sys.exit(f"FAIL: control outputs of {label} are unknown after reset")
    print(f"PASS: no control output of {label} is unknown in {core_cycles} core cycles after reset")


if __name__ == "__main__":
    main()
