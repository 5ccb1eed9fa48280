# Supply grid current density against the technology LEF's DC limits

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

# the orientations of a placed master, as maps of a point about its origin
ORIENTATIONS = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
    "MYR90": lambda x, y: (-y, -x),
}

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
TECH_LEF = KIT / "sg13g2_stdcell/lef/sg13g2_tech.lef"
CELL_LEFS = [KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
             KIT / "sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 20.0


def fail(message):
    # openroad -python prints a traceback for SystemExit, so we leave directly.
    print(f"FAIL: {message}", flush=True)
    os._exit(1)


def read_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer: {layer: (type, limit)} in mA per um or per cut."""
    limits = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        density = re.search(r"^\s*DCCURRENTDENSITY\b(.*?);", body, re.M | re.S)
        if not kind or kind.group(1) not in ("ROUTING", "CUT") or not density:
            continue
        value = re.fullmatch(r"\s*AVERAGE\s+([\d.eE+-]+)\s*", density.group(1))
        if not value:
            fail(f"DCCURRENTDENSITY of {name} in {path} is not a single average: {density.group(1).strip()}")
        limits[name] = (kind.group(1), float(value.group(1)))
    if not limits:
        fail(f"no DCCURRENTDENSITY in {path}")
    return limits


def load_block(path):
    database = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(database, str(path))
    else:
        for lef in [TECH_LEF, *CELL_LEFS]:
            odb.read_lef(database, str(lef))
        odb.read_def(database.getTech(), str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return chip.getBlock()


def via_parts(via):
    """(bottom layer, top layer, cut layer, cuts, metal boxes relative to the origin)."""
    cuts = 0
    cut_layer = None
    metal = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None:
            continue
        if layer.getType() == "CUT":
            cuts += 1
            cut_layer = layer.getName()
        else:
            metal.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return via.getBottomLayer().getName(), via.getTopLayer().getName(), cut_layer, cuts, metal


class Grid:
    """The shapes and vias of one supply net, binned for lookup by point."""

    def __init__(self, block, net_name):
        net = block.findNet(net_name)
        if net is None:
            fail(f"no net {net_name} in the design")
        units = block.getDbUnitsPerMicron()
        self.shapes = defaultdict(list)
        self.vias = defaultdict(list)

        def add_shape(layer, x0, y0, x1, y1):
            box = (x0 / units, y0 / units, x1 / units, y1 / units)
            for key in self.keys(layer, box):
                self.shapes[key].append(box)

        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    add_shape(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    continue
                via = box.getBlockVia() or box.getTechVia()
                bottom, top, cut_layer, cuts, metal = via_parts(via)
                x, y = box.getViaXY()
                for layer, x0, y0, x1, y1 in metal:
                    add_shape(layer, x + x0, y + y0, x + x1, y + y1)
                entry = {"bbox": (box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units),
                         "cut_layer": cut_layer, "cuts": cuts, "rows": [], "current": 0.0}
                for key in self.keys((bottom, top), entry["bbox"]):
                    self.vias[key].append(entry)

        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    add_shape(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

        # Supply pins of macros and of cells are part of the grid the solver
        # sees: its segments also run inside the cells' rail pins.
        for iterm in net.getITerms():
            inst = iterm.getInst()
            # dbBox.getBox() and dbTransform.apply() find no matching overload
            # in this OpenROAD's Python binding, so the master's pin shapes are
            # placed here: orientation about the origin, then the offset
            origin_x, origin_y = inst.getOrigin()
            orient = inst.getOrient()
            if orient not in ORIENTATIONS:
                fail(f"macro {inst.getName()} has an orientation ({orient}) the check does not place")
            for pin in iterm.getMTerm().getMPins():
                for box in pin.getGeometry():
                    if box.getTechLayer() is None:
                        continue
                    corners = [ORIENTATIONS[orient](x, y) for x, y in
                               ((box.xMin(), box.yMin()), (box.xMax(), box.yMax()))]
                    xs = [x + origin_x for x, _ in corners]
                    ys = [y + origin_y for _, y in corners]
                    add_shape(box.getTechLayer().getName(), min(xs), min(ys), max(xs), max(ys))

        if not self.shapes:
            fail(f"net {net_name} has no special wires")

    @staticmethod
    def keys(layer, box):
        for i in range(math.floor(box[0] / BIN), math.floor(box[2] / BIN) + 1):
            for j in range(math.floor(box[1] / BIN), math.floor(box[3] / BIN) + 1):
                yield layer, i, j

    @staticmethod
    def inside(point, box):
        tolerance = 1e-4
        return (box[0] - tolerance <= point[0] <= box[2] + tolerance
                and box[1] - tolerance <= point[1] <= box[3] + tolerance)

    def width(self, layer, start, end):
        """Width of the widest shape that holds the whole segment, or None."""
        key = (layer, math.floor(start[0] / BIN), math.floor(start[1] / BIN))
        widths = []
        for box in self.shapes.get(key, []):
            if self.inside(start, box) and self.inside(end, box):
                if start[1] == end[1] and start[0] != end[0]:
                    widths.append(box[3] - box[1])
                elif start[0] == end[0] and start[1] != end[1]:
                    widths.append(box[2] - box[0])
                else:
                    widths.append(min(box[2] - box[0], box[3] - box[1]))
        if widths:
            return max(widths)
        # The solver joins a cell's pin to the rail by a short segment that no
        # one shape holds: where each end lies in a shape of the net, the
        # narrower of the two shapes' widths counts.
        ends = []
        for point in (start, end):
            key = (layer, math.floor(point[0] / BIN), math.floor(point[1] / BIN))
            holding = [min(box[2] - box[0], box[3] - box[1])
                       for box in self.shapes.get(key, []) if self.inside(point, box)]
            if not holding:
                return None
            ends.append(max(holding))
        return min(ends)

    def via(self, layers, points):
        """The via between two layers that holds one of the points, nearest first."""
        found = []
        for point in points:
            key = (layers, math.floor(point[0] / BIN), math.floor(point[1] / BIN))
            for entry in self.vias.get(key, []):
                if self.inside(point, entry["bbox"]):
                    box = entry["bbox"]
                    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                    found.append((math.dist(centre, point), id(entry), entry))
        return min(found)[2] if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("currents", nargs="*")
    arguments = parser.parse_args(sys.argv[1:])

    if not arguments.currents:
        fail("no current files given: the sign-off run has not written ir/NET.current.csv yet")
    for path in [arguments.design, *arguments.currents, TECH_LEF]:
        if not Path(path).is_file():
            fail(f"no file {path}")

    limits = read_limits(TECH_LEF)
    block = load_block(Path(arguments.design))
    over = []
    worst = {}
    counted = 0
    inside_macros = 0
    units = block.getDbUnitsPerMicron()
    macro_boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macro_boxes.append((box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units))

    for path in map(Path, arguments.currents):
        net_name = path.name.removesuffix(".current.csv")
        grid = Grid(block, net_name)
        vias = []

        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            if next(reader, None) != HEADER:
                fail(f"{path} does not start with the solver's header")
            rows = 0
            for number, row in enumerate(reader, start=2):
                where = f"{path}:{number}"
                try:
                    layer0, x0, y0, layer1, x1, y1, amperes = row
                    start, end = (float(x0), float(y0)), (float(x1), float(y1))
                    milliamperes = abs(float(amperes)) * 1e3
                except ValueError:
                    fail(f"unreadable line {where}: {','.join(row)}")
                rows += 1

                # The solver models an SRAM's own supply network inside its
                # outline; that network is the macro's, with no shapes in the
                # database, so segments inside an SRAM that no shape of the
                # net holds are counted apart and left out.
                inside_macro = any(Grid.inside(start, box) and Grid.inside(end, box) for box in macro_boxes)

                # wire segment
                if layer0 == layer1:
                    if layer0 not in limits:
                        fail(f"{layer0} at {where} has no current limit")
                    width = grid.width(layer0, start, end)
                    if width is None and inside_macro:
                        inside_macros += 1
                        continue
                    if width is None:
                        fail(f"no {net_name} shape on {layer0} holds the segment at {where}")
                    density = milliamperes / width
                    ratio = density / limits[layer0][1]
                    text = f"{net_name} {layer0} ({start[0]:g}, {start[1]:g}) to ({end[0]:g}, {end[1]:g}), " \
                           f"{milliamperes:.4g} mA over {width:g} um = {density:.4g} mA/um"
                    worst[layer0] = max(worst.get(layer0, (0, "")), (ratio, text))
                    if ratio > 1:
                        over.append((ratio, text, limits[layer0][1], "mA/um"))
                    continue

                # via
                entry = grid.via((layer0, layer1), [start, end]) or grid.via((layer1, layer0), [end, start])
                if entry is None and inside_macro:
                    inside_macros += 1
                    continue
                if entry is None:
                    fail(f"no {net_name} via between {layer0} and {layer1} at {where}")
                if entry["cut_layer"] not in limits or entry["cuts"] == 0:
                    fail(f"the via at {where} has no cut layer with a current limit")
                if not entry["rows"]:
                    vias.append(entry)
                entry["rows"].append(where)
                entry["current"] += milliamperes
            if rows == 0:
                fail(f"{path} holds no segments")
            counted += rows

        # A via array is one resistor to the solver, so we share its current
        # out over its cuts. Where the solver splits a via, its rows add up.
        for entry in vias:
            layer = entry["cut_layer"]
            per_cut = entry["current"] / entry["cuts"]
            ratio = per_cut / limits[layer][1]
            box = entry["bbox"]
            text = f"{net_name} {layer} at ({(box[0] + box[2]) / 2:g}, {(box[1] + box[3]) / 2:g}), " \
                   f"{entry['current']:.4g} mA over {entry['cuts']} cuts = {per_cut:.4g} mA a cut"
            worst[layer] = max(worst.get(layer, (0, "")), (ratio, text))
            if ratio > 1:
                over.append((ratio, text, limits[layer][1], "mA a cut"))

    # report
    print(f"{counted} segments and vias in {len(arguments.currents)} files")
    print(f"left out: {inside_macros} segments and vias inside the outlines of {len(macro_boxes)} SRAMs "
          f"that no shape of the net holds (the macros' own supply network)")
    if counted == inside_macros:
        fail("every segment lies inside an SRAM: no grid segment was checked")
    print(f"{'layer':<10} {'limit':>8} {'worst':>7}  where")
    for layer in sorted(worst, key=lambda name: list(limits).index(name)):
        ratio, text = worst[layer]
        print(f"{layer:<10} {limits[layer][1]:>8g} {100 * ratio:>6.1f}%  {text}")
    for ratio, text, limit, unit in sorted(over, reverse=True)[:20]:
        print(f"over: {text}, limit {limit:g} {unit} ({100 * ratio:.0f}%)")
    if over:
        fail(f"{len(over)} segments or vias are over the DC current limit")
    print("PASS: every grid segment and via is within the DC current limit", flush=True)


main()
