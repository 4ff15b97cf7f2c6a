#!/usr/bin/env python3
"""Writes the register monitor of the activity check, an include file, from the RTL."""

import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# the memory and clock gate models stand for macros and cells, not registers
MODEL_FOLDER = "rtl/macros/"
REGISTER_CELLS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr",
                  "$dffsre"}
MEMORY_CELLS = {"$memwr_v2", "$memwr", "$mem_v2", "$mem"}
WIDEST = 4096


def elaborate(design, top, folder, defines):
    sources = [name for name in design["files"] if MODEL_FOLDER not in name]
    models = [name for name in design["bench"]["files"] if MODEL_FOLDER in name]
    output = Path(folder) / "rtl.json"
    options = " ".join(f"-D {define}" for define in defines)
    script = (f"read_slang --single-unit --ignore-assertions {options} {' '.join(models + sources)} --top {top}; "
              f"hierarchy -top {top}; proc; flatten; opt_clean; write_json {output}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not output.exists():
        sys.exit(f"activity_registers.py: the RTL could not be read\n{result.stdout}{result.stderr}")
    return json.loads(output.read_text())["modules"][top], model_instances(models, sources)


def model_instances(models, sources):
    # instance names of the models, from the sources that place them
    names = set()
    for model in models:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
    found = set()
    for source in sources:
        for name in names:
            found.update(re.findall(rf"^\s*{name}\b[^;(]*?\s(\w+)\s*\(", Path(source).read_text(), re.M))
    if not found:
        sys.exit("activity_registers.py: no instance of a memory or clock gate model found")
    return found


def source_of(attributes):
    return attributes.get("src", "")


def path_of(net):
    name = net["attributes"].get("hdlname")
    return name.split(" ") if name else None


def registers(module, models):
    def in_model(path):
        return any(part in models for part in path[:-1])

    names = {}
    for name, net in module["netnames"].items():
        if net["hide_name"] or path_of(net) is None or in_model(path_of(net)):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))

    # A flop's output takes the name of the variable that it drives, else the
    # deepest name on its net, since a port carries it up the hierarchy.
    found = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in REGISTER_CELLS or MODEL_FOLDER in source_of(cell["attributes"]):
            continue
        driven = cell_name.split("$driver$", 1)[1] if "$driver$" in cell_name else None
        for bit in cell["connections"]["Q"]:
            if not isinstance(bit, int):
                continue
            if bit not in names:
                sys.exit(f"activity_registers.py: a flop at {source_of(cell['attributes'])} has no named output")
            name, index = max(names[bit], key=lambda item: (item[0] == driven,
                                                            len(path_of(module["netnames"][item[0]])), item[0]))
            found.setdefault(name, set()).add(index)
    return found


def memories(module):
    found = {}
    for cell in module["cells"].values():
        if cell["type"] not in MEMORY_CELLS or MODEL_FOLDER in source_of(cell["attributes"]):
            continue
        memory = cell["parameters"]["MEMID"].lstrip("\\")
        if MODEL_FOLDER not in source_of(module["memories"][memory]["attributes"]):
            found[memory] = module["memories"][memory]
    return found


def reference(path, word=None):
    text = "bench.dut." + ".".join(path)
    return text if word is None else f"{text}[{word}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the RTL under check")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--table", required=True, help="register table to write")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the RTL, as the runs get it")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    with tempfile.TemporaryDirectory() as folder:
        module, models = elaborate(design, design["top"], folder, args.define)

    entries = []
    for name, bits in sorted(registers(module, models).items()):
        net = module["netnames"][name]
        width = len(net["bits"])
        if width > WIDEST:
            sys.exit(f"activity_registers.py: {name} is {width} bits wide, more than {WIDEST}")
        mask = sum(1 << index for index in bits)
        entries.append((".".join(path_of(net)), reference(path_of(net)), width, mask, len(bits)))
    for name, memory in sorted(memories(module).items()):
        path = memory["attributes"]["hdlname"].split(" ")
        width = memory["width"]
        for word in range(memory["start_offset"], memory["start_offset"] + memory["size"]):
            entries.append((f"{'.'.join(path)}[{word}]", reference(path, word), width, (1 << width) - 1, width))
    if not entries:
        sys.exit("activity_registers.py: no register found")

    lines = [
        f"longint unsigned idle_toggles [{len(entries)}];",
        "",
        "function automatic int changed(input logic [4095:0] current, input logic [4095:0] previous,",
        "                               input logic [4095:0] mask, input int width);",
        "  changed = 0;",
        "  for (int i = 0; i < width; i++) begin",
        "    if (mask[i] && current[i] !== previous[i]) begin",
        "      changed++;",
        "    end",
        "  end",
        "endfunction",
        "",
    ]
    for number, (name, path, width, mask, bits) in enumerate(entries):
        lines.append(f"logic [{width - 1}:0] previous_{number};")
    lines += ["", "task automatic sample_registers(input bit count);"]
    for number, (name, path, width, mask, bits) in enumerate(entries):
        lines += [
            f"  if (count && {path} !== previous_{number}) begin",
            f"    idle_toggles[{number}] += changed({path}, previous_{number}, {width}'h{mask:x}, {width});",
            "  end",
            f"  previous_{number} = {path};",
        ]
    lines += ["endtask", "", "final begin"]
    for number, (name, path, width, mask, bits) in enumerate(entries):
        lines.append(f"  if (idle_toggles[{number}] != 0) $display(\"ACTIVITY IDLE %s %0d\", \"{name}\", idle_toggles[{number}]);")
    lines += [f"  $display(\"ACTIVITY REGISTERS {len(entries)}\");", "end", ""]
    Path(args.include).write_text("\n".join(lines))

    table = ["register\tbits"] + [f"{name}\t{bits}" for name, path, width, mask, bits in entries]
    Path(args.table).write_text("\n".join(table) + "\n")
    print(f"activity_registers.py: {len(entries)} registers, {sum(entry[4] for entry in entries)} bits")


if __name__ == "__main__":
    main()
