#!/usr/bin/env python3
"""Compares two abstract LEFs of the block as the chip sees them."""

import argparse
import sys
from collections import Counter


class LefError(Exception):
    pass


SECTIONS = ("MACRO", "PIN", "PORT", "OBS", "UNITS", "END")


def tokens(path):
    """Statements of a LEF file as (line number, words), split at ';'."""
    statements = []
    words = []
    start = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.split("#", 1)[0]
            split = line.split()
            # A line that opens or closes a section has no ';'.
            if not words and split and split[0] in SECTIONS and ";" not in line:
                statements.append((number, split))
                continue
            for word in split:
                if start is None:
                    start = number
                if word.endswith(";"):
                    if word != ";":
                        words.append(word[:-1])
                    if not words:
                        raise LefError(f"line {number}: ';' without a statement")
                    statements.append((start, words))
                    words, start = [], None
                else:
                    words.append(word)
    if words:
        raise LefError(f"line {start}: statement without ';' at the end of the file")
    return statements


def nanometres(word, number):
    try:
        return round(float(word) * 1000)
    except ValueError:
        raise LefError(f"line {number}: '{word}' is not a number")


def geometry(statements, position, owner):
    """Shapes of a PORT or OBS section up to its END, as a list of tuples."""
    shapes = []
    layer = None
    while position < len(statements):
        number, words = statements[position]
        position += 1
        keyword = words[0]
        if words == ["END"]:
            return shapes, position
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "CLASS":
            shapes.append(("CLASS", words[1]))
        elif keyword in ("RECT", "POLYGON"):
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if layer is None:
                raise LefError(f"line {number}: {keyword} of {owner} before any LAYER")
            points = [nanometres(value, number) for value in values]
            if keyword == "RECT":
                if len(points) != 4:
                    raise LefError(f"line {number}: RECT of {owner} with {len(points)} numbers")
                points = [min(points[0], points[2]), min(points[1], points[3]),
                          max(points[0], points[2]), max(points[1], points[3])]
            elif len(points) < 6 or len(points) % 2:
                raise LefError(f"line {number}: POLYGON of {owner} with {len(points)} numbers")
            shapes.append((layer, keyword) + tuple(points))
        elif keyword == "VIA":
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 3:
                raise LefError(f"line {number}: VIA of {owner} not read")
            shapes.append(("VIA", values[2], nanometres(values[0], number), nanometres(values[1], number)))
        else:
            raise LefError(f"line {number}: '{' '.join(words)}' in {owner} not read")
    raise LefError(f"{owner} has no END")


def read_lef(path):
    try:
        statements = tokens(path)
    except OSError as error:
        raise LefError(f"cannot read: {error.strerror}")
    except UnicodeDecodeError:
        raise LefError("not a text file")
    header = {}
    macros = {}
    position = 0
    while position < len(statements):
        number, words = statements[position]
        position += 1
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            header[keyword] = " ".join(words[1:])
        elif words == ["UNITS"]:
            while position < len(statements) and statements[position][1] != ["END", "UNITS"]:
                unit_number, unit_words = statements[position]
                if unit_words[:2] != ["DATABASE", "MICRONS"]:
                    raise LefError(f"line {unit_number}: '{' '.join(unit_words)}' in UNITS not read")
                header["UNITS"] = unit_words[2]
                position += 1
            position += 1
        elif keyword == "MACRO":
            macro, position = read_macro(statements, position, words[1])
            macros[words[1]] = macro
        elif words == ["END", "LIBRARY"]:
            break
        else:
            raise LefError(f"line {number}: '{' '.join(words)}' not read")
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, where one is expected")
    name, macro = next(iter(macros.items()))
    macro["name"] = name
    macro["header"] = header
    return macro


def read_macro(statements, position, name):
    macro = {"CLASS": "none", "FOREIGN": "none", "ORIGIN": None, "SIZE": None,
             "SITE": "none", "SYMMETRY": "none", "pins": {}, "obstructions": []}
    while position < len(statements):
        number, words = statements[position]
        position += 1
        keyword = words[0]
        if words == ["END", name]:
            if macro["SIZE"] is None:
                raise LefError(f"macro {name} has no SIZE")
            return macro, position
        if keyword in ("CLASS", "FOREIGN", "SYMMETRY"):
            macro[keyword] = " ".join(words[1:])
        elif keyword == "SITE":
            site = " ".join(words[1:])
            macro["SITE"] = site if macro["SITE"] == "none" else f"{macro['SITE']}, {site}"
        elif keyword == "ORIGIN" and len(words) == 3:
            macro["ORIGIN"] = (nanometres(words[1], number), nanometres(words[2], number))
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["SIZE"] = (nanometres(words[1], number), nanometres(words[3], number))
        elif keyword == "PIN":
            pin, position = read_pin(statements, position, words[1])
            if words[1] in macro["pins"]:
                raise LefError(f"line {number}: pin {words[1]} given twice")
            macro["pins"][words[1]] = pin
        elif words == ["OBS"]:
            shapes, position = geometry(statements, position, "OBS")
            macro["obstructions"].extend(shapes)
        else:
            raise LefError(f"line {number}: '{' '.join(words)}' in macro {name} not read")
    raise LefError(f"macro {name} has no END")


def read_pin(statements, position, name):
    pin = {"DIRECTION": "none", "USE": "SIGNAL", "SHAPE": "none", "antenna": [], "ports": []}
    while position < len(statements):
        number, words = statements[position]
        position += 1
        keyword = words[0]
        if words == ["END", name]:
            if not pin["ports"]:
                raise LefError(f"pin {name} has no PORT")
            return pin, position
        if keyword in ("DIRECTION", "USE", "SHAPE"):
            pin[keyword] = " ".join(words[1:])
        elif keyword.startswith("ANTENNA"):
            pin["antenna"].append(" ".join(words))
        elif words == ["PORT"]:
            shapes, position = geometry(statements, position, f"pin {name}")
            pin["ports"].append(tuple(sorted(shapes)))
        else:
            raise LefError(f"line {number}: '{' '.join(words)}' in pin {name} not read")
    raise LefError(f"pin {name} has no END")


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def describe(shape):
    if shape[0] == "CLASS":
        return f"CLASS {shape[1]}"
    if shape[0] == "VIA":
        return f"VIA {shape[1]} at ({microns(shape[2])}, {microns(shape[3])})"
    points = [microns(value) for value in shape[2:]]
    return f"{shape[0]} {shape[1]} {' '.join(points)}"


def compare(before, after, names):
    """Lines of the report and the number of differences that fail."""
    lines = []
    failures = 0

    def item(label, old, new):
        nonlocal failures
        if old == new:
            lines.append(f"equal: {label} {old}")
        else:
            lines.append(f"differs: {label} {old} ({names[0]}), {new} ({names[1]})")
            failures += 1

    # header and macro
    for key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS"):
        item(key, before["header"].get(key, "none"), after["header"].get(key, "none"))
    item("MACRO", before["name"], after["name"])
    for key in ("CLASS", "FOREIGN", "SITE", "SYMMETRY"):
        item(key, before[key], after[key])
    # A LEF without ORIGIN has its origin at 0 0.
    for key, separator in (("ORIGIN", " "), ("SIZE", " BY ")):
        item(key, *(separator.join(microns(value) for value in macro[key] or (0, 0)) for macro in (before, after)))

    # pins, signals apart from supplies
    supplies = ("POWER", "GROUND")
    for group, label in ((False, "signal pins"), (True, "supply pins")):
        old = {name: pin for name, pin in before["pins"].items() if (pin["USE"] in supplies) == group}
        new = {name: pin for name, pin in after["pins"].items() if (pin["USE"] in supplies) == group}
        start = failures
        for name in sorted(set(old) - set(new)):
            lines.append(f"differs: pin {name} only in {names[0]}")
            failures += 1
        for name in sorted(set(new) - set(old)):
            lines.append(f"differs: pin {name} only in {names[1]}")
            failures += 1
        shapes = 0
        for name in sorted(set(old) & set(new)):
            for key in ("DIRECTION", "USE", "SHAPE"):
                if old[name][key] != new[name][key]:
                    lines.append(f"differs: pin {name} {key} {old[name][key]} ({names[0]}), "
                                 f"{new[name][key]} ({names[1]})")
                    failures += 1
            old_shapes = Counter(shape for port in old[name]["ports"] for shape in port)
            new_shapes = Counter(shape for port in new[name]["ports"] for shape in port)
            shapes += sum(old_shapes.values())
            if old_shapes != new_shapes:
                gone = ", ".join(describe(shape) for shape in sorted((old_shapes - new_shapes).elements()))
                added = ", ".join(describe(shape) for shape in sorted((new_shapes - old_shapes).elements()))
                lines.append(f"differs: pin {name} shapes {gone or 'none'} ({names[0]}), "
                             f"{added or 'none'} ({names[1]})")
                failures += 1
            elif sorted(old[name]["ports"]) != sorted(new[name]["ports"]):
                lines.append(f"differs: pin {name} shapes are grouped into other ports")
                failures += 1
        if failures == start:
            layers = sorted({shape[0] for pin in old.values() for port in pin["ports"] for shape in port})
            detail = ", ".join(f"{name} {old[name]['USE']}" for name in sorted(old)) if group else f"{len(old)} pins"
            lines.append(f"equal: {label} ({detail}) with their directions, uses and {shapes} shapes on "
                         f"{', '.join(layers) or 'no layer'}")

    # obstructions
    old_obstructions = Counter(before["obstructions"])
    new_obstructions = Counter(after["obstructions"])
    if old_obstructions == new_obstructions:
        layers = sorted({shape[0] for shape in old_obstructions})
        count = sum(old_obstructions.values())
        lines.append(f"equal: obstructions, {count} shapes on {', '.join(layers) or 'no layer'}")
    else:
        for shape in sorted((old_obstructions - new_obstructions).elements()):
            lines.append(f"differs: obstruction {describe(shape)} only in {names[0]}")
            failures += 1
        for shape in sorted((new_obstructions - old_obstructions).elements()):
            lines.append(f"differs: obstruction {describe(shape)} only in {names[1]}")
            failures += 1

    # Antenna areas follow the cells inside the block, which a functional ECO
    # may change, so they are listed for the chip's antenna check and pass.
    changed = 0
    for name in sorted(set(before["pins"]) & set(after["pins"])):
        old = Counter(before["pins"][name]["antenna"])
        new = Counter(after["pins"][name]["antenna"])
        if old != new:
            lines.append(f"antenna: pin {name} {'; '.join(sorted((old - new).elements())) or 'none'} ({names[0]}), "
                         f"{'; '.join(sorted((new - old).elements())) or 'none'} ({names[1]})")
            changed += 1
    if changed:
        pins = "pin" if changed == 1 else "pins"
        lines.append(f"antenna areas changed on {changed} {pins}, which does not fail the comparison")
    else:
        lines.append("equal: antenna areas of every pin")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", default="before,after", help="names of the two files in the report, by a comma")
    parser.add_argument("--report", help="file for the report, which is also printed")
    arguments = parser.parse_args()
    names = arguments.names.split(",")
    if len(names) != 2:
        parser.error("--names takes two names")

    lines = [f"LEF {names[0]}: {arguments.before}", f"LEF {names[1]}: {arguments.after}"]
    macros = []
    for path in (arguments.before, arguments.after):
        try:
            macros.append(read_lef(path))
        except LefError as error:
            lines.append(f"FAIL: {path}: {error}")
    if len(macros) == 2:
        found, failures = compare(macros[0], macros[1], names)
        lines.extend(found)
        if failures:
            lines.append(f"FAIL: {failures} {'difference' if failures == 1 else 'differences'} "
                         "in outline, pins, supplies or obstructions")
        else:
            lines.append("PASS: outline, pins, supplies and obstructions are equal")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as file:
            file.write(text)
    print(text, end="")
    return 0 if lines[-1].startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
