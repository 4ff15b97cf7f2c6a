#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

NOTE = "        /* ideal clocks, for a set_max_delay -ignore_clock_latency */"


class ViewError(Exception):
    pass


def read_constraints(path):
    text = Path(path).read_text().replace("\\\n", " ")
    launch = {}
    bounds = []
    for line in text.splitlines():
        line = " ".join(line.split())
        if line.startswith("set_input_delay"):
            found = re.search(r"-clock \[get_clocks \{(\w+)\}\].* \[get_ports \{(\S+)\}\]$", line)
            if not found:
                raise ViewError(f"{path}: unparsed line: {line}")
            if launch.setdefault(found.group(2), found.group(1)) != found.group(1):
                raise ViewError(f"{path}: {found.group(2)} has input delays on two clocks")
        elif line.startswith("set_max_delay"):
            if "-ignore_clock_latency" not in line or "-through" in line:
                raise ViewError(f"{path}: unhandled bound: {line}")
            start = re.search(r"-from (\[list .*?\]\]|\[get_\w+ \{[^}]*\}\])", line)
            end = re.search(r"-to \[get_(\w+) \{([^}]*)\}\]", line)
            if not start or (end and end.group(1) != "clocks"):
                raise ViewError(f"{path}: unhandled bound: {line}")
            objects = re.findall(r"get_(ports|clocks) \{([^}]*)\}", start.group(1))
            bounds.append({"ports": {name for kind, names in objects if kind == "ports" for name in names.split()},
                           "clocks": {name for kind, names in objects if kind == "clocks" for name in names.split()},
                           "to": set(end.group(2).split()) if end else None})
    if not launch:
        raise ViewError(f"{path}: no input delays")
    return launch, bounds


def is_bound(pin, clock, launch, bounds):
    for bound in bounds:
        if bound["to"] is not None and clock not in bound["to"]:
            continue
        if pin in bound["ports"] or launch.get(pin) in bound["clocks"]:
            return True
    return False


def read_groups(lines, path):
    found = []
    stack = []
    for number, line in enumerate(lines):
        opened = re.fullmatch(r"\s*(\w+)\s*\(([^)]*)\)\s*\{\s*", line)
        if opened:
            stack.append((opened.group(1), opened.group(2).strip('"'), number))
        elif line.strip() == "}":
            if not stack:
                raise ViewError(f"{path}: unbalanced braces at line {number + 1}")
            kind, name, start = stack.pop()
            pins = [outer for group, outer, _ in stack if group == "pin"]
            found.append((kind, name, start, number, pins[-1] if pins else None))
    if stack:
        raise ViewError(f"{path}: unbalanced braces")
    return found


def timing_groups(lines, path):
    groups = {}
    for kind, _, start, end, pin in read_groups(lines, path):
        if kind != "timing":
            continue
        body = "\n".join(lines[start:end])
        related = re.search(r'related_pin : "(\w+)";', body)
        check = re.search(r"timing_type : (\w+);", body)
        if not pin or not check:
            raise ViewError(f"{path}: timing group without pin or type at line {start + 1}")
        # early arcs stand in a second group of the same type, with an sdf_cond
        key = (pin, related.group(1) if related else None, check.group(1), "sdf_cond :" in body)
        if key in groups:
            raise ViewError(f"{path}: two timing groups {key}")
        groups[key] = (start, end)
    return groups


def templates(lines, path):
    return {name: (start, end) for kind, name, start, end, _ in read_groups(lines, path) if kind == "lu_table_template"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--ideal", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        launch, bounds = read_constraints(arguments.constraints)
        model = Path(arguments.model).read_text().splitlines()
        ideal = Path(arguments.ideal).read_text().splitlines()
        model_groups = timing_groups(model, arguments.model)
        ideal_groups = timing_groups(ideal, arguments.ideal)
        ideal_templates = templates(ideal, arguments.ideal)
        # The model writer folds the capture clock's insertion into every setup arc, which a bound with
        # -ignore_clock_latency cannot take back out. Such arcs come from the model with ideal clocks,
        # which holds only the data delay and the setup time.
        replaced = []
        used = set()
        for key, (start, end) in sorted(model_groups.items(), key=lambda item: -item[1][0]):
            pin, clock, check, _ = key
            if not check.startswith("setup_") or not is_bound(pin, clock, launch, bounds):
                continue
            if key not in ideal_groups:
                raise ViewError(f"{arguments.ideal}: no {check} group of {pin} against {clock}")
            first, last = ideal_groups[key]
            group = [ideal[first], NOTE, *ideal[first + 1:last + 1]]
            # Both models number their templates on their own, so the ideal model's go in under new names.
            for index, line in enumerate(group):
                table = re.fullmatch(r"(\s*\w+\()(\w+)(\)\s*\{\s*)", line)
                if table and table.group(2) != "scalar":
                    if table.group(2) not in ideal_templates:
                        raise ViewError(f"{arguments.ideal}: no template {table.group(2)}")
                    used.add(table.group(2))
                    group[index] = f"{table.group(1)}ideal_{table.group(2)}{table.group(3)}"
            model[start:end + 1] = group
            replaced.append(f"{pin} {check} {clock}")
        if used:
            model_templates = templates(model, arguments.model)
            if not model_templates:
                raise ViewError(f"{arguments.model}: no templates")
            after = max(end for _, end in model_templates.values()) + 1
            added = []
            for name in sorted(used):
                first, last = ideal_templates[name]
                added += [ideal[first].replace(f"({name})", f"(ideal_{name})"), *ideal[first + 1:last + 1]]
            model[after:after] = added
        known = set(templates(model, arguments.out)) | {"scalar"}
        for line in model:
            table = re.fullmatch(r"\s*\w+_(?:constraint|rise|fall|transition)\((\w+)\)\s*\{\s*", line)
            if table and table.group(1) not in known:
                raise ViewError(f"{arguments.out}: table on unknown template {table.group(1)}")
    except (ViewError, OSError) as error:
        sys.exit(f"bound_arcs: {error}")
    Path(arguments.out).write_text("\n".join(model) + "\n")
    for line in sorted(replaced):
        print(f"bound_arcs: {line} from ideal clocks")
    print(f"bound_arcs: {len(replaced)} arcs replaced in {arguments.out}")


if __name__ == "__main__":
    main()
