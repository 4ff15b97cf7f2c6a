#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

PORT = re.compile(r'\(\*\s*(net|net_at|pin|register)\s*=\s*"([^"]+)"\s*\*\)\s*(input|output)\s+(\w+)')
INPUT_KINDS = {"net": "input", "net_at": "input_at"}
OUTPUT_KINDS = {"pin": "output", "register": "output_register"}
GATE = re.compile(r'^\s*(?:\(\*\s*clock\s*=\s*"(\w+)"\s*\*\)\s*)?(\w+_ASAP7_75t_\w+)\s+(\w+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((\w+)\)")


# The patch netlist as lines for the layout script: its inputs with the nets
# they read (by name, or as the net on a pin), its outputs with the pins they
# take over (a register input is taken ahead of its hold buffers), and its gates
# with every pin's net, in the order they are written. A flop is a spare flop
# on the clock that its clock attribute names, and only its D pin and its
# output belong to the patch.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--kinds", nargs="+", required=True, help="the spare masters a gate may use")
    parser.add_argument("--flop", required=True, help="the spare flop's master")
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
        kinds = INPUT_KINDS if direction == "input" else OUTPUT_KINDS
        if kind not in kinds:
            sys.exit(f"eco_patch.py: {direction} {name} must name {' or '.join(kinds)}")
        if kind != "net" and "/" not in target:
            sys.exit(f"eco_patch.py: {direction} {name} names no instance pin")
        lines.append(f"{kinds[kind]}\t{name}\t{target}")

    driven = {}
    read = Counter()
    flops = 0
    for clock, master, name, pins in gates:
        connections = CONNECTION.findall(pins)
        if master == args.flop:
            if not clock:
                sys.exit(f"eco_patch.py: flop {name} has no clock attribute")
            if sorted(pin for pin, _ in connections) != ["D", "QN"]:
                sys.exit(f"eco_patch.py: flop {name} must connect D and QN, and nothing else")
            output_pin = "QN"
            flops += 1
        elif master not in args.kinds:
            sys.exit(f"eco_patch.py: gate {name} is {master}, which is not a spare kind")
        elif clock:
            sys.exit(f"eco_patch.py: gate {name} has a clock attribute but is no flop")
        else:
            output_pin = "Y"
        output = [net for pin, net in connections if pin == output_pin]
        if len(output) != 1:
            sys.exit(f"eco_patch.py: {name} has no single output {output_pin}")
        if output[0] in driven:
            sys.exit(f"eco_patch.py: {output[0]} is driven by {driven[output[0]]} and {name}")
        driven[output[0]] = name
        for pin, net in connections:
            if pin != output_pin:
                read[net] += 1
        fields = ["flop", name, master, clock] if clock else ["gate", name, master]
        lines.append("\t".join(fields + [f"{pin}={net}" for pin, net in connections]))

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
    kinds = Counter(re.sub(r"_ASAP7_75t_\w+$", "", master) for _, master, _, _ in gates if master != args.flop)
    print(f"patch: {len(gates) - flops} gates, " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
          + f", {flops} flops, {len(inputs)} inputs, {len(outputs)} outputs")


if __name__ == "__main__":
    main()
