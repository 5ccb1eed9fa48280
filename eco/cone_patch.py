#!/usr/bin/env python3
"""Copy the fan-in cones of changed registers and outputs into a Tcl patch."""
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);", re.M)
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|sdfbb|dfrbpq|sdfrbpq)")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_liberty_outputs(paths):
    outputs = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
    return outputs


def read_netlist(path, assigns_allowed=False):
    text = open(path).read()
    module = text[text.index("module "):]
    ports = {}
    for direction, width, name in PORT.findall(module):
        name = net_name(name)
        if width:
            high, low = (int(value) for value in width.strip()[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    instances = {}
    for master, name, body in INSTANCE.findall(module):
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net:
                pins[pin] = net_name(net)
        instances[net_name(name)] = (master, pins)
    if not assigns_allowed and re.search(r"^\s*assign\s", module, re.M):
        sys.exit(f"{path}: assign statements are not handled")
    return ports, instances


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="netlist of the database to patch")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--new-registers", nargs="+", required=True, help="patterns of the new registers")
    parser.add_argument("--changed-registers", nargs="*", default=[], help="patterns of changed old registers")
    parser.add_argument("--changed-outputs", nargs="*", default=[], help="patterns of changed output ports")
    parser.add_argument("--scan-flop", required=True, help="scan flip-flop that replaces the new registers")
    parser.add_argument("--prefix", default="peak_eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = read_liberty_outputs(args.liberty)
    new_ports, new_cells = read_netlist(args.new)
    _, old_cells = read_netlist(args.old, assigns_allowed=True)

    # drivers and loads of the new netlist
    driver = {}
    loads = {}
    for name, (master, pins) in new_cells.items():
        if master not in outputs:
            sys.exit(f"no Liberty cell {master}")
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def is_sequential(name):
        return SEQUENTIAL.match(new_cells[name][0]) is not None

    new_flops = sorted(name for name in new_cells
                       if is_sequential(name) and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.new_registers))
    for name in new_flops:
        if name in old_cells:
            sys.exit(f"new register {name} is already in the old netlist")
    changed_flops = sorted(name for name in new_cells
                           if is_sequential(name) and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed_registers))
    for name in changed_flops:
        if name not in old_cells:
            sys.exit(f"changed register {name} is not in the old netlist")
    changed_outputs = sorted((port for port, direction in new_ports.items()
                              if direction == "output" and any(fnmatch.fnmatchcase(port, pattern) for pattern in args.changed_outputs)),
                             key=lambda port: (port.split("[")[0], int(port.split("[")[1][:-1]) if "[" in port else 0))
    if not new_flops or (args.changed_registers and not changed_flops) or (args.changed_outputs and not changed_outputs):
        sys.exit("an endpoint pattern matches nothing")
    new_flop_set = set(new_flops)

    # Cones stop at register outputs, input ports and constants. Buffers are
    # passed through, so a net of the copy stands for a buffered group.
    cone_cells = set()
    leaves = {}

    def source(net):
        seen = []
        while True:
            if net in new_ports and new_ports[net] == "input":
                return ("port", net)
            if net not in driver:
                sys.exit(f"net {net} has no driver in the new netlist")
            name, pin = driver[net]
            master = new_cells[name][0]
            if master in TIE:
                return ("tie", TIE[master])
            if BUFFER.match(master):
                net = new_cells[name][1]["A"]
                seen.append(name)
                continue
            if is_sequential(name):
                if name in new_flop_set:
                    return ("new", name)
                if name not in old_cells:
                    sys.exit(f"cone leaf {name} is neither an old nor a new register")
                return ("old", name, pin)
            if master == "sg13g2_slgcp_1":
                sys.exit(f"net {net} in a data cone comes from the clock gate {name}")
            return ("cell", name)

    def trace(net):
        stack = [net]
        while stack:
            current = source(stack.pop())
            if current[0] == "cell":
                name = current[1]
                if name in cone_cells:
                    continue
                cone_cells.add(name)
                master, pins = new_cells[name]
                for pin, input_net in pins.items():
                    if pin not in outputs[master]:
                        stack.append(input_net)
            else:
                leaves[current] = leaves.get(current, 0) + 1

    # Each copied gate belongs to the unit of the first endpoint whose cone
    # holds it, which places it (a changed output belongs to the registers).
    cell_unit = {}
    for name in new_flops + changed_flops:
        before = set(cone_cells)
        trace(new_cells[name][1]["D"])
        for cell in cone_cells - before:
            cell_unit[cell] = name.split(".")[0]
    for port in changed_outputs:
        before = set(cone_cells)
        trace(port)
        for cell in cone_cells - before:
            cell_unit[cell] = "u_registers"

    # net references of the copy
    new_nets = {}

    def new_net(key):
        if key not in new_nets:
            new_nets[key] = f"{args.prefix}net{len(new_nets) + 1}"
        return new_nets[key]

    def reference(net):
        kind = source(net)
        if kind[0] == "cell":
            driver_pin(kind[1])
            return f"new {new_net(kind)}"
        if kind[0] == "new":
            return f"new {new_net(kind)}"
        if kind[0] == "old":
            return f"old {tcl_word(db_name(kind[1]))} {kind[2]}"
        if kind[0] == "port":
            return f"port {tcl_word(kind[1])}"
        return f"tie {kind[1]}"

    def driver_pin(name):
        master = new_cells[name][0]
        pins = [pin for pin in new_cells[name][1] if pin in outputs[master]]
        if len(pins) != 1:
            sys.exit(f"{name} has {len(pins)} connected outputs")
        return pins[0]

    # Clock and reset of a new register: the old registers on the same net
    # of the new netlist, from which the ECO picks a near one.
    def like(name, pin, same_unit=True):
        net = new_cells[name][1][pin]
        peers = [load for load, load_pin in loads.get(net, [])
                 if load_pin == pin and load in old_cells and is_sequential(load)]
        unit = name.split(".")[0]
        local = [peer for peer in peers if peer.split(".")[0] == unit]
        return sorted(local or peers) if same_unit else sorted(peers)

    # Every old register on a clock net of the patched netlist may lend its
    # clock leaf, whatever its unit, so the lists go once a net.
    clock_lists = {}

    # the clock port behind buffers and clock gates
    def clock_root(net):
        while net not in new_ports:
            name, pin = driver[net]
            master, pins = new_cells[name]
            if BUFFER.match(master) or master.startswith("sg13g2_inv"):
                net = pins["A"]
            elif master == "sg13g2_slgcp_1":
                net = pins["CLK"]
            else:
                sys.exit(f"clock net {net} is driven by {master} {name}")
        return net

    lines = ["# Generated by eco/cone_patch.py from the patched synthesis; do not edit.",
             f"set eco_cells {{"]
    for name in sorted(cone_cells):
        master, pins = new_cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            connections.append(f"{{{pin} {reference(net)}}}")
        lines.append(f"  {{{tcl_word(args.prefix + name.strip('_'))} {master} {{{' '.join(connections)}}}}}")
    lines.append("}")
    lines.append("set eco_flops {")
    for name in new_flops:
        master, pins = new_cells[name]
        reset = pins["RESET_B"]
        reset_kind = source(reset)
        if reset_kind[0] == "tie":
            reset_text = f"tie {reset_kind[1]}"
        else:
            peers = like(name, "RESET_B")
            if not peers:
                sys.exit(f"no old register shares the reset of {name}")
            reset_text = "like {" + " ".join(tcl_word(db_name(peer)) for peer in peers) + "}"
        clock_peers = like(name, "CLK", same_unit=False)
        domain = clock_root(pins["CLK"])
        clock_key = clock_lists.setdefault(pins["CLK"], (f"clock{len(clock_lists) + 1}", clock_peers))[0]
        if not clock_peers:
            sys.exit(f"no old register shares the clock of {name}")
        lines.append(f"  {{{tcl_word(db_name(name))} {args.scan_flop} {domain} {{{reference(pins['D'])}}} "
                     f"{{new {new_net(('new', name))}}} {{{reset_text}}} {clock_key}}}")
    lines.append("}")
    lines.append("set eco_clock_peers {")
    for key, peers in clock_lists.values():
        lines.append(f"  {key} {{{' '.join(tcl_word(db_name(peer)) for peer in peers)}}}")
    lines.append("}")
    lines.append("set eco_cell_units {")
    for name in sorted(cone_cells):
        lines.append(f"  {tcl_word(args.prefix + name.strip('_'))} {cell_unit[name]}")
    for name in new_flops:
        lines.append(f"  {tcl_word(db_name(name))} {name.split('.')[0]}")
    lines.append("}")
    lines.append("set eco_changed_registers {")
    for name in changed_flops:
        lines.append(f"  {{{tcl_word(db_name(name))} {{{reference(new_cells[name][1]['D'])}}}}}")
    lines.append("}")
    lines.append("set eco_changed_outputs {")
    for port in changed_outputs:
        lines.append(f"  {{{tcl_word(port)} {{{reference(port)}}}}}")
    lines.append("}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    # report
    masters = {}
    for name in cone_cells:
        masters[new_cells[name][0]] = masters.get(new_cells[name][0], 0) + 1
    kinds = {}
    for leaf in leaves:
        kinds[leaf[0]] = kinds.get(leaf[0], 0) + 1
    with open(args.report, "w") as report:
        report.write(f"new registers {len(new_flops)}\n")
        report.write(f"changed registers {len(changed_flops)}: {' '.join(changed_flops)}\n")
        report.write(f"changed outputs {len(changed_outputs)}: {' '.join(changed_outputs)}\n")
        report.write(f"cone cells {len(cone_cells)} (buffers passed through)\n")
        for master in sorted(masters):
            report.write(f"  {master} {masters[master]}\n")
        report.write("leaves " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + "\n")
        for leaf in sorted(leaves, key=str):
            if leaf[0] in ("old", "port"):
                report.write(f"  {leaf[0]} {leaf[1]}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
