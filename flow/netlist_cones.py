#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def pin_directions(lefs):
    directions = {}
    for lef in lefs:
        macro = pin = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_netlist(path, directions):
    cells = {}
    drivers = {}
    with open(path) as text:
        body = text.read()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("module", "input", "output", "wire", "endmodule", "assign"):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        master, name, pins = match.groups()
        name = name.lstrip("\\").strip()
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net:
                connections[pin] = net.strip().lstrip("\\")
        if (master, next(iter(connections), None)) not in directions and not any(
                (master, pin) in directions for pin in connections):
            continue
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if directions.get((master, pin)) == "OUTPUT":
                drivers[net] = (name, pin)
    if not cells:
        sys.exit(f"netlist_cones.py: no cells read from {path}")
    return cells, drivers


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG", "fake", "DHL", "DLL", "ASYNC"))


# the fan-in cone of a pin, back to registers, macros and ports
def cone(cells, drivers, directions, start_inst, start_pin):
    gates = set()
    boundary = set()
    net = cells[start_inst][1][start_pin]
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            boundary.add(f"port or constant {net}")
            continue
        name, pin = drivers[net]
        master, connections = cells[name]
        if is_register(master):
            boundary.add(f"{name}/{pin}")
            continue
        gates.add(name)
        for input_pin, input_net in connections.items():
            if directions.get((master, input_pin)) == "INPUT":
                stack.append(input_net)
    return gates, boundary


def register_name(name):
    return re.sub(r"\$_\w+$", "", name).replace(".", "/", 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", action="append", nargs=2, metavar=("LABEL", "FILE"), required=True)
    parser.add_argument("--register", action="append", nargs=2, metavar=("NAME", "PIN"), required=True,
                        help="a register by its RTL name and the pin whose cone is traced")
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    for label, path in args.netlist:
        cells, drivers = read_netlist(path, directions)
        by_register = {register_name(name): name for name, (master, _) in cells.items() if is_register(master)}
        print(f"netlist {label}: {path}, {len(cells)} cells")
        for register, pin in args.register:
            if register not in by_register:
                print(f"FAIL {label}: register {register} not found")
                sys.exit(1)
            instance = by_register[register]
            gates, boundary = cone(cells, drivers, directions, instance, pin)
            kinds = Counter(re.sub(r"_ASAP7_75t_\w+$", "", cells[gate][0]) for gate in gates)
            sources = sorted({register_name(item.rsplit("/", 1)[0]) if not item.startswith("port") else item
                              for item in boundary})
            print(f"cone {label} {register}/{pin}: {len(gates)} gates, {len(sources)} sources")
            print(f"  kinds {', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}")
            print(f"  sources {' '.join(sources)}")


if __name__ == "__main__":
    main()
