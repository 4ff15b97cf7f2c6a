#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

PORT = re.compile(r'\(\*\s*(net|pin)\s*=\s*"([^"]+)"\s*\*\)\s*(input|output)\s+(\w+)')
GATE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((\w+)\)")


# The patch netlist as lines for the layout script: its inputs with the nets
# they read, its outputs with the register pins they take over, and its gates
# with every pin's net, in the order they are written.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--kinds", nargs="+", required=True, help="the spare masters a gate may use")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    ports = PORT.findall(text)
    gates = GATE.findall(text)
    if not ports or not gates:
        sys.exit(f"eco_patch.py: no ports or no gates read from {args.netlist}")
    declared = len(re.findall(r"\b(?:input|output)\s+\w+\s*[,)]", text))
    if declared != len(ports):
        sys.exit(f"eco_patch.py: {declared - len(ports)} ports have no net or pin attribute")

    lines = []
    names = {name for _, _, _, name in ports}
    for kind, target, direction, name in ports:
        if (direction == "input") != (kind == "net"):
            sys.exit(f"eco_patch.py: {direction} {name} must name a {'net' if direction == 'input' else 'pin'}")
        lines.append(f"{direction}\t{name}\t{target}")

    driven = {}
    read = Counter()
    for master, name, pins in gates:
        if master not in args.kinds:
            sys.exit(f"eco_patch.py: gate {name} is {master}, which is not a spare kind")
        connections = CONNECTION.findall(pins)
        output = [net for pin, net in connections if pin == "Y"]
        if len(output) != 1:
            sys.exit(f"eco_patch.py: gate {name} has no single output Y")
        if output[0] in driven:
            sys.exit(f"eco_patch.py: {output[0]} is driven by {driven[output[0]]} and {name}")
        driven[output[0]] = name
        for pin, net in connections:
            if pin != "Y":
                read[net] += 1
        lines.append("\t".join(["gate", name, master] + [f"{pin}={net}" for pin, net in connections]))

    inputs = {name for _, _, direction, name in ports if direction == "input"}
    outputs = {name for _, _, direction, name in ports if direction == "output"}
    for net in read:
        if net not in driven and net not in inputs:
            sys.exit(f"eco_patch.py: {net} is read but neither an input nor a gate output")
    for name in inputs - set(read):
        sys.exit(f"eco_patch.py: input {name} is never read")
    for name in outputs - set(driven):
        sys.exit(f"eco_patch.py: output {name} is never driven")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + f"\nend\t{len(gates)}\n")
    kinds = Counter(re.sub(r"_ASAP7_75t_\w+$", "", master) for master, _, _ in gates)
    print(f"patch: {len(gates)} gates, " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
          + f", {len(inputs)} inputs, {len(outputs)} outputs")


if __name__ == "__main__":
    main()
