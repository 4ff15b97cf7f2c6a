#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = re.compile(r"^ (SDFH\w+) (\\\S+ |\S+) \(")
PIN = re.compile(r"\.(SE|SI)\((\\\S+ |[^()\s]*)\)")


def main():
    parser = argparse.ArgumentParser(description="write a copy of a netlist with one scan connection broken")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--fault", required=True, choices=["swap", "cut"],
                        help="swap: exchange the scan inputs of two flops; cut: leave one scan enable open")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        lines = netlist.readlines()

    # the scan pins of every flop, by line
    flops = []
    current = None
    for number, line in enumerate(lines):
        found = FLOP.match(line)
        if found:
            current = {"name": found.group(2).strip(), "pins": {}}
            flops.append(current)
        if current is not None:
            for pin, net in PIN.findall(line):
                current["pins"][pin] = (number, net)
            if line.rstrip().endswith(");"):
                current = None
    if len(flops) < 3:
        sys.exit(f"break_chain: {arguments.netlist} holds {len(flops)} scan flops")

    # flops a third and two thirds down the file
    first = flops[len(flops) // 3]
    second = flops[2 * len(flops) // 3]
    if arguments.fault == "swap":
        first_line, first_net = first["pins"]["SI"]
        second_line, second_net = second["pins"]["SI"]
        lines[first_line] = lines[first_line].replace(f".SI({first_net})", f".SI({second_net})")
        lines[second_line] = lines[second_line].replace(f".SI({second_net})", f".SI({first_net})")
        print(f"break_chain: scan inputs of {first['name']} and {second['name']} swapped")
    else:
        line, net = first["pins"]["SE"]
        lines[line] = lines[line].replace(f".SE({net})", ".SE()")
        print(f"break_chain: scan enable of {first['name']} left open")

    with open(arguments.output, "w") as output:
        output.writelines(lines)


if __name__ == "__main__":
    main()
