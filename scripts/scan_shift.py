#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a gate-level netlist and check it comes out."""

import argparse
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import icarus_cells

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests/scan/scan_shift_tb.sv"
CHAINS = 16
TOP = "pechora_ofdm"
EXTRA_CYCLES = 64

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


def tokens(text):
    return [(token + " ") if token.startswith("\\") else token for token in TOKEN.findall(text)]


def name_of(token):
    # Escaped names keep their backslash, so that \a[0] stays apart from bit 0 of a.
    return token.rstrip()


class Netlist:
    """The flat top module: vector ranges, aliases from assigns, and cell pins."""

    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        modules = {match.group(1): match.group(2) for match in
                   re.finditer(r"\bmodule\s+([A-Za-z_][\w$]*|\\\S+)\s*(.*?)\bendmodule\b", text, re.S)}
        if TOP not in modules:
            raise NetlistError(f"no module {TOP} in {path}")
        if len(modules) > 1:
            raise NetlistError(f"{path} is not flat: it defines {', '.join(sorted(modules))}")

        self.ranges = {}
        self.ports = {}
        self.parent = {}
        self.cells = []
        body = modules[TOP]
        body = body[body.index(";") + 1:]
        for statement in body.split(";"):
            words = tokens(statement)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                self.declare(words)
            elif words[0] == "assign":
                equals = words.index("=")
                left, right = self.bits(words[1:equals]), self.bits(words[equals + 1:])
                if len(left) != len(right):
                    raise NetlistError(f"assign with unequal widths: {statement.strip()}")
                for a, b in zip(left, right):
                    self.union(a, b)
            else:
                self.instance(words, statement)

    def declare(self, words):
        kind = words[0]
        rest = [word for word in words[1:] if word not in ("wire", "reg", "signed")]
        width = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            width = (msb, lsb)
            rest = rest[close + 1:]
        for word in rest:
            if word == ",":
                continue
            name = name_of(word)
            if width:
                self.ranges[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    def bits(self, words):
        """Bit names of an expression, most significant first."""
        if not words:
            raise NetlistError("empty expression")
        if words[0] == "{":
            if words[-1] != "}":
                raise NetlistError(f"unreadable concatenation {' '.join(words)}")
            inner = words[1:-1]
            if len(inner) > 2 and inner[0].isdigit() and inner[1] == "{":
                return self.bits(inner[1:]) * int(inner[0])
            parts, depth, start = [], 0, 0
            for index, word in enumerate(inner):
                depth += word == "{"
                depth -= word == "}"
                if word == "," and depth == 0:
                    parts.append(inner[start:index])
                    start = index + 1
            parts.append(inner[start:])
            return [bit for part in parts for bit in self.bits(part)]
        if "'" in words[0]:
            size, value = words[0].split("'")
            base = value.lstrip("sS")[0].lower()
            digits = value.lstrip("sS")[1:].replace("_", "").lower()
            if base == "b":
                binary = digits
            elif base == "h":
                binary = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else f"{int(d, 16):04b}" for d in digits)
            elif base == "d":
                binary = f"{int(digits):b}"
            else:
                raise NetlistError(f"unsupported constant {words[0]}")
            width = int(size) if size else len(binary)
            binary = binary.rjust(width, "0")[-width:]
            return [f"constant {bit}" for bit in binary]
        name = name_of(words[0])
        if len(words) == 1:
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            return [name]
        if words[1] == "[" and words[-1] == "]":
            if len(words) == 4:
                return [f"{name}[{words[2]}]"]
            if len(words) == 6 and words[3] == ":":
                msb, lsb = int(words[2]), int(words[4])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        raise NetlistError(f"unreadable expression {' '.join(words)}")

    def instance(self, words, statement):
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            raise NetlistError(f"unreadable statement: {statement.strip()[:120]}")
        master, name = words[0], name_of(words[1])
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                raise NetlistError(f"{name}: only named connections are read")
            pin = words[index + 1]
            depth, end = 0, index + 2
            for end in range(index + 2, len(words)):
                depth += words[end] == "("
                depth -= words[end] == ")"
                if depth == 0:
                    break
            expression = words[index + 3:end]
            pins[pin] = self.bits(expression) if expression else []
            index = end + 1
        self.cells.append((master, name, pins))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # constants stay roots, so a tied net reads as the constant
            if a.startswith("constant"):
                a, b = b, a
            self.parent[a] = b


def trace_chains(netlist):
    """Each chain's flops from scan_in[i] to scan_out[i], with the inversion on the way."""
    loads = defaultdict(list)
    flops = {}
    for master, name, pins in netlist.cells:
        for pin, bits in pins.items():
            if len(bits) == 1:
                loads[netlist.find(bits[0])].append((master, name, pin))
        if re.match(r"sg13g2_sdf", master):
            flops[name] = pins
    outputs = {netlist.find(f"scan_out[{i}]"): i for i in range(CHAINS)}
    cells = {name: (master, pins) for master, name, pins in netlist.cells}

    # scan_en and the nets its buffers drive: an AND gate with one of these on
    # its other input passes the chain (the scan_out gates)
    enables, queue = set(), [netlist.find("scan_en")]
    while queue:
        net = queue.pop()
        if net in enables:
            continue
        enables.add(net)
        for master, name, pin in loads[net]:
            if re.match(r"sg13g2_buf_\d", master) and pin == "A":
                queue.append(netlist.find(cells[name][1]["X"][0]))

    def reach(net, inverted):
        """Scan inputs and scan_out ports behind a net, through buffers, inverters
        and AND gates enabled by scan_en."""
        found, ports, queue, seen = [], [], [(net, inverted)], set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                ports.append((outputs[net], inverted))
            for master, name, pin in loads[net]:
                if re.match(r"sg13g2_sdf", master) and pin == "SCD":
                    found.append((name, inverted))
                elif re.match(r"sg13g2_buf_\d", master) and pin == "A":
                    queue.append((netlist.find(cells[name][1]["X"][0]), inverted))
                elif re.match(r"sg13g2_inv_\d", master) and pin == "A":
                    queue.append((netlist.find(cells[name][1]["Y"][0]), not inverted))
                elif re.match(r"sg13g2_and2_\d", master) and pin in ("A", "B"):
                    other = cells[name][1].get("B" if pin == "A" else "A")
                    if other and len(other) == 1 and netlist.find(other[0]) in enables:
                        queue.append((netlist.find(cells[name][1]["X"][0]), inverted))
        return found, ports

    chains, problems = {}, {}
    for i in range(CHAINS):
        members, inverted, seen = [], False, set()
        next_flops, ports = reach(netlist.find(f"scan_in[{i}]"), False)
        while True:
            if len(next_flops) + len(ports) > 1:
                names = [name for name, _ in next_flops] + [f"scan_out[{port}]" for port, _ in ports]
                problems[i] = f"branches after {members[-1] if members else f'scan_in[{i}]'} to {', '.join(names)}"
                break
            if ports:
                port, inverted = ports[0]
                if port != i:
                    problems[i] = f"ends on scan_out[{port}]"
                else:
                    chains[i] = (members, inverted)
                break
            if not next_flops:
                where = members[-1] if members else f"scan_in[{i}]"
                problems[i] = f"cut after {where}: it reaches no scan input and not scan_out[{i}]"
                break
            name, inverted = next_flops[0]
            if name in seen:
                problems[i] = f"loops back to {name}"
                break
            seen.add(name)
            members.append(name)
            pins = flops[name]
            next_flops, ports = [], []
            for pin, flip in (("Q", False), ("Q_N", True)):
                if pins.get(pin):
                    more_flops, more_ports = reach(netlist.find(pins[pin][0]), inverted != flip)
                    next_flops += more_flops
                    ports += more_ports
    return chains, problems, len(flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", default=str(ROOT / "build/checks/scan"))
    arguments = parser.parse_args()

    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            sys.exit(f"FAIL: {tool} is not on PATH")
    netlist_path = Path(arguments.netlist)
    if not netlist_path.is_file():
        sys.exit(f"FAIL: no netlist {netlist_path}")

    # trace
    try:
        netlist = Netlist(netlist_path)
        chains, problems, flop_count = trace_chains(netlist)
    except NetlistError as error:
        sys.exit(f"FAIL: {error}")
    for i in range(CHAINS):
        if i in chains:
            members, inverted = chains[i]
            print(f"chain {i:2d}: {len(members):4d} flops from {members[0] if members else '-'} "
                  f"to {members[-1] if members else '-'}{', inverted' if inverted else ''}")
        else:
            print(f"chain {i:2d}: {problems[i]}")
    on_chains = sum(len(members) for members, _ in chains.values())
    print(f"{on_chains} of {flop_count} scan flops are on traced chains")
    if not chains:
        sys.exit("FAIL: no chain could be traced")

    # stimulus
    # Chain i's scan_out at the falling edge of cycle c holds the bit that went
    # in at cycle c - length, inverted where the chain inverts.
    longest = max(len(members) for members, _ in chains.values())
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(7)
    drive = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    folder = Path(arguments.out) / netlist_path.stem
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = folder / "stimulus.hex"
    with open(stimulus, "w") as stream:
        for cycle in range(cycles):
            care = expected = driven = 0
            for i in range(CHAINS):
                driven |= drive[cycle][i] << i
                if i in chains and cycle >= len(chains[i][0]):
                    members, inverted = chains[i]
                    care |= 1 << i
                    expected |= (drive[cycle - len(members)][i] ^ inverted) << i
            stream.write(f"{care:04x}{expected:04x}{driven:04x}\n")

    # simulate
    models = icarus_cells.prepare(folder)
    program = folder / "scan_shift.vvp"
    compile_run = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(program), "-s", "scan_shift_tb",
                                  str(HARNESS), str(netlist_path), *models],
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "compile.log").write_text(compile_run.stdout)
    if compile_run.returncode != 0:
        print(compile_run.stdout[-3000:])
        sys.exit(f"FAIL: iverilog stopped, see {folder / 'compile.log'}")
    simulation = subprocess.run(["vvp", "-n", str(program), f"+stimulus={stimulus}", f"+cycles={cycles}"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "run.log").write_text(simulation.stdout)
    for line in simulation.stdout.splitlines():
        if line.startswith("SCAN"):
            print(line)

    # verdict
    if simulation.returncode != 0 or not re.search(rf"^SCAN checked {cycles} cycles$", simulation.stdout, re.M):
        sys.exit(f"FAIL: the simulation did not finish, see {folder / 'run.log'}")
    failed = sorted(set(problems) | {int(i) for i in re.findall(r"^SCAN chain (\d+) failed", simulation.stdout, re.M)})
    if failed:
        sys.exit(f"FAIL: chains {', '.join(map(str, failed))} of {netlist_path} do not shift")
    print(f"PASS: all {CHAINS} chains of {netlist_path} shift ({on_chains} flops)")


if __name__ == "__main__":
    main()
