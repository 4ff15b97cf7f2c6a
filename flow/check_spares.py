#!/usr/bin/env python3
"""Hold the spare cells of a layout to the spare plan.

The table is written by spares.tcl. The check fails on a missing or unread
table, on a group that lacks a kind of spare or holds one too many, and on
any spare that is not fixed, not tied, loaded, off its clock or out of the
chains, and when a register of a control unit lies beyond the reach of a kind.
Spares that a metal fix has taken are named in a list of used spares and held
to the nets listed for them, a taken flop also to the clock listed for it, and
the reach is then that of the free spares.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

FIELDS = {"spare": 19, "register": 6, "chain": 4, "macro": 6, "end": 3}
USED_FIELDS = {"used": 6, "flop": 7, "end": 2}
CLOCKS = ("clk", "ring_clk")
TIE = re.compile(r"^spare_\d+_tie_(low|high)$")


class Verdict:
    def __init__(self):
        self.faults = 0

    def fail(self, message):
        self.faults += 1
        if self.faults <= 40:
            print(f"FAIL {message}")


def read_table(path):
    records = defaultdict(list)
    try:
        with open(path) as table:
            lines = [line.rstrip("\n") for line in table]
    except OSError as error:
        sys.exit(f"spares: can't read {path}: {error.strerror}\nspares: failed")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if FIELDS.get(fields[0]) != len(fields):
            sys.exit(f"spares: unparsed line in {path}: {line!r}\nspares: failed")
        records[fields[0]].append(fields)
    if len(records["end"]) != 1:
        sys.exit(f"spares: {path} does not end with its counts\nspares: failed")
    _, spares, registers = records["end"][0]
    if int(spares) != len(records["spare"]) or int(registers) != len(records["register"]):
        sys.exit(f"spares: {path} is cut short\nspares: failed")
    return records


def read_used(path):
    try:
        with open(path) as listing:
            lines = [line.rstrip("\n") for line in listing]
    except OSError as error:
        sys.exit(f"spares: can't read the used list {path}: {error.strerror}\nspares: failed")
    used = {}
    ended = None
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if ended is not None or USED_FIELDS.get(fields[0]) != len(fields):
            sys.exit(f"spares: unparsed line in {path}: {line!r}\nspares: failed")
        if fields[0] == "end":
            if not fields[1].isdigit():
                sys.exit(f"spares: unparsed line in {path}: {line!r}\nspares: failed")
            ended = int(fields[1])
            continue
        kind, name, group, master, patch = fields[:5]
        clock = fields[5] if kind == "flop" else None
        pins = fields[-1]
        pairs = [item.split("=", 1) for item in pins.split(",")]
        if not group.isdigit() or clock == "" or any(len(pair) != 2 or not all(pair) for pair in pairs):
            sys.exit(f"spares: unparsed line in {path}: {line!r}\nspares: failed")
        if name in used:
            sys.exit(f"spares: {path} lists {name} twice\nspares: failed")
        used[name] = {"kind": kind, "group": group, "master": master, "patch": patch, "clock": clock, "pins": pairs}
    if ended is None or ended != len(used):
        sys.exit(f"spares: the used list {path} is cut short\nspares: failed")
    return used


def family(master):
    return re.sub(r"_ASAP7_75t_S?L$", "", master)


def inputs_of(text):
    return [] if text == "-" else [tuple(item.split(":", 1)) for item in text.split(",")]


def loads_of(text):
    return [] if text == "-" else text.split(",")


def pins_of(text):
    return {} if text == "-" else dict(item.split("=", 1) for item in text.split(","))


def is_scan_input(load):
    return load.endswith("/SI") or load.startswith("port:scan_out[")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--gates", nargs="+", required=True)
    parser.add_argument("--high-gates", nargs="*", default=[])
    parser.add_argument("--flop", required=True)
    parser.add_argument("--flops", type=int, required=True)
    parser.add_argument("--tie-low", required=True)
    parser.add_argument("--tie-high", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--halo", type=float, nargs=2, required=True, metavar=("X", "Y"))
    parser.add_argument("--used", help="list of the spares that a metal fix has taken")
    args = parser.parse_args()

    records = read_table(args.table)
    used = read_used(args.used) if args.used else {}
    verdict = Verdict()
    gate_mix = Counter(args.gates)
    tie_masters = {"tie_low": args.tie_low, "tie_high": args.tie_high}

    # groups
    groups = defaultdict(list)
    for record in records["spare"]:
        groups[int(record[2])].append(record)
    if not groups:
        verdict.fail("no spare cells in the layout")
    numbers = sorted(groups)
    if numbers and numbers != list(range(numbers[-1] + 1)):
        missing = sorted(set(range(numbers[-1] + 1)) - set(numbers))
        verdict.fail(f"groups {missing} are missing")

    kinds = defaultdict(list)
    group_gates = defaultdict(list)
    flop_clock = {}
    leaves = defaultdict(dict)
    for number in numbers:
        members = groups[number]
        roles = Counter()
        for record in members:
            name, master = record[1], record[3]
            if name.endswith("_tie_low") or name.endswith("_tie_high"):
                role = name.rsplit("_", 2)[-2] + "_" + name.rsplit("_", 1)[-1]
                if master != tie_masters[role]:
                    verdict.fail(f"spare {name} is {master}, not {tie_masters[role]}")
                roles[role] += 1
            elif master.startswith("SDFH"):
                roles["flop"] += 1
            else:
                roles[master] += 1
        for master, count in sorted(gate_mix.items()):
            if roles[master] != count:
                verdict.fail(f"group {number} holds {roles[master]} of {master}, not {count}")
        for master in sorted(set(roles) - set(gate_mix) - {"flop", "tie_low", "tie_high"}):
            verdict.fail(f"group {number} holds {master}, which is not in the mix")
        if roles["flop"] != args.flops:
            verdict.fail(f"group {number} holds {roles['flop']} flops, not {args.flops}")
        for role in ("tie_low", "tie_high"):
            if roles[role] != 1:
                verdict.fail(f"group {number} holds {roles[role]} {role.replace('_', ' ')} cells, not 1")

    # each spare
    macros = [tuple(float(value) for value in record[2:6]) for record in records["macro"]]
    halo_x, halo_y = args.halo
    placed_gates = Counter()
    placed_group_gates = defaultdict(list)
    placed_kinds = defaultdict(list)
    taken = defaultdict(list)
    taken_flops = []
    for record in records["spare"]:
        (_, name, group, master, x, y, status, dont_touch, inputs, loads,
         port, leaf, leaf_net, gates, enable, chain, chain_clock, region, pins) = record
        x, y = float(x), float(y)
        tie = name.endswith("_tie_low") or name.endswith("_tie_high")
        flop = master.startswith("SDFH")
        if not tie and not flop:
            placed_gates[int(group)] += 1
            placed_group_gates[int(group)].append((x, y))
        if not tie:
            placed_kinds[f"{family(args.flop)} {port}" if flop else family(master)].append((x, y))
        if status != "FIXED":
            verdict.fail(f"spare {name} is {status}, not FIXED")
        for x0, y0, x1, y1 in macros:
            if x0 - halo_x < x < x1 + halo_x and y0 - halo_y < y < y1 + halo_y:
                verdict.fail(f"spare {name} lies in a macro halo")

        # taken by a metal fix
        if name in used:
            listed = used[name]
            if tie:
                verdict.fail(f"used spare {name} is a tie cell")
            if master != listed["master"]:
                verdict.fail(f"used spare {name} is {master}, not {listed['master']} as listed")
            if group != listed["group"]:
                verdict.fail(f"used spare {name} is in group {group}, not in group {listed['group']} as listed")
            connected = pins_of(pins)
            for pin, net in listed["pins"]:
                if pin not in connected:
                    verdict.fail(f"used spare {name} has no pin {pin}")
                elif connected[pin] != net:
                    verdict.fail(f"used spare {name} pin {pin} is on {connected[pin]}, not on {net}")
            for pin in sorted(set(connected) - {pin for pin, _ in listed["pins"]}):
                verdict.fail(f"used spare {name} pin {pin} is not in the list")
            for pin, driver in inputs_of(inputs):
                if TIE.match(driver):
                    verdict.fail(f"used spare {name} input {pin} is on the tie net {connected.get(pin)}")
            if not loads_of(loads):
                verdict.fail(f"used spare {name} output drives no load")
            if flop and listed["kind"] != "flop":
                verdict.fail(f"used spare {name} is the flop {master}, listed as a gate")
            elif not flop and listed["kind"] == "flop":
                verdict.fail(f"used spare {name} is the gate {master}, listed as a flop on {listed['clock']}")
            elif flop:
                # the taken flop keeps its clock, scan enable and chain
                clock = listed["clock"]
                if port != clock:
                    verdict.fail(f"used spare {name} is clocked from {port}, not from {clock} as listed")
                if gates != "-":
                    verdict.fail(f"used spare {name} is clocked through the clock gate {gates}")
                if not leaf.startswith("BUF"):
                    verdict.fail(f"used spare {name} has its clock from {leaf}, not from a leaf buffer of the tree")
                if enable != "scan_en":
                    verdict.fail(f"used spare {name} has its scan enable from {enable}, not from scan_en")
                if chain == "-":
                    verdict.fail(f"used spare {name} is in no scan chain")
                elif chain_clock != clock:
                    verdict.fail(f"used spare {name} for {clock} sits in chain {chain} of {chain_clock}")
                successors = [load for load in loads_of(loads) if is_scan_input(load)]
                patch_loads = [load for load in loads_of(loads) if not is_scan_input(load)]
                if not successors:
                    verdict.fail(f"used spare {name} output no longer drives its scan successor")
                if not patch_loads:
                    verdict.fail(f"used spare {name} output drives no load of the patch")
                taken_flops.append((name, int(group), listed["patch"], port, clock, chain,
                                    ",".join(successors) or "-", len(patch_loads)))
            kind = f"{family(args.flop)} {port}" if flop else family(master)
            taken[int(group)].append((name, kind, listed["patch"]))
            continue

        if not flop and dont_touch != "1":
            verdict.fail(f"spare {name} is not under dont_touch")
        own = f"spare_{group}_tie_"
        if tie:
            for load in loads_of(loads):
                if not load.startswith(f"spare_{group}_"):
                    verdict.fail(f"spare {name} drives {load}, outside its group")
        elif flop:
            connected = dict(inputs_of(inputs))
            if connected.get("D") != own + "low":
                verdict.fail(f"spare {name} has D on {connected.get('D')}, not on {own}low")
            if port not in CLOCKS:
                verdict.fail(f"spare {name} is clocked from {port}, not from a clock port")
            if gates != "-":
                verdict.fail(f"spare {name} is clocked through the clock gate {gates}")
            if not leaf.startswith("BUF"):
                verdict.fail(f"spare {name} has its clock from {leaf}, not from a leaf buffer of the tree")
            if enable != "scan_en":
                verdict.fail(f"spare {name} has its scan enable from {enable}, not from scan_en")
            if chain == "-":
                verdict.fail(f"spare {name} is in no scan chain")
            elif chain_clock != port:
                verdict.fail(f"spare {name} on {port} sits in chain {chain} of {chain_clock}")
            for load in loads_of(loads):
                if not (load.endswith("/SI") or load.startswith("port:scan_out[")):
                    verdict.fail(f"spare {name} output drives {load}, not a scan input")
            flop_clock[name] = port
            net, sinks, spare_sinks = leaf_net.rsplit(":", 2)
            leaves[port][net] = (int(sinks), int(spare_sinks))
            kinds[f"{family(args.flop)} {port}"].append((x, y))
        else:
            wanted = own + ("high" if master in args.high_gates else "low")
            for pin, driver in inputs_of(inputs):
                if driver != wanted:
                    verdict.fail(f"spare {name} input {pin} is on {driver}, not on {wanted}")
            for load in loads_of(loads):
                verdict.fail(f"spare {name} output drives {load}")
            kinds[family(master)].append((x, y))
            group_gates[int(group)].append((x, y))

    for name in sorted(set(used) - {record[1] for record in records["spare"]}):
        verdict.fail(f"used spare {name} is not in the layout")

    free = "free " if used else ""
    for master in sorted(gate_mix):
        if not kinds[family(master)]:
            verdict.fail(f"no {free}spare of kind {family(master)} in the layout")
    for clock in CLOCKS:
        if not kinds[f"{family(args.flop)} {clock}"]:
            verdict.fail(f"no {free}spare flop on {clock} in the layout")

    # inventory by kind and region
    regions = sorted({record[17] for record in records["spare"]})
    inventory = Counter((family(r[3]) if not r[3].startswith("SDFH") else f"{family(args.flop)} {r[10]}", r[17])
                        for r in records["spare"])
    names = sorted({kind for kind, _ in inventory}, key=lambda kind: (kind.startswith("TIE"), kind))
    print("spares by kind and region (the unit with most cells within 10 to 20 um)")
    print(f"{'kind':16}" + "".join(f" {region.removeprefix('u_')[:9]:>9}" for region in regions) + f" {'all':>6}")
    for kind in names:
        counts = [inventory[(kind, region)] for region in regions]
        print(f"{kind:16}" + "".join(f" {count:9d}" for count in counts) + f" {sum(counts):6d}")
    group_regions = Counter(members[0][17] for members in groups.values())
    print(f"{'groups':16}" + "".join(f" {group_regions[region]:9d}" for region in regions) + f" {len(groups):6d}")

    # spares used
    if args.used:
        count = sum(len(cells) for cells in taken.values())
        print(f"spares used by the list {args.used}: {count}")
        if count:
            print(f"{'spare':16} {'group':>5} {'kind':16} patch gate")
        for number in sorted(taken):
            for name, kind, patch in sorted(taken[number]):
                print(f"{name:16} {number:5d} {kind:16} {patch}")
        for name, number, patch, port, clock, chain, successors, patch_loads in taken_flops:
            print(f"flop {name} of group {number} for {patch}: clocked from {port}, listed on {clock}, "
                  f"chain {chain}, scan successor {successors}, {patch_loads} loads of the patch")

    # A group that has given up its last cell of a kind no longer counts for
    # the group figure, and the figure of a group that still holds every kind
    # runs to its free gates only.
    mix = {family(master) for master in gate_mix}
    short = []
    for number in sorted(taken):
        left = {family(record[3]) for record in groups[number]
                if record[1] not in used and not record[3].startswith("SDFH")
                and not record[1].endswith(("_tie_low", "_tie_high"))}
        if not mix <= left:
            short.append(number)
    complete = [cells for number, cells in group_gates.items()
                if placed_gates[number] == sum(gate_mix.values()) and number not in short]
    if args.used:
        if len(short) == 1:
            print(f"group {short[0]} no longer holds every kind of the mix and is left out of the group figure")
        elif short:
            print(f"groups {', '.join(map(str, short))} no longer hold every kind of the mix and are left out "
                  f"of the group figure")
        else:
            print("every group still holds every kind of the mix")

    # reach by clock: to the farthest gate of the nearest group, and to the
    # nearest spare flop on the register's clock. The limit holds the spares
    # as placed, which a metal fix leaves where they are; what its free cells
    # still reach is given beside it.
    def reach_of(groups_in, flops_of):
        reach = defaultdict(list)
        beyond = defaultdict(list)
        for _, name, unit, port, x, y in records["register"]:
            x, y = float(x), float(y)
            flops = flops_of(port)
            if not groups_in or not flops:
                farthest = float("inf")
            else:
                group = min(max(abs(x - px) + abs(y - py) for px, py in cells) for cells in groups_in)
                flop = min(abs(x - px) + abs(y - py) for px, py in flops)
                farthest = max(group, flop)
            reach[port].append(farthest)
            if farthest > args.reach:
                beyond[port].append((farthest, name))
        return reach, beyond

    def print_reach(reach, beyond):
        print(f"{'clock':9} {'registers':>9} {'median':>7} {'95%':>7} {'worst':>7} {'beyond':>7}")
        for clock in CLOCKS:
            values = sorted(reach[clock])
            if not values:
                continue
            print(f"{clock:9} {len(values):9d} {values[len(values) // 2]:7.1f} "
                  f"{values[int(0.95 * (len(values) - 1))]:7.1f} {values[-1]:7.1f} {len(beyond[clock]):7d}")

    for _, name, unit, port, x, y in records["register"]:
        if port not in CLOCKS:
            verdict.fail(f"register {name} is clocked from {port}")
    as_placed = [cells for number, cells in placed_group_gates.items() if len(cells) == sum(gate_mix.values())]
    reach, beyond = reach_of(as_placed, lambda port: placed_kinds[f"{family(args.flop)} {port}"])
    print(f"reach by clock, from each control register to every gate of the nearest group and to the nearest "
          f"spare flop on its clock, spares as placed (um, along x and y), limit {args.reach:g}")
    print_reach(reach, beyond)
    for clock in CLOCKS:
        if not reach[clock]:
            verdict.fail(f"no control register on {clock}")
        for distance, name in sorted(beyond[clock], reverse=True)[:5]:
            verdict.fail(f"register {name} on {clock} lies {distance:.1f} um from its nearest spares")
    if args.used:
        reach, beyond = reach_of(complete, lambda port: kinds[f"{family(args.flop)} {port}"])
        print("reach that remains, to every free gate of the nearest group that still holds the whole mix and to "
              "the nearest free spare flop on its clock (um, along x and y), not judged")
        print_reach(reach, beyond)

    # nearest free cell of each kind, shown beside the rule
    if args.used:
        print("nearest free cell of each kind, worst over the control registers (um, along x and y)")
        for kind in sorted(kinds):
            clock = kind.split()[-1] if kind.startswith(family(args.flop)) else None
            worst = 0.0
            for _, name, unit, port, x, y in records["register"]:
                if clock and port != clock:
                    continue
                x, y = float(x), float(y)
                worst = max(worst, min((abs(x - px) + abs(y - py) for px, py in kinds[kind]), default=float("inf")))
            print(f"{kind:16} {worst:7.1f}")

    for clock in CLOCKS:
        nets = leaves[clock]
        shared = [sinks for sinks, spare_sinks in nets.values() if sinks > spare_sinks]
        alone = len(nets) - len(shared)
        if shared:
            print(f"spare flops on {clock}: {len(nets)} leaf nets, {len(shared)} shared with other registers "
                  f"({sorted(shared)[len(shared) // 2]} sinks at the median), {alone} with spare flops alone")
        else:
            print(f"spare flops on {clock}: {len(nets)} leaf nets, {alone} with spare flops alone")
    chains = ", ".join(f"{index}: {length} on {clock}" for index, length, clock in
                       ((r[1], r[2], r[3]) for r in records["chain"]))
    print(f"chains {chains}")
    flops = Counter(flop_clock.values())
    print(f"spares: {len(groups)} groups, {len(records['spare'])} cells, {free}flops "
          + ", ".join(f"{flops[clock]} on {clock}" for clock in CLOCKS)
          + (f", {sum(len(cells) for cells in taken.values())} used" if args.used else ""))
    if verdict.faults:
        print(f"spares: failed, {verdict.faults} faults")
        sys.exit(1)
    print("spares: passed")


if __name__ == "__main__":
    main()
