#!/usr/bin/env python3
"""Wire capacitance of a routed database against the flow's layer estimate.

Run with `openroad -python rc_calibration.py DATABASE SPEF`. SPEF holds the
database's parasitics as sign-off extracts them (for the slow corner, its
capacitance scale). For every routed signal net the script sums the routed
length on each layer and compares the net's extracted capacitance with the
estimate from the platform's per-layer capacitance (set_layer_rc), which the
flow's global-route repair uses. It prints, per layer mix, the ratio of
extracted to estimated capacitance, and a least-squares capacitance per um for
each layer, which is what a calibrated set_layer_rc would take.
"""

import re
import sys
from collections import defaultdict

import numpy
import odb
from openroad import Design, Tech

# the platform's estimate (fF/um), from its setRC.tcl
PLATFORM = {"Metal2": 0.169121, "Metal3": 0.182832, "Metal4": 0.166454, "Metal5": 0.0857431}


def spef_caps(path):
    """Total capacitance of each net in fF, after the file's C_UNIT."""
    caps, names, unit = {}, {}, 1.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1000.0, "FF": 1.0}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                for line in stream:
                    match = re.match(r"\*(\d+)\s+(\S+)", line)
                    if not match:
                        break
                    names["*" + match.group(1)] = match.group(2).replace("\\", "")
            if line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                caps[names.get(name, name)] = float(total) * unit
    return caps


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python rc_calibration.py DATABASE SPEF")
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    caps = spef_caps(sys.argv[2])
    if not caps:
        sys.exit(f"FAIL: no *D_NET in {sys.argv[2]}")

    layers = list(PLATFORM)
    rows, totals, missing = [], [], 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getWire() is None:
            continue
        lengths = defaultdict(float)
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            piece = odb.dbWirePathShape()
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    continue
                length = max(shape.getDX(), shape.getDY()) / block.getDbUnitsPerMicron()
                lengths[piece.layer.getName()] += length
        if sum(lengths.values()) < 50:
            continue
        name = net.getName()
        if name not in caps:
            missing += 1
            continue
        rows.append([lengths.get(layer, 0.0) for layer in layers])
        totals.append(caps[name])
    if not rows:
        sys.exit("FAIL: no routed net of 50 um or more was found in the SPEF")
    lengths = numpy.array(rows)
    extracted = numpy.array(totals)
    estimated = lengths @ numpy.array([PLATFORM[layer] for layer in layers])
    print(f"{len(rows)} signal nets of 50 um or more, {missing} not in the SPEF")
    print(f"extracted {extracted.sum() / 1000:.1f} pF against the estimate's {estimated.sum() / 1000:.1f} pF: "
          f"ratio {extracted.sum() / estimated.sum():.2f}")
    ratios = extracted / estimated
    for q in (10, 50, 90):
        print(f"ratio, {q}th percentile of nets: {numpy.percentile(ratios, q):.2f}")
    fit, *_ = numpy.linalg.lstsq(lengths, extracted, rcond=None)
    for layer, value, length in zip(layers, fit, lengths.sum(axis=0)):
        print(f"{layer}: fitted {value:.3f} fF/um against {PLATFORM[layer]:.3f} ({length / 1e3:.0f} mm routed)")


main()
