#!/usr/bin/env python3
"""Lists the registers of a netlist that the power-on testbench checks."""

import argparse
import collections
import re
import sys

FLOP_CELL = re.compile(r"^(SDFH|DFFHQN)x\w*_ASAP7_75t_\w+$")
GATE_CELL = re.compile(r"^ICGx\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
TOKEN = re.compile(r"\s+|(\"[^\"]*\"|\$?\w+|'[sS]?[bodhBODH]?\w*|<=|==|!=|&&|\|\||::|\S)")
SYNCHRONIZERS = {"sync_cell", "reset_sync"}
SPARE = re.compile(r"^spare_\d+_\d+$")

# registers of the handshake between the ring node and the core
HANDSHAKE = [
    "u_ring_node.*",
    "u_ring_reset.*",
    "u_core_reset.*",
    "u_register_file.state",
    "u_register_file.ring_ack",
    "u_register_file.u_sync_request.*",
]

# The ring node's frame position has no reset but follows ring_in_strobe,
# which is low, so it is checked with the node.
FOLLOWS_STROBE = {"u_ring_node.in_strobe", "u_ring_node.in_index"}

# registers that the testbench reads by name
NAMED = {
    "REQUEST": "u_ring_node.request",
    "HANDSHAKE_STATE_0": "u_register_file.state[0]",
    "HANDSHAKE_STATE_1": "u_register_file.state[1]",
    "RING_ACK": "u_register_file.ring_ack",
    "CORE_RESET": "u_core_reset.reset_stage2",
}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [match.group(1) for match in TOKEN.finditer(text) if match.group(1)]


def closing(words, index):
    depth = 0
    for position in range(index, len(words)):
        if words[position] in ("(", "[", "{"):
            depth += 1
        elif words[position] in (")", "]", "}"):
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced brackets")


def statement_end(words, index):
    depth = 0
    while True:
        word = words[index]
        if word in ("(", "[", "{"):
            depth += 1
        elif word in (")", "]", "}"):
            depth -= 1
        elif word == ";" and depth == 0:
            return index + 1
        index += 1


def targets(words):
    """Names that an assignment's left side writes. A name written only
    through a member of its struct comes back marked with a dot."""
    names = set()
    depth = 0
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("[", "("):
            depth += 1
        elif word in ("]", ")"):
            depth -= 1
        elif depth == 0 and re.match(r"^[A-Za-z_]\w*$", word):
            after = position + 1
            while after < len(words) and words[after] == "[":
                after = closing(words, after) + 1
            if after < len(words) and words[after] == ".":
                names.add(word + ".")
                position = after + 1
            else:
                names.add(word)
                position = after - 1
        position += 1
    return names


def statement(words, index, assigned, resets, top):
    """Parses one statement, adds the names it assigns, and at the top of a
    block adds those of a branch taken under reset."""
    word = words[index]
    if word == "begin":
        index += 1
        if words[index] == ":":
            index += 2
        while words[index] != "end":
            index = statement(words, index, assigned, resets, top)
        index += 1
        if index < len(words) and words[index] == ":":
            index += 2
        return index
    if word == "if":
        end = closing(words, index + 1)
        condition = words[index + 2:end]
        under_reset = set()
        index = statement(words, end + 1, under_reset, resets, False)
        assigned |= under_reset
        if top and any(word == "rst" and (position == 0 or condition[position - 1] != "!")
                       for position, word in enumerate(condition)):
            resets |= under_reset
        if index < len(words) and words[index] == "else":
            index = statement(words, index + 1, assigned, resets, False)
        return index
    if word in ("unique", "unique0", "priority"):
        return statement(words, index + 1, assigned, resets, top)
    if word in ("case", "casez", "casex"):
        index = closing(words, index + 1) + 1
        while words[index] != "endcase":
            if words[index] == "default":
                index += 1
                if words[index] == ":":
                    index += 1
            else:
                depth = 0
                while not (words[index] == ":" and depth == 0):
                    if words[index] in ("(", "[", "{"):
                        depth += 1
                    elif words[index] in (")", "]", "}"):
                        depth -= 1
                    index += 1
                index += 1
            index = statement(words, index, assigned, resets, False)
        return index + 1
    if word == "for":
        index = closing(words, index + 1) + 1
        return statement(words, index, assigned, resets, False)
    if word in ("assert", "assume", "cover") or word.startswith("$") or word == ";":
        return statement_end(words, index) if word != ";" else index + 1
    end = statement_end(words, index)
    body = words[index:end - 1]
    depth = 0
    for position, token in enumerate(body):
        if token in ("(", "[", "{"):
            depth += 1
        elif token in (")", "]", "}"):
            depth -= 1
        elif token in ("<=", "=") and depth == 0:
            assigned |= targets(body[:position])
            break
    return end


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.registers = set()
        self.resets = set()


def read_rtl(paths):
    modules = {}
    bodies = {}
    for path in paths:
        with open(path) as source:
            words = tokens(source.read())
        index = 0
        while index < len(words):
            if words[index] == "module":
                end = words.index("endmodule", index)
                modules[words[index + 1]] = Module(words[index + 1])
                bodies[words[index + 1]] = words[index + 2:end]
                index = end
            index += 1

    for name, words in bodies.items():
        module = modules[name]
        for index, word in enumerate(words):
            if word == "always_ff":
                start = closing(words, index + 2) + 1
                assigned = set()
                statement(words, start, assigned, module.resets, True)
                module.registers |= {name.rstrip(".") for name in assigned}
            elif word in modules and index + 2 < len(words):
                after = index + 1
                if words[after] == "#":
                    after = closing(words, after + 1) + 1
                if re.match(r"^[A-Za-z_]\w*$", words[after]) and words[after + 1] == "(":
                    module.instances[words[after]] = word
    return modules


def split_path(name):
    parts = []
    depth = 0
    current = ""
    for character in name:
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if character == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


def classify(name, modules, top):
    """Returns the RTL register of a netlist flop as (path, module, register),
    with register None where the RTL has none of that name."""
    base = name.split("$")[0]
    module = modules[top]
    path = []
    for part in split_path(base):
        stem = re.sub(r"\[\d+\]$", "", part)
        if stem in module.instances and module.instances[stem] in modules:
            module = modules[module.instances[stem]]
            path.append(stem)
        elif stem in module.registers:
            return ".".join(path), module, stem
        elif re.sub(r"(\[\d+\])+$", "", part) in module.registers:
            return ".".join(path), module, re.sub(r"(\[\d+\])+$", "", part)
        else:
            path.append(stem)
    return ".".join(path[:-1]), module, None


def matches(rtl_name, patterns):
    for pattern in patterns:
        if pattern.endswith(".*") and rtl_name.startswith(pattern[:-1]):
            return True
        if rtl_name == pattern:
            return True
    return False


def read_spares(path):
    """The spare flops that the changes use, from their spares list: rows "used"
    (spare, group, master, patch gate, pins) and "flop" (the same with the
    flop's clock ahead of its pins), closed by "end" and the row count. A flop
    on ring_clk stands for the ring node's response_dropped, a handshake
    register with a reset; a flop on clk stands for one of the detector's end
    offset registers, which have no reset in the RTL. Returns both lists."""
    flops = []
    unreset = []
    rows = 0
    count = None
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0].startswith("#") or not line.strip():
                continue
            if fields[0] == "used" and len(fields) == 6 or fields[0] == "flop" and len(fields) == 7:
                rows += 1
                if fields[0] == "flop" and fields[5] == "clk":
                    unreset.append(fields[1])
                elif fields[0] == "flop" or FLOP_CELL.match(fields[3]):
                    flops.append(fields[1])
            elif fields[0] == "end" and len(fields) == 2 and fields[1].isdigit() and count is None:
                count = int(fields[1])
            else:
                sys.exit(f"power-on registers: unparsed line in {path}: {line.strip()}")
    if count != rows:
        sys.exit(f"power-on registers: {path} ends with {count} rows, {rows} read")
    return flops, unreset


def escaped(name):
    return name if re.match(r"^[A-Za-z_]\w*$", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--top", default="correlator")
    parser.add_argument("--spares", help="the change's spares list, whose used flops join the handshake")
    parser.add_argument("--include", required=True)
    arguments = parser.parse_args()

    modules = read_rtl(arguments.rtl)
    if arguments.top not in modules:
        sys.exit(f"power-on registers: no module {arguments.top} in the RTL")
    change_flops, change_unreset = read_spares(arguments.spares) if arguments.spares else ([], [])

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    cells = [(cell, name.lstrip("\\")) for cell, name in INSTANCE.findall(text)]

    groups = collections.OrderedDict((group, []) for group in ("handshake", "reset", "spare", "synchronizer"))
    gates = []
    left_out = collections.Counter()
    in_part = collections.Counter()
    unmatched = []
    named = {}
    for cell, name in cells:
        if GATE_CELL.match(cell):
            gates.append(name)
            continue
        if not FLOP_CELL.match(cell):
            continue
        if SPARE.match(name):
            if name in change_unreset:
                left_out["the changes' flops of registers without a reset"] += 1
                continue
            groups["handshake" if name in change_flops else "spare"].append(name)
            continue
        path, module, register = classify(name, modules, arguments.top)
        rtl_name = f"{path}.{register}" if path else str(register)
        for key, wanted in NAMED.items():
            if name.split("$")[0] == wanted:
                named[key] = name
        checked = register in module.resets or module.name in SYNCHRONIZERS
        if matches(rtl_name if register else name.split("$")[0], HANDSHAKE):
            checked = checked or register is None or rtl_name in FOLLOWS_STROBE
            group = "handshake"
        elif register is None:
            unmatched.append(name)
            continue
        else:
            group = "synchronizer" if module.name in SYNCHRONIZERS else "reset"
        if checked:
            groups[group].append(name)
        elif register + "." in module.resets:
            in_part[f"{module.name}.{register}"] += 1
        else:
            left_out[f"{module.name}.{register}"] += 1

    missing = [key for key in NAMED if key not in named]
    missing += [spare for spare in change_flops if spare not in groups["handshake"]]
    missing += [spare for spare in change_unreset if spare not in [name for _, name in cells]]
    if missing:
        sys.exit(f"power-on registers: not in the netlist: {' '.join(missing)}")
    if unmatched:
        for name in unmatched[:20]:
            print(f"power-on registers: no RTL register for {name}")
        sys.exit(f"power-on registers: {len(unmatched)} flops match no RTL register")

    groups = collections.OrderedDict((group, names) for group, names in groups.items() if names)
    flops = [(group, name) for group, names in groups.items() for name in names]
    with open(arguments.include, "w") as include:
        include.write(f"localparam int REGISTERS = {len(flops)};\n")
        include.write(f"localparam int GATES = {max(len(gates), 1)};\n")
        include.write(f"localparam int GATES_FOUND = {len(gates)};\n")
        include.write(f"localparam int LEFT_OUT = {sum(left_out.values())};\n")
        include.write(f"localparam int LEFT_OUT_REGISTERS = {len(left_out)};\n")
        include.write(f"localparam int IN_PART = {sum(in_part.values())};\n")
        include.write(f"localparam int IN_PART_REGISTERS = {len(in_part)};\n")
        include.write(f"localparam string NETLIST = \"{arguments.netlist}\";\n")
        include.write(f"localparam string GROUP_NAMES [{len(groups)}] = '{{")
        include.write(", ".join(f"\"{group}\"" for group in groups) + "};\n\n")
        include.write("localparam string REGISTER_NAMES [REGISTERS] = '{\n")
        include.write(",\n".join(f"  \"{name}\"" for group, name in flops) + "\n};\n")
        include.write("localparam string REGISTER_GROUPS [REGISTERS] = '{\n")
        include.write(",\n".join(f"  \"{group}\"" for group, name in flops) + "\n};\n")
        include.write("localparam string GATE_NAMES [GATES] = '{\n")
        include.write(",\n".join(f"  \"{name}\"" for name in gates or ["none"]) + "\n};\n\n")

        include.write("logic [REGISTERS-1:0] register_qn;\n")
        include.write("logic [GATES-1:0] gate_clock;\n")
        include.write("logic [GATES-1:0] gate_out;\n")
        for index, (group, name) in enumerate(flops):
            include.write(f"assign register_qn[{index}] = dut.{escaped(name)}.QN;\n")
        if not gates:
            include.write("assign gate_clock = 1'b0;\nassign gate_out = 1'b0;\n")
        for index, name in enumerate(gates):
            include.write(f"assign gate_clock[{index}] = dut.{escaped(name)}.CLK;\n")
            include.write(f"assign gate_out[{index}] = dut.{escaped(name)}.GCLK;\n")
        for key, name in named.items():
            include.write(f"`define {key}_QN dut.{escaped(name)}.QN\n")

    counts = ", ".join(f"{len(names)} {group}" for group, names in groups.items())
    print(f"power-on registers: {len(flops)} flops checked ({counts}), {len(gates)} clock gates")
    print(f"power-on registers: {sum(left_out.values())} flops of {len(left_out)} registers without a reset "
          f"in the RTL left out")
    print(f"power-on registers: {sum(in_part.values())} flops of {len(in_part)} registers reset only in some "
          f"struct members left out: {' '.join(sorted(in_part))}")
    if arguments.spares:
        print(f"power-on registers: the changes' handshake flops from {arguments.spares}: {' '.join(change_flops) or 'none'}")
        print(f"power-on registers: the changes' flops of registers without a reset, left out: {' '.join(change_unreset) or 'none'}")


if __name__ == "__main__":
    main()
