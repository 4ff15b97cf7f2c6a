#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# rules that hold for every part
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.02
# The SRAMs are snapped to the M4 pitch (0.048 um), so a macro flush with a
# core edge can lie up to a pitch away from it.
FLUSH_TOLERANCE = 0.1
CHAINS = {"clk": 7, "ring_clk": 1}
SLVT_SHARE = 0.35
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
PIN_SIDES = [
    (r"s_axis_", "west"),
    (r"m_axis_", "east"),
    (r"ring_", "north"),
    (r"(clk|rst_n|scan_)", "south"),
]
NUMBER_SETTINGS = ["FLOORPLAN_UTILIZATION", "FLOORPLAN_DIE_MAX", "CORE_ASPECT", "CORE_MARGIN", "ARRAY_CHANNEL_MIN",
                   "MACRO_HALO_X", "MACRO_HALO_Y", "MACRO_EDGE_ROOM"]


# A check that can't read its inputs exits with 2 and without the verdict
# line, so that a bad case is never taken as refused when it was not read.
def cannot_run(message):
    print(f"floorplan check: cannot run, {message}")
    sys.exit(2)


# a later file overrides an earlier one, except where it sets a default (?=)
def read_config(paths):
    settings = {}
    for path in paths:
        if not Path(path).is_file():
            cannot_run(f"{path} is missing")
        for line in Path(path).read_text().splitlines():
            found = re.match(r"^([A-Z0-9_]+)\s*([?:]?)=\s*(.*?)\s*$", line)
            if found and not (found.group(2) == "?" and found.group(1) in settings):
                settings[found.group(1)] = found.group(3)
    for name in NUMBER_SETTINGS:
        try:
            float(settings.get(name, ""))
        except ValueError:
            value = f"{settings[name]!r}, not a number" if settings.get(name) else "not set"
            cannot_run(f"{name} is {value} in {' '.join(paths)}")
    return settings


# DEF orientation and origin in um of each macro, as written by macro_table.py
def read_places(path):
    if not Path(path).is_file():
        cannot_run(f"the macro places {path} are missing")
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["macro", "orientation", "x", "y"]:
        cannot_run(f"{path} has no header 'macro orientation x y'")
    places = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if (len(fields) != 4 or fields[1] not in ("N", "FN")
                or not all(re.fullmatch(r"-?\d+\.\d{3}", value) for value in fields[2:])):
            cannot_run(f"unparsed line in {path}: {line!r}")
        if fields[0] in places:
            cannot_run(f"{fields[0]} appears twice in {path}")
        places[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    if not places:
        cannot_run(f"{path} places no macros")
    return places


def read_lef(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            cannot_run(f"{path} is missing")
        cell = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = {"size": None, "pins": {}, "class": None}
                    cells[words[1]] = cell
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and cell["class"] is None and pin is None:
                    cell["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    cell["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    cell["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def read_def(path):
    if not Path(path).is_file():
        cannot_run(f"{path} is missing")
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(),
              "routed_layers": set()}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        cannot_run(f"{path} has no UNITS or no rectangular DIEAREA")
    design["dbu"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))

    # The supply grid may be missing, as in a DEF made by hand for a bad case.
    def section(name, required=True):
        found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
        if not found:
            if required:
                cannot_run(f"{path} has no {name} section")
            return ""
        count = len(list(statements(found.group(2))))
        if count != int(found.group(1)):
            cannot_run(f"{path} declares {found.group(1)} {name} and holds {count}")
        return found.group(2)

    for words in statements(section("COMPONENTS")):
        name, master = words[0], words[1]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design["components"][name] = {"master": master, "place": place}
    for words in statements(section("PINS")):
        pin = {"layer": None, "place": None, "use": "SIGNAL", "net": None, "direction": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (int(words[index + 2]), int(words[index + 3]))
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
        design["pins"][words[0]] = pin
    for words in statements(section("NETS")):
        connections = []
        options = words.index("+") if "+" in words else len(words)
        for index, word in enumerate(words[:options]):
            if word == "(" and index + 3 < options and words[index + 3] == ")":
                connections.append((words[index + 1], words[index + 2]))
        for index, word in enumerate(words[options:], options):
            if word in ("ROUTED", "NEW"):
                design["routed_layers"].add(words[index + 1])
        design["nets"][words[0]] = connections
    # a supply strap has a width and two points; vias and fill pads on the
    # layers between are written with one point or as DRCFILL
    for words in statements(section("SPECIALNETS", required=False)):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW") and words[index + 2] != "0" and words[index + 5] in ("STRIPE", "RING", "FOLLOWPIN"):
                if words[index + 6:index + 14].count("(") == 2:
                    design["special_layers"].add(words[index + 1])
    return design


def layer_level(name):
    found = re.match(r"^M(\d+)$", name)
    return int(found.group(1)) if found else None


def unescape(name):
    return name.replace("\\", "")


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def note(self, message):
        self.notes.append(message)


def core_box(design, settings):
    margin = round(float(settings["CORE_MARGIN"]) * design["dbu"])
    xmin, ymin, xmax, ymax = design["die"]
    return (xmin + margin, ymin + margin, xmax - margin, ymax - margin)


def macro_boxes(design, cells):
    boxes = {}
    dbu = design["dbu"]
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if not cell or not cell["class"] or not cell["class"].startswith("BLOCK") or not component["place"]:
            continue
        x, y, orient = component["place"]
        width, height = (round(value * dbu) for value in cell["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height, orient, component["master"])
    return boxes


def check_start(check, design, cells, settings):
    dbu = design["dbu"]
    target = float(settings["FLOORPLAN_UTILIZATION"])
    aspect = float(settings["CORE_ASPECT"])
    xmin, ymin, xmax, ymax = core_box(design, settings)
    width, height = (xmax - xmin) / dbu, (ymax - ymin) / dbu
    area = 0.0
    for component in design["components"].values():
        cell = cells.get(component["master"])
        if cell is None:
            check.expect(False, f"no LEF for {component['master']}")
            continue
        if cell["class"] and "WELLTAP" in cell["class"]:
            continue
        area += cell["size"][0] * cell["size"][1]
    utilization = area / (width * height)
    check.note(f"core {width:.3f} x {height:.3f} um, starting utilization {100 * utilization:.1f} %")
    # Once the outline is fixed at RTL freeze, at the target utilization of
    # that netlist, later netlists must still fit it at no more than the
    # target, and the core must be the fixed one. An outline set by the die
    # bound (CORE_DIE_MAX) is not drawn from the utilization either, so it
    # is held to the same ceiling.
    if settings.get("CORE_WIDTH"):
        fixed = (float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"]))
        check.expect(abs(width - fixed[0]) < 1e-3 and abs(height - fixed[1]) < 1e-3,
                     f"core {width:.3f} x {height:.3f} um, not the fixed {fixed[0]:.3f} x {fixed[1]:.3f} um")
    if settings.get("CORE_WIDTH") or settings.get("CORE_DIE_MAX"):
        outline = "fixed outline" if settings.get("CORE_WIDTH") else "outline of the die bound"
        check.expect(utilization <= target + UTILIZATION_TOLERANCE,
                     f"starting utilization {100 * utilization:.1f} %, over {100 * target:.0f} % of the {outline}")
    else:
        check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                     f"starting utilization {100 * utilization:.1f} %, not {100 * target:.0f} %")
    check.expect(abs(width / height - aspect) <= ASPECT_TOLERANCE,
                 f"core aspect {width / height:.3f}:1, not {aspect}:1")
    check.expect(abs(float(settings.get("CORE_UTILIZATION") or 0) - target) < 1e-6,
                 f"CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, not {target}")


def check_die(check, design, settings):
    dbu = design["dbu"]
    xmin, ymin, xmax, ymax = design["die"]
    area = (xmax - xmin) * (ymax - ymin) / dbu ** 2
    limit = float(settings["FLOORPLAN_DIE_MAX"])
    check.note(f"die {(xmax - xmin) / dbu:.3f} x {(ymax - ymin) / dbu:.3f} um, {area:.1f} um2")
    check.expect(area <= limit, f"die area {area:.1f} um2, over {limit:g} um2")


def check_macros(check, design, cells, settings, places):
    dbu = design["dbu"]
    boxes = macro_boxes(design, cells)
    for name, (x0, y0, x1, y1, orient, master) in boxes.items():
        check.expect(orient in ("N", "FN"), f"macro {unescape(name)} is placed {orient}, not R0 or MY")

    # places and orientations of the part's arrangement
    blocks = [name for name, component in design["components"].items()
              if (cells.get(component["master"], {}).get("class") or "").startswith("BLOCK")]
    for name in blocks:
        place = design["components"][name]["place"]
        if name not in places:
            check.expect(False, f"macro {unescape(name)} has no line in {settings['MACRO_PLACES']}")
        elif not place:
            check.expect(False, f"macro {unescape(name)} is not placed")
        else:
            orient, x, y = places[name]
            check.expect(place[2] == orient and place[0] == round(x * dbu) and place[1] == round(y * dbu),
                         f"macro {unescape(name)} is {place[2]} at ({place[0] / dbu:.3f}, {place[1] / dbu:.3f}), "
                         f"the table has {orient} at ({x:.3f}, {y:.3f})")
    for name in sorted(set(places) - set(blocks)):
        check.expect(False, f"{settings['MACRO_PLACES']} places {unescape(name)}, which is no macro of the design")

    # Rows between a macro and a core edge must be wide enough to take taps.
    room = float(settings["MACRO_EDGE_ROOM"])
    core = core_box(design, settings)
    nearest = None
    for name, (x0, y0, x1, y1, orient, master) in sorted(boxes.items()):
        gaps = {"west": x0 - core[0], "east": core[2] - x1, "south": y0 - core[1], "north": core[3] - y1}
        for edge, gap in gaps.items():
            gap /= dbu
            if gap > FLUSH_TOLERANCE and (nearest is None or gap < nearest[0]):
                nearest = (gap, edge, name)
            if gap < -FLUSH_TOLERANCE:
                check.expect(False, f"macro {unescape(name)} reaches {-gap:.3f} um over the core's {edge} edge")
            elif FLUSH_TOLERANCE < gap < room:
                check.expect(False, f"macro {unescape(name)} lies {gap:.3f} um from the core's {edge} edge, "
                                    f"neither flush nor {room:g} um away")
    if nearest:
        check.note(f"macros: {len(blocks)}, the nearest core edge that is not flush {nearest[0]:.3f} um from "
                   f"{unescape(nearest[2])} ({nearest[1]})")

    banks = sorted((box for box in boxes.values() if box[5] == "fakeram_256x64"), key=lambda box: box[0])
    if not check.expect(len(banks) == 4, f"{len(banks)} capture banks, not 4"):
        return
    channel_min = float(settings["ARRAY_CHANNEL_MIN"])
    west, second = banks[:2], banks[2:]
    channel = (min(box[0] for box in second) - max(box[2] for box in west)) / dbu
    check.note(f"array channel {channel:.3f} um")
    check.expect(channel >= channel_min, f"array channel {channel:.3f} um, under {channel_min:g} um")


def check_keepouts(check, design, cells, settings):
    dbu = design["dbu"]
    halo_x = round(float(settings["MACRO_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_HALO_Y"]) * dbu)
    boxes = macro_boxes(design, cells)
    intruders = 0
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if not cell or not component["place"] or (cell["class"] or "").startswith("BLOCK"):
            continue
        x, y, _ = component["place"]
        x1 = x + round(cell["size"][0] * dbu)
        y1 = y + round(cell["size"][1] * dbu)
        for mx0, my0, mx1, my1, _, _ in boxes.values():
            if x < mx1 + halo_x and mx0 - halo_x < x1 and y < my1 + halo_y and my0 - halo_y < y1:
                intruders += 1
                if intruders <= 5:
                    check.expect(False, f"cell {unescape(name)} lies within a macro's halo")
                break
    check.note(f"cells inside macro halos: {intruders}")


def check_thresholds(check, design, cells):
    standard = [component["master"] for component in design["components"].values()
                if cells.get(component["master"], {}).get("class") == "CORE"]
    slvt = sum(1 for master in standard if master.endswith("_ASAP7_75t_SL"))
    share = slvt / len(standard) if standard else 0.0
    check.note(f"SLVT cells {slvt} of {len(standard)} ({100 * share:.1f} %)")
    check.expect(share <= SLVT_SHARE, f"SLVT cells are {100 * share:.1f} % of the cells, over {100 * SLVT_SHARE:.0f} %")


def check_pins(check, design, settings):
    xmin, ymin, xmax, ymax = design["die"]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            check.expect(pin["layer"] == "M9", f"supply pin {name} is on {pin['layer']}, not M9")
            continue
        level = layer_level(pin["layer"] or "")
        check.expect(level is not None and level <= TOP_SIGNAL_LAYER, f"pin {name} is on {pin['layer']}")
        if not pin["place"]:
            check.expect(False, f"pin {name} is not placed")
            continue
        x, y = pin["place"]
        side = {x - xmin: "west", xmax - x: "east", y - ymin: "south", ymax - y: "north"}
        side = side[min(side)]
        for pattern, wanted in PIN_SIDES:
            if re.match(pattern, unescape(name)):
                check.expect(side == wanted, f"pin {unescape(name)} is on the {side} edge, not the {wanted}")
                break
        else:
            check.expect(False, f"pin {unescape(name)} has no side in the plan")


def check_layers(check, design, settings):
    for name in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        top = settings.get(name, "").split("-")[-1]
        level = layer_level(top)
        check.expect(level is not None and level <= TOP_SIGNAL_LAYER, f"{name} reaches {top}")
    for name in ("PIN_LAYER_HORIZONTAL", "PIN_LAYER_VERTICAL"):
        level = layer_level(settings.get(name, ""))
        check.expect(level is not None and level <= TOP_SIGNAL_LAYER, f"{name} is {settings.get(name)}")
    for layer in design["routed_layers"]:
        level = layer_level(layer)
        check.expect(level is None or level <= TOP_SIGNAL_LAYER, f"a signal is routed on {layer}")
    for layer in design["special_layers"]:
        if layer_level(layer) is not None:
            check.expect(layer in SUPPLY_LAYERS, f"the supply grid has wires on {layer}")


def check_chains(check, design, cells, settings):
    components = design["components"]
    drivers = {}
    readers = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    readers.setdefault(net, []).append(("PIN", pin))
                continue
            master = components[component]["master"]
            direction = cells.get(master, {"pins": {}})["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (component, pin)
            else:
                readers.setdefault(net, []).append((component, pin))
    pin_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net

    def behind_buffers(net, through_gates=False):
        seen = 0
        while net in drivers and seen < 64:
            component, pin = drivers[net]
            if component == "PIN":
                return ("PIN", pin)
            master = components[component]["master"]
            if re.match(r"^(BUF|INV|HB|CKINV)", master):
                net = pin_net.get((component, "A"))
            elif through_gates and master.startswith("ICG"):
                net = pin_net.get((component, "CLK"))
            else:
                return (component, pin)
            seen += 1
        return None

    def fanout(net):
        # the loads of a net, and of any buffers and inverters behind it
        found = []
        for component, pin in readers.get(net, []):
            if component != "PIN" and re.match(r"^(BUF|INV|HB)", components[component]["master"]):
                found.extend(fanout(pin_net.get((component, "Y"))))
            else:
                found.append((component, pin))
        return found

    def next_in_chain(net):
        return [component for component, pin in fanout(net) if pin == "SI"], net

    def ports_reached(net):
        return {pin for component, pin in fanout(net) if component == "PIN"}

    flops = [name for name, component in components.items() if component["master"].startswith("SDFH")]
    plain = [name for name, component in components.items()
             if re.match(r"^(DFF|DHL|DLL|SDFL)", component["master"])]
    check.expect(not plain, f"{len(plain)} registers are not scan flops, such as {unescape(plain[0]) if plain else ''}")
    domain = {}
    for flop in flops:
        root = behind_buffers(pin_net.get((flop, "CLK")), through_gates=True)
        domain[flop] = root[1] if root and root[0] == "PIN" else None
    asynchronous = set(settings.get("ASYNC_INPUTS", "").split())

    def first_stage(flop):
        source = behind_buffers(pin_net.get((flop, "D")))
        if not source:
            return False
        if source[0] == "PIN":
            return source[1] in asynchronous
        return source[0] in domain and domain[source[0]] != domain[flop]

    chained = set()
    counts = {}
    for index in range(8):
        port = f"scan_in[{index}]"
        net = design["pins"].get(port, {}).get("net")
        length = 0
        last = None
        clock = None
        while net is not None and length <= len(flops):
            following, net = next_in_chain(net)
            if not following:
                break
            if not check.expect(len(following) == 1, f"chain {index} forks after {unescape(last or port)}"):
                break
            flop = following[0]
            if flop in chained:
                check.expect(False, f"flop {unescape(flop)} sits in two chains")
                break
            chained.add(flop)
            clock = clock or domain.get(flop)
            check.expect(domain.get(flop) == clock, f"chain {index} mixes {clock} and {domain.get(flop)}")
            last = flop
            length += 1
            net = pin_net.get((flop, "QN"))
        out = f"scan_out[{index}]"
        check.expect(last is not None and ports_reached(pin_net.get((last, "QN"))) == {out},
                     f"chain {index} does not end at {out}")
        if last is not None:
            check.expect(not first_stage(last), f"chain {index} ends on synchronizer stage {unescape(last)}")
        counts[clock] = counts.get(clock, 0) + 1
        check.note(f"chain {index}: {length} flops on {clock}")
    check.expect(counts == CHAINS, f"chains by clock {counts}, not {CHAINS}")
    check.expect(len(chained) == len(flops), f"{len(flops) - len(chained)} scan flops are in no chain")
    scan_chains = int(settings.get("SCAN_CHAINS_CORE", 0)) + int(settings.get("SCAN_CHAINS_RING", 0))
    check.expect(scan_chains == sum(CHAINS.values()), f"the settings ask for {scan_chains} chains")


def main():
    parser = argparse.ArgumentParser(description="hold a placed design to the floorplan and scan plan")
    parser.add_argument("--config", nargs="+", required=True, help="settings files, a later one overriding")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--start", required=True, help="DEF before placement, with the scan flops swapped in")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    args = parser.parse_args()

    settings = read_config(args.config)
    if not settings.get("MACRO_PLACES"):
        cannot_run(f"MACRO_PLACES is not set in {' '.join(args.config)}")
    places = read_places(settings["MACRO_PLACES"])
    cells = read_lef(args.lef)
    check = Check()
    start = read_def(args.start)
    check_start(check, start, cells, settings)
    placed = read_def(args.placed)
    check_die(check, placed, settings)
    check_macros(check, placed, cells, settings, places)
    check_keepouts(check, placed, cells, settings)
    check_thresholds(check, placed, cells)
    check_pins(check, placed, settings)
    check_layers(check, placed, settings)
    check_chains(check, placed, cells, settings)

    for note in check.notes:
        print(note)
    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"floorplan check: {'failed' if check.failures else 'passed'} ({len(check.failures)} failures)")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
