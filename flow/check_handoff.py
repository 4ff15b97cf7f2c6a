#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
SUPPLY_NETS = ("VDD", "VSS")
STRAP_LAYERS = ("M8", "M9")
SIGNAL_LAYERS = tuple(f"M{number}" for number in range(1, 8))


class CheckError(Exception):
    pass


def flat(text):
    return " ".join(text.split())


def list_tables(path):
    lines = Path(path).read_text().splitlines()
    tables = []
    index = 0
    while index < len(lines):
        if lines[index].strip() != ".. list-table::":
            index += 1
            continue
        rows = []
        index += 1
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith("   ")):
            line = lines[index]
            if line.startswith("   * - ") or line.rstrip() == "   * -":
                rows.append([line[7:].strip()])
            elif line.startswith("     - ") or line.rstrip() == "     -":
                rows[-1].append(line[7:].strip())
            elif line.startswith("       ") and rows:
                rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
            elif line.strip() and not line.strip().startswith(":"):
                raise CheckError(f"{path}: unparsed line in a table: {line.strip()}")
            index += 1
        tables.append(rows)
    return tables


def find_table(path, header):
    for rows in list_tables(path):
        if rows and rows[0] == header:
            return rows[1:]
    raise CheckError(f"{path}: no table headed {', '.join(header)}")


def names(cell, path):
    found = []
    for word in cell.split(","):
        literal = re.fullmatch(r"``([\w*\[\]]+)``", word.strip())
        if not literal:
            raise CheckError(f"{path}: unparsed name '{word.strip()}' in '{cell}'")
        found.append(literal.group(1))
    return found


def search(pattern, text, path, what):
    found = re.search(pattern, text)
    if not found:
        raise CheckError(f"{path}: {what} not found")
    return found


# specification

# the text of one section of a reStructuredText file, up to the next title
# underlined alike
def section_text(path, title):
    lines = Path(path).read_text().splitlines()
    for index, line in enumerate(lines[:-1]):
        underline = lines[index + 1]
        if line.strip() == title and underline and len(set(underline)) == 1 and underline[0] in "=-~^" \
                and len(underline) >= len(title):
            end = len(lines)
            for later in range(index + 2, len(lines) - 1):
                following = lines[later + 1]
                if lines[later].strip() and following == underline[0] * len(following) \
                        and len(following) >= len(lines[later].strip()):
                    end = later
                    break
            return "\n".join(lines[index + 2:end])
    raise CheckError(f"{path}: no section '{title}'")


def read_integration(path, section=None):
    whole = flat(Path(path).read_text())
    text = flat(section_text(path, section)) if section else whole
    sides = {}
    for edge, layer, pins in find_table(path, ["Edge", "Layer", "Pins"]):
        for pin in names(pins, path):
            sides[pin] = (edge, layer)
    insertion = {}
    for clock in ("clk", "ring_clk"):
        clause = "The insertion delay of" if clock == "clk" else "and that of"
        found = search(rf"{clause} ``{clock}``(?: to its registers is)? ([\d.]+) ps at SS and ([\d.]+) ps at FF", text,
                       path,
                       f"insertion delay of {clock}")
        insertion[clock] = {"slow": float(found.group(1)), "fast": float(found.group(2))}
    shift = search(r"In mode ``shift`` both clocks run at (\d+) MHz and ``(\w+)`` is held at ([01])", whole, path,
                   "shift mode clocks")
    found = search(r"``VDD`` and ``VSS`` are the block's (M\d) straps, ([\d.]+) um wide, running north to south over "
                   r"the full core height(?:, \d+ in all)?\. Each net's straps repeat every ([\d.]+) um", text, path,
                   "supply straps")
    straps = {"layer": found.group(1), "width": float(found.group(2)), "pitch": float(found.group(3))}
    found = search(r"M8 carries the block's horizontal supply straps, ([\d.]+) um wide, with centre lines ([\d.]+) um "
                   r"apart from ([\d.]+) um above the die's south edge", text, path, "M8 straps")
    straps["lower"] = {"layer": "M8", "width": float(found.group(1)), "step": float(found.group(2)),
                       "first": float(found.group(3))}
    return {"sides": sides, "straps": straps, "insertion": insertion, "shift_period": 1e6 / float(shift.group(1)),
            "shift_constant": (shift.group(2), shift.group(3))}


def read_interface(path):
    ports = {}
    for port, direction, width, clock, edge, _ in find_table(
            path, ["Port", "Dir", "Width", "Clock", "Edge", "Function"]):
        name = names(port, path)[0]
        if direction not in ("in", "out") or not width.isdigit() or edge not in ("north", "south", "east", "west"):
            raise CheckError(f"{path}: unparsed port row {name}")
        ports[name] = {"direction": direction, "width": int(width), "clock": clock, "edge": edge}
    budgets = []
    for group, mode, input_delay, output_delay in find_table(
            path, ["Ports", "Mode", "Input delay (ns)", "Output delay (ns)"]):
        patterns = ["*"] if group == "every port" else names(group, path)
        budgets.append((group, patterns, mode, float(input_delay) * 1000, float(output_delay) * 1000))
    text = flat(Path(path).read_text())
    found = search(r"Every input is driven by ``(\w+)`` and every output drives ([\d.]+) fF", text, path,
                   "port drivers and loads")
    return {"ports": ports, "budgets": budgets, "driver": found.group(1), "load": float(found.group(2))}


def read_mode_sdc(path):
    text = Path(path).read_text()
    clocks = {name: float(period) for name, period in
              re.findall(r"^create_clock -name (\w+) -period ([\d.]+)", text, re.M)}
    uncertainty = {(clock, side): float(value) for side, value, clock in
                   re.findall(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) \[get_clocks (\w+)\]", text, re.M)}
    # the derates and the list of library cells that they name, verbatim
    derates = [line for line in text.splitlines() if re.match(r"set_timing_derate |set typical_only ", line)]
    if not clocks or not any(line.startswith("set_timing_derate") for line in derates):
        raise CheckError(f"{path}: no clocks or no derates")
    return {"clocks": clocks, "uncertainty": uncertainty, "derates": derates}


# A row's mode is a mode alone, or a mode and a grade ("func, 1.2 GHz") where
# the budget follows the core clock.
def budget(interface, port, mode):
    grade = interface["grade"]
    for group, patterns, row_mode, input_delay, output_delay in interface["budgets"]:
        if row_mode in (mode, f"{mode}, {grade}") and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return group, input_delay, output_delay
    raise CheckError(f"interface: no budget for {port} in mode {mode} at {grade}")


# delivered views

def read_view_sdc(path):
    text = Path(path).read_text().replace("\\\n", " ")
    sdc = {"clocks": {}, "uncertainty": {}, "delays": {}, "loads": {}, "exceptions": []}
    for line in text.splitlines():
        line = flat(line)
        if not line or line.startswith("#") or re.fullmatch(r"current_design \w+", line):
            continue
        if found := re.fullmatch(r"create_clock -name (\w+) -period ([\d.]+) \[get_ports \{(\w+)\}\]", line):
            sdc["clocks"][found.group(1)] = float(found.group(2))
        elif found := re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\w+)", line):
            sdc["uncertainty"][(found.group(3), found.group(1))] = float(found.group(2))
        elif re.fullmatch(r"set_propagated_clock \[get_clocks \{\w+\}\]", line):
            pass
        elif re.fullmatch(r"set_(max_delay|false_path) .*", line):
            sdc["exceptions"].append(line)
        elif found := re.fullmatch(r"set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]", line):
            sdc["loads"][found.group(2)] = float(found.group(1))
        elif found := re.fullmatch(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\]( -min| -max)?"
                                   r" -add_delay -reference_pin \[get_pins \{\S+\}\] \[get_ports \{(\S+)\}\]", line):
            sides = [found.group(4).strip()[1:]] if found.group(4) else ["min", "max"]
            for side in sides:
                sdc["delays"][(found.group(5), side)] = (found.group(3), float(found.group(2)))
        elif re.fullmatch(r"set_timing_derate( -cell_delay)? -(early|late) [\d.]+( \[get_lib_cells \{\S+\}\])?", line):
            pass
        else:
            raise CheckError(f"{path}: unparsed line: {line}")
    if not sdc["clocks"] or not sdc["delays"]:
        raise CheckError(f"{path}: no clocks or no port delays")
    return sdc


def read_lef_pins(path):
    pins = {}
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            pins[pin] = {}
        elif pin and words[:1] in (["DIRECTION"], ["USE"]):
            pins[pin][words[0]] = words[1]
        elif pin and words == ["END", pin]:
            pin = None
    if not pins:
        raise CheckError(f"{path}: no pins")
    return pins


def buses(pins):
    found = {}
    for name, pin in sorted(pins.items()):
        if pin.get("USE") in ("POWER", "GROUND"):
            continue
        base, bit = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name).groups()
        entry = found.setdefault(base, {"direction": pin["DIRECTION"].lower(), "bits": []})
        if bit is not None:
            entry["bits"].append(int(bit))
    return found


# test top

def write_top(lef, design, folder):
    ports = buses(read_lef_pins(lef))
    declarations = []
    for base, port in ports.items():
        width = f"[{max(port['bits'])}:0] " if port["bits"] else ""
        declarations.append(f"    {port['direction']} {width}{base}")
    connections = [f"        .{base}({base})" for base in ports]
    text = [f"// generated by flow/check_handoff.py from {lef}", "module handoff_top (",
            ",\n".join(declarations), ");", f"    {design} u_block (", ",\n".join(connections), "    );", "endmodule"]
    (folder / "top.v").write_text("\n".join(text) + "\n")
    return ports


def write_constraints(folder, interface, integration, sdc, mode_sdc, ports, mode, corner):
    insertion = integration["insertion"]
    lines = [f"# generated by flow/check_handoff.py, mode {mode}, corner {corner}"]
    for clock, period in sdc["clocks"].items():
        period = integration["shift_period"] if mode == "shift" else period
        lines.append(f"create_clock -name {clock} -period {period:g} [get_ports {clock}]")
        for side in ("setup", "hold"):
            lines.append(f"set_clock_uncertainty -{side} {sdc['uncertainty'][(clock, side)]:g} [get_clocks {clock}]")
    lines.append("set_propagated_clock [all_clocks]")
    lines += mode_sdc["derates"]
    lines.append(f"set_driving_cell -lib_cell {interface['driver']} -pin Y [all_inputs]")
    lines.append(f"set_load {interface['load']:g} [all_outputs]")
    constant, value = integration["shift_constant"]
    for base, port in ports.items():
        if base in sdc["clocks"] or (mode == "shift" and base == constant):
            continue
        for bit in port["bits"] or [None]:
            name = base if bit is None else f"{base}[{bit}]"
            if base not in interface["ports"] or (name, "max") not in sdc["delays"]:
                continue
            clock, _ = sdc["delays"][(name, "max")]
            shift = insertion[clock][corner]
            if interface["ports"][base]["clock"] == "async":
                lines.append(f"set_input_delay -clock {clock} {shift:g} [get_ports {{{name}}}]")
                continue
            _, input_delay, output_delay = budget(interface, base, mode)
            if port["direction"] == "input":
                lines.append(f"set_input_delay -clock {clock} -max {input_delay + shift:g} [get_ports {{{name}}}]")
                lines.append(f"set_input_delay -clock {clock} -min {shift:g} [get_ports {{{name}}}]")
            else:
                lines.append(f"set_output_delay -clock {clock} -max {output_delay - shift:g} [get_ports {{{name}}}]")
                lines.append(f"set_output_delay -clock {clock} -min {-shift:g} [get_ports {{{name}}}]")
    lines += sdc["exceptions"]
    if mode == "shift":
        lines.append(f"set_case_analysis {value} [get_ports {constant}]")
    (folder / f"top_{mode}_{corner}.sdc").write_text("\n".join(lines) + "\n")


def prepare(arguments):
    folder = Path(arguments.folder)
    for path in (arguments.lef, *arguments.liberty, arguments.sdc):
        if not Path(path).is_file():
            raise CheckError(f"missing view {path}")
    integration = read_integration(arguments.integration, arguments.section)
    interface = read_interface(arguments.interface)
    interface["grade"] = arguments.grade
    sdc = read_view_sdc(arguments.sdc)
    ports = write_top(arguments.lef, arguments.design, folder)
    failures = []

    # the two documents and the views' constraints against each other
    for base, port in ports.items():
        if base not in interface["ports"]:
            failures.append(f"{base}: in the LEF, not in the interface")
            continue
        for bit in [] if base in sdc["clocks"] else port["bits"] or [None]:
            name = base if bit is None else f"{base}[{bit}]"
            if (name, "max") not in sdc["delays"]:
                failures.append(f"{name}: no delay in the delivered constraints")
            if port["direction"] == "output" and sdc["loads"].get(name) != interface["load"]:
                failures.append(f"{name}: delivered load {sdc['loads'].get(name)} fF, {interface['load']:g} fF "
                                f"in the interface")
    for base, port in interface["ports"].items():
        if integration["sides"].get(base, (None,))[0] != port["edge"]:
            failures.append(f"{base}: edge {port['edge']} in the interface, "
                            f"{integration['sides'].get(base, ('none',))[0]} in the integration notes")
        if port["clock"] in ("", "async") or base in sdc["clocks"]:
            continue
        _, input_delay, output_delay = budget(interface, base, "func")
        expected = input_delay if port["direction"] == "in" else output_delay
        for bit in ports.get(base, {}).get("bits") or [None]:
            name = base if bit is None else f"{base}[{bit}]"
            delivered = [sdc["delays"].get((name, side), (None, None))[1] for side in ("max", "min")]
            if delivered != [expected, 0.0]:
                failures.append(f"{name}: delivered delays {delivered} ps, budget [{expected:g}, 0] ps")
    for base, port in interface["ports"].items():
        if port["clock"] == "async" and not any(f"{{{base}}}" in line and "set_max_delay" in line
                                                for line in sdc["exceptions"]):
            failures.append(f"{base}: asynchronous, but the delivered constraints give it no set_max_delay")

    for base, port in interface["ports"].items():
        if port["clock"] == "async":
            port["group"] = "resets"
        elif port["clock"]:
            label = budget(interface, base, "func")[0].replace("``", "").split(",")[0]
            port["group"] = f"{label} {port['direction']}"
    # The top takes clocks and uncertainties from the delivered constraints and the notes, and the
    # derates from each mode's own constraints, so both must agree with those.
    mode_sdcs = {mode: read_mode_sdc(path) for mode, path in zip(MODES, (arguments.func_sdc, arguments.shift_sdc))}
    for mode, mode_sdc in mode_sdcs.items():
        for clock, period in sdc["clocks"].items():
            expected = integration["shift_period"] if mode == "shift" else period
            if mode_sdc["clocks"].get(clock) != expected:
                failures.append(f"{clock}: period {mode_sdc['clocks'].get(clock)} ps in mode {mode}, {expected:g} ps "
                                f"in the delivered constraints and the notes")
            for side in ("setup", "hold"):
                if mode_sdc["uncertainty"].get((clock, side)) != sdc["uncertainty"][(clock, side)]:
                    failures.append(f"{clock}: {side} uncertainty differs between mode {mode} and the delivered "
                                    f"constraints")
    for mode in MODES:
        for corner in CORNERS:
            write_constraints(folder, interface, integration, sdc, mode_sdcs[mode], ports, mode, corner)
    (folder / "specification.json").write_text(json.dumps(
        {"integration": integration, "interface": interface, "clocks": sdc["clocks"],
         "uncertainty": [[*key, value] for key, value in sdc["uncertainty"].items()]}, indent=1))
    (folder / "prepare.txt").write_text("".join(f"FAIL {line}\n" for line in failures))
    for line in failures:
        print(f"FAIL {line}")
    print(f"handoff prepare: {len(ports)} ports, {len(failures)} failures")



# tool sessions

def read_shapes(path):
    shapes = {"block": None, "pins": {}, "obstructions": []}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        kind, values = fields[0], fields[1:]
        if kind == "block" and len(values) == 6:
            shapes["block"] = [float(value) for value in values[2:]]
        elif kind == "pin" and len(values) == 8:
            pin = shapes["pins"].setdefault(values[0], {"type": values[1], "direction": values[2], "shapes": []})
            pin["shapes"].append((values[3], *[float(value) for value in values[4:]]))
        elif kind == "obstruction" and len(values) == 8:
            shapes["obstructions"].append((values[3], *[float(value) for value in values[4:]]))
        else:
            raise CheckError(f"{path}: unparsed line: {line}")
    if shapes["block"] is None or not shapes["pins"]:
        raise CheckError(f"{path}: no block or no pins")
    return shapes


def read_model_timing(path):
    timing = {}
    untimed = set()
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "path" and len(fields) == 7:
            key = (fields[1], fields[3], fields[6])
            slack = float(fields[4])
            if key not in timing or slack < timing[key][0]:
                timing[key] = (slack, fields[5])
        elif fields[0] == "untimed" and len(fields) == 4:
            untimed.add((fields[1], fields[3]))
        else:
            raise CheckError(f"{path}: unparsed line: {line}")
    return timing, untimed


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def edge_of(box, block):
    edges = [edge for edge, touches in (("west", box[0] <= block[0]), ("east", box[2] >= block[2]),
                                        ("south", box[1] <= block[1]), ("north", box[3] >= block[3])) if touches]
    return edges[0] if len(edges) == 1 else "/".join(edges) or "inside"


def inside(box, boxes):
    return any(box[0] >= other[0] and box[1] >= other[1] and box[2] <= other[2] and box[3] <= other[3]
               for other in boxes)


def check_shapes(shapes, specification, failures):
    integration = specification["integration"]
    interface = specification["interface"]
    block = shapes["block"]
    found = {}
    for name, pin in shapes["pins"].items():
        if pin["type"] in ("POWER", "GROUND"):
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        edges = {edge_of(shape[1:], block) for shape in pin["shapes"]}
        base = bus_name(name)
        found.setdefault(base, []).append(name)
        side = integration["sides"].get(base)
        if side is None:
            failures.append(f"pin {name}: not in the integration notes")
            continue
        if edges != {side[0]} or layers != {side[1]}:
            failures.append(f"pin {name}: {'/'.join(sorted(edges))} edge on {'/'.join(sorted(layers))}, "
                            f"expected {side[0]} edge on {side[1]}")
        direction = {"in": "INPUT", "out": "OUTPUT"}[interface["ports"][base]["direction"]] \
            if base in interface["ports"] else None
        if pin["direction"] != direction:
            failures.append(f"pin {name}: direction {pin['direction']}, expected {direction}")
        if layers & set(STRAP_LAYERS):
            failures.append(f"pin {name}: signal pin on {'/'.join(sorted(layers & set(STRAP_LAYERS)))}")
    for base in integration["sides"]:
        width = interface["ports"].get(base, {}).get("width")
        if len(found.get(base, [])) != width:
            failures.append(f"port {base}: {len(found.get(base, []))} pins in the LEF, width {width} in the interface")

    supply = []
    for net in SUPPLY_NETS:
        pin = shapes["pins"].get(net)
        if pin is None or pin["type"] not in ("POWER", "GROUND"):
            failures.append(f"supply {net}: no power or ground pin")
            continue
        supply += [(net, *shape) for shape in pin["shapes"]]
    strap = integration["straps"]
    for net, layer, *box in supply:
        if layer != strap["layer"] or abs(box[2] - box[0] - strap["width"]) > 0.001 or box[3] - box[1] < 0.9 * (
                block[3] - block[1]):
            failures.append(f"supply {net}: shape {layer} {box} is not a {strap['width']} um {strap['layer']} strap "
                            f"across the core")
    centres = sorted((round((box[0] + box[2]) / 2, 4), net) for net, layer, *box in supply)
    for (left, left_net), (right, right_net) in zip(centres, centres[1:]):
        if abs(right - left - strap["pitch"] / 2) > 0.001 or left_net == right_net:
            failures.append(f"supply straps at {left} ({left_net}) and {right} ({right_net}) do not alternate "
                            f"at {strap['pitch']} um")
            break
    # the signal layers are blocked over the whole outline
    for layer in SIGNAL_LAYERS:
        if not any(obstruction_layer == layer and all(abs(a - b) < 0.001 for a, b in zip(box, block))
                   for obstruction_layer, *box in shapes["obstructions"]):
            failures.append(f"obstructions on {layer}: the outline is not blocked whole")

    # Beside the pins, M8 and M9 may hold only the M8 straps and the via stacks' pads under the M9 straps.
    lower = strap["lower"]

    def lower_strap(box):
        centre = (box[1] + box[3]) / 2 - block[1] - lower["first"]
        return (abs(box[3] - box[1] - lower["width"]) < 0.001
                and abs(centre / lower["step"] - round(centre / lower["step"])) * lower["step"] < 0.001)

    # a via stack's pad, on an M9 strap though it may reach a little past its edge
    def pad(box):
        return box[2] - box[0] <= 0.5 and box[3] - box[1] <= 0.5 and any(
            box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]
            for other in pin_straps)

    pin_straps = [box for net, strap_layer, *box in supply]
    for layer in STRAP_LAYERS:
        beyond = [box for obstruction_layer, *box in shapes["obstructions"]
                  if obstruction_layer == layer and not inside(box, pin_straps)
                  and not (layer == lower["layer"] and (lower_strap(box) or pad(box)))]
        if beyond:
            area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in beyond)
            failures.append(f"obstructions on {layer}: {len(beyond)} beyond the supply straps, {area:.0f} um2 "
                            f"of the {(block[2] - block[0]) * (block[3] - block[1]):.0f} um2 outline")


def summarise(compared, column):
    rows = {}
    for item in compared:
        order = (MODES.index(item["mode"]), list(CORNERS.values()).index(item["corner"]))
        rows.setdefault((*order, item["corner"], item[column], item["check"]), []).append(item)
    table = []
    for (_, _, corner, value, check), items in sorted(rows.items()):
        lowest = min(items, key=lambda item: item["views"] - item["block"])
        highest = max(items, key=lambda item: item["views"] - item["block"])
        table.append({"mode": items[0]["mode"], "corner": corner, column: value, "check": check,
                      "bits": len({item["port"] for item in items}), "views": min(item["views"] for item in items),
                      "block": min(item["block"] for item in items),
                      "lowest": lowest["views"] - lowest["block"], "lowest_at": lowest["port"],
                      "highest": highest["views"] - highest["block"], "highest_at": highest["port"]})
    return table


def judge(arguments):
    folder = Path(arguments.folder)
    specification = json.loads((folder / "specification.json").read_text())
    integration = specification["integration"]
    ports = specification["interface"]["ports"]
    failures = [line[5:] for line in (folder / "prepare.txt").read_text().splitlines()]

    # sign-off run of this layout
    report = json.loads((Path(arguments.signoff) / "report.json").read_text())
    if report.get("verdict") != "PASS":
        failures.append(f"sign-off verdict {report.get('verdict')}")
    digest = report["inputs"].get(arguments.signoff_gds)
    if digest != hashlib.sha256(Path(arguments.gds).read_bytes()).hexdigest():
        failures.append(f"{arguments.gds} is not the layout that sign-off ran on")
    for clock, corners in integration["insertion"].items():
        for corner, insertion in corners.items():
            measured = report["figures"][f"clock_arrival_{clock}_func_{CORNERS[corner]}_ns"] * 1000
            if abs(measured - insertion) > 0.5:
                failures.append(f"insertion of {clock} at {CORNERS[corner]}: {insertion:g} ps in the notes, "
                                f"{measured:.1f} ps at sign-off")

    # Each port's slack from the views against that of the routed block in the same top. A positive
    # difference is optimism of the views.
    compared = []
    notes = []
    for mode in MODES:
        for corner, name in CORNERS.items():
            if mode == MODES[0] and corner == "slow":
                check_shapes(read_shapes(folder / f"shapes_{mode}_{corner}.tsv"), specification, failures)
            views, views_untimed = read_model_timing(folder / f"timing_views_{mode}_{corner}.tsv")
            block, block_untimed = read_model_timing(folder / f"timing_flat_{mode}_{corner}.tsv")
            where = f"{mode} {name}"
            for port, check in sorted(views_untimed - block_untimed):
                failures.append(f"{where}: the views leave {port} {check} unchecked, the block checks it")
            for port, check in sorted(block_untimed - views_untimed):
                notes.append(f"{where}: {port} {check} is checked by the views only")
            for port, check in sorted(views_untimed & block_untimed):
                if ports.get(bus_name(port), {}).get("clock") != "async" or check != "hold":
                    notes.append(f"{where}: {port} has no {check} check in either")
            for key, (slack, kind) in sorted(block.items()):
                port, check, clock = key
                if slack < 0:
                    failures.append(f"{where}: the block misses the budget of {port} {check} by {-slack:.1f} ps")
                if key not in views:
                    failures.append(f"{where}: the views have no {check} check of {port} at {clock}, the block has")
                    continue
                model, model_kind = views[key]
                if model_kind != kind:
                    failures.append(f"{where}: {port} {check} at {clock} is a {model_kind} in the views, a {kind} "
                                    f"in the block")
                compared.append({"mode": mode, "corner": name, "group": ports[bus_name(port)]["group"],
                                 "name": bus_name(port), "check": check, "port": port, "views": model, "block": slack})
                if model - slack > arguments.allowance:
                    failures.append(f"{where} {port} {check}: the views give {model:.2f} ps, the block {slack:.2f} ps, "
                                    f"{model - slack:.2f} ps optimistic against {arguments.allowance:g} ps allowed")
            for key, (slack, kind) in sorted(views.items()):
                if slack < 0:
                    failures.append(f"{where}: the views miss the budget of {key[0]} {key[1]} by {-slack:.1f} ps")
                if key not in block:
                    notes.append(f"{where}: {key[0]} {key[1]} at {key[2]} is checked by the views only")

    # every port but the clocks is compared in each mode, but for the one that the mode holds constant
    constant = integration["shift_constant"][0]
    for base, port in ports.items():
        for mode in MODES:
            if base in specification["clocks"] or (mode == "shift" and base == constant):
                continue
            if not any(row["name"] == base and row["mode"] == mode for row in compared):
                failures.append(f"{mode}: {base} is compared at no corner")

    # worst slack of each side, and the lowest and highest difference of the views less the block
    lines = []
    for column in ("group", "name"):
        lines.append(f"{'mode':6} {'corner':6} {column:16} {'check':5} {'bits':>4} {'views':>9} {'block':>9} "
                     f"{'lowest':>7} {'at':18} {'highest':>7} at")
        for row in summarise(compared, column):
            lines.append(f"{row['mode']:6} {row['corner']:6} {row[column]:16} {row['check']:5} {row['bits']:4} "
                         f"{row['views']:9.2f} {row['block']:9.2f} {row['lowest']:+7.2f} {row['lowest_at']:18} "
                         f"{row['highest']:+7.2f} {row['highest_at']}")
        lines.append("")
    lines += [f"note {line}" for line in notes]
    lines += [f"FAIL {line}" for line in failures]
    lines.append(f"handoff check: {'failed, ' + str(len(failures)) + ' faults' if failures else 'passed'}")
    (folder / "report.txt").write_text("\n".join(lines) + "\n")
    (folder / "comparison.json").write_text(json.dumps(compared, indent=1))
    print("\n".join(lines))
    return not failures


def move_check(arguments):
    text = Path(arguments.lib).read_text()
    block = search(rf'(?s)\n    pin\("{re.escape(arguments.pin)}"\) {{\n.*?\n    }}\n', text, arguments.lib,
                   f"pin {arguments.pin}").group(0)
    check = search(rf"(?s)\n      timing\(\) {{\n[^}}]*?timing_type : {arguments.check}_rising;.*?\n      }}\n", block,
                   arguments.lib, f"{arguments.check} check of {arguments.pin}").group(0)

    def move(found):
        return ",".join(f"{float(value) + arguments.by:g}" for value in found.group(1).split(","))

    moved = re.sub(r'(?<=")([-\d.,]+)(?=")', move, check)
    Path(arguments.output).write_text(text.replace(block, block.replace(check, moved)))
    print(f"moved the {arguments.check} check of {arguments.pin} by {arguments.by:g} ps into {arguments.output}")


def move_pin(arguments):
    text = Path(arguments.lef).read_text()
    size = search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text, arguments.lef, "outline")
    width, height = float(size.group(1)), float(size.group(2))
    block = search(rf"(?s)\n  PIN {re.escape(arguments.pin)}\n.*?\n  END {re.escape(arguments.pin)}\n", text,
                   arguments.lef, f"pin {arguments.pin}").group(0)

    def mirror(found):
        left, bottom, right, top = (float(value) for value in found.groups())
        if arguments.axis == "x":
            left, right = width - right, width - left
        else:
            bottom, top = height - top, height - bottom
        return f"RECT  {left:g} {bottom:g} {right:g} {top:g} ;"

    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", mirror, block)
    Path(arguments.output).write_text(text.replace(block, moved))
    print(f"moved {arguments.pin} across the {arguments.axis} axis into {arguments.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--design", required=True)
    step.add_argument("--lef", required=True)
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--sdc", required=True)
    step.add_argument("--func-sdc", required=True)
    step.add_argument("--shift-sdc", required=True)
    step.add_argument("--integration", required=True)
    step.add_argument("--interface", required=True)
    step.add_argument("--grade", required=True, help="the grade whose budgets apply, such as '1.2 GHz'")
    step.add_argument("--section", help="the section of the integration notes that gives the part's insertion "
                      "delays and straps")
    step.add_argument("--folder", required=True)
    step = commands.add_parser("judge")
    step.add_argument("--folder", required=True)
    step.add_argument("--signoff", required=True)
    step.add_argument("--signoff-gds", required=True)
    step.add_argument("--gds", required=True)
    step.add_argument("--allowance", type=float, required=True)
    step = commands.add_parser("move-check")
    step.add_argument("--lib", required=True)
    step.add_argument("--pin", required=True)
    step.add_argument("--check", choices=("setup", "hold"), required=True)
    step.add_argument("--by", type=float, required=True)
    step.add_argument("--output", required=True)
    step = commands.add_parser("move-pin")
    step.add_argument("--lef", required=True)
    step.add_argument("--pin", required=True)
    step.add_argument("--axis", choices=("x", "y"), required=True)
    step.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
        elif arguments.command == "move-pin":
            move_pin(arguments)
        elif arguments.command == "move-check":
            move_check(arguments)
        elif not judge(arguments):
            sys.exit(1)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL {error}")
        print("handoff check: failed")
        sys.exit(1)


if __name__ == "__main__":
    main()
