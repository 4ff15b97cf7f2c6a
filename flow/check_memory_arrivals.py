"""Hold every SRAM clock pin's arrival at FF to a reference table.

Both tables are written by memory_arrivals.tcl. By default the check fails
when a pin is clocked later at FF than in the reference. With --relative it
fails when a pin's arrival less the register mean at FF is later than the
same difference in the reference, for a part whose reference is its own
layout. Either way a missing or extra pin, or a line that can't be read, fails.
"""
import argparse
import sys
from pathlib import Path


def read_table(path):
    pins = {}
    if not Path(path).is_file():
        sys.exit(f"memory arrivals: {path} is missing")
    with open(path) as table:
        lines = [line.rstrip("\n") for line in table if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["pin", "ss", "ff"]:
        sys.exit(f"memory arrivals: {path} has no header 'pin ss ff'")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"memory arrivals: unparsed line in {path}: {line!r}")
        if fields[0] in pins:
            sys.exit(f"memory arrivals: {fields[0]} appears twice in {path}")
        try:
            pins[fields[0]] = (float(fields[1]), float(fields[2]))
        except ValueError:
            sys.exit(f"memory arrivals: unparsed line in {path}: {line!r}")
    if "register_mean" not in pins:
        sys.exit(f"memory arrivals: {path} has no register_mean line")
    return pins


def compare_absolute(table, reference):
    failures = 0
    mean = table["register_mean"][1]
    reference_mean = reference["register_mean"][1]
    print(f"{'pin':44} {'ff':>8} {'reference':>10} {'change':>8} {'to mean':>8}")
    for pin, (_, reference_ff) in sorted(reference.items()):
        if pin == "register_mean":
            continue
        if pin not in table:
            print(f"{pin:44} missing")
            failures += 1
            continue
        ff = table[pin][1]
        verdict = "" if ff <= reference_ff else "  LATER"
        failures += ff > reference_ff
        print(f"{pin:44} {ff:8.1f} {reference_ff:10.1f} {ff - reference_ff:+8.1f} {ff - mean:+8.1f}{verdict}")
    for pin in sorted(set(table) - set(reference)):
        print(f"{pin:44} not in the reference")
        failures += 1
    print(f"{'register_mean':44} {mean:8.1f} {reference_mean:10.1f} {mean - reference_mean:+8.1f}")
    if failures:
        print(f"memory arrivals: FAILED, {failures} pins later at FF than the reference or unmatched")
        sys.exit(1)
    print("memory arrivals: passed, no SRAM clock pin later at FF than the reference")


def compare_relative(table, reference, allowance):
    failures = 0
    mean = table["register_mean"][1]
    reference_mean = reference["register_mean"][1]
    print(f"{'pin':44} {'to mean':>8} {'reference':>10} {'change':>8}")
    for pin, (_, reference_ff) in sorted(reference.items()):
        if pin == "register_mean":
            continue
        if pin not in table:
            print(f"{pin:44} missing")
            failures += 1
            continue
        # the tables hold tenths of a ps, so the differences are rounded to
        # the same to keep float noise from failing an equal lead
        lead = round(table[pin][1] - mean, 1)
        reference_lead = round(reference_ff - reference_mean, 1)
        late = lead > round(reference_lead + allowance, 1)
        verdict = "  LATER" if late else ""
        failures += late
        print(f"{pin:44} {lead:+8.1f} {reference_lead:+10.1f} {lead - reference_lead:+8.1f}{verdict}")
    for pin in sorted(set(table) - set(reference)):
        print(f"{pin:44} not in the reference")
        failures += 1
    print(f"{'register_mean':44} {mean:8.1f} {reference_mean:10.1f} {mean - reference_mean:+8.1f}")
    if failures:
        print(f"memory arrivals: FAILED, {failures} pins later on the register mean at FF than the reference "
              f"by more than {allowance:g} ps, or unmatched")
        sys.exit(1)
    print(f"memory arrivals: passed, no SRAM clock pin later on the register mean at FF than the reference "
          f"by more than {allowance:g} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("reference")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--absolute", action="store_true", help="each pin's arrival at FF (default)")
    mode.add_argument("--relative", action="store_true", help="each pin's arrival at FF less the register mean")
    parser.add_argument("--allowance", type=float, default=0.0,
                        help="ps by which a lead may exceed the reference's, in the relative mode")
    args = parser.parse_args()
    if args.allowance and not args.relative:
        sys.exit("memory arrivals: an allowance is for the relative mode")
    table = read_table(args.table)
    reference = read_table(args.reference)
    if args.relative:
        compare_relative(table, reference, args.allowance)
    else:
        compare_absolute(table, reference)


if __name__ == "__main__":
    main()
