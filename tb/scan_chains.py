#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8
CLOCKS = ("clk", "ring_clk")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")


class ChainError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    instances = {}
    assigns = []
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    assign = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
    for body in re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S):
        for found in re.finditer(r"(?:[^;\\]|\\\S+\s)+;", body):
            item = found.group(0)[:-1]
            words = item.split()
            if not words or words[0] in ("module", "input", "output", "inout", "wire", "reg"):
                continue
            match = assign.match(item)
            if match:
                assigns.append((net_name(match.group(1)), net_name(match.group(2))))
                continue
            match = instance.match(item)
            if match:
                pins = {pin: net_name(net) for pin, net in connection.findall(match.group(3))}
                instances[net_name(match.group(2))] = (match.group(1), pins)
    return instances, assigns


def trace(instances, assigns):
    loads = {}
    drivers = {}
    aliases = {}
    sources = {}
    for target, source in assigns:
        aliases.setdefault(source, []).append(target)
        sources[target] = source
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def reached(net, inverted):
        # scan inputs and chain outputs behind any buffers and inverters
        found = []
        names = [net] + aliases.get(net, [])
        for port in names:
            if port.startswith("scan_out["):
                found.append(("port", port, inverted))
        for name, pin in [load for alias in names for load in loads.get(alias, [])]:
            master = instances[name][0]
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, inverted))
            elif BUFFER.match(master) and pin == "A":
                found.extend(reached(instances[name][1].get("Y"), inverted ^ bool(INVERTER.match(master))))
        return found

    def clock_of(name):
        net = instances[name][1].get("CLK")
        inverted = False
        for _ in range(256):
            if net in CLOCKS:
                if inverted:
                    raise ChainError(f"{name} is clocked on the falling edge of {net}")
                return net
            if net in sources:
                net = sources[net]
                continue
            if net not in drivers:
                break
            driver = drivers[net][0]
            master = instances[driver][0]
            if master.startswith("ICG"):
                net = instances[driver][1].get("CLK")
            elif BUFFER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = instances[driver][1].get("A")
            else:
                break
        raise ChainError(f"{name} takes its clock from {net}, not from {' or '.join(CLOCKS)}")

    flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH")}
    chained = set()
    chains = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        targets = reached(port, False)
        inverted = False
        length = 0
        clock = None
        last = port
        while True:
            if len(targets) != 1:
                raise ChainError(f"chain {index}: {last} reaches {len(targets)} scan inputs or outputs, not one")
            kind, name, path_inverted = targets[0]
            inverted ^= path_inverted
            if kind == "port":
                break
            if name in chained:
                raise ChainError(f"chain {index}: {name} is reached a second time")
            chained.add(name)
            flop_clock = clock_of(name)
            clock = clock or flop_clock
            if flop_clock != clock:
                raise ChainError(f"chain {index}: {name} is on {flop_clock}, the chain is on {clock}")
            length += 1
            inverted = not inverted
            last = name
            targets = reached(instances[name][1].get("QN"), False)
        if name != f"scan_out[{index}]":
            raise ChainError(f"chain {index} from {port} ends at {name}")
        chains.append((length, inverted, clock))
    missing = flops - chained
    if missing:
        raise ChainError(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    return chains


def write_package(path, chains):
    lengths = ", ".join(str(length) for length, _, _ in chains)
    inverts = ", ".join(str(int(inverted)) for _, inverted, _ in chains)
    rings = ", ".join(str(int(clock == "ring_clk")) for _, _, clock in chains)
    with open(path, "w") as package:
        package.write("package scan_chains;\n")
        package.write(f"  localparam int CHAINS = {len(chains)};\n")
        package.write(f"  localparam int LONGEST = {max(length for length, _, _ in chains)};\n")
        package.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        package.write(f"  localparam bit INVERTS [CHAINS] = '{{{inverts}}};\n")
        package.write(f"  localparam bit ON_RING_CLOCK [CHAINS] = '{{{rings}}};\n")
        package.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist for the shift testbench")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--package", required=True, help="SystemVerilog package of chain lengths to write")
    arguments = parser.parse_args()

    instances, assigns = read_netlist(arguments.netlist)
    try:
        chains = trace(instances, assigns)
    except ChainError as error:
        print(f"scan chains: {error}")
        print("scan chains: FAIL")
        sys.exit(1)

    for index, (length, inverted, clock) in enumerate(chains):
        polarity = "inverted" if inverted else "true"
        print(f"scan chains: chain {index} on {clock}, {length} flops, output {polarity}")
    write_package(arguments.package, chains)


if __name__ == "__main__":
    main()
