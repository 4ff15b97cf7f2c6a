#!/usr/bin/env python3
"""Judges the runs of the activity check against its rules."""

import argparse
import re
import sys
from pathlib import Path

FINDING_COUNT = 26
COUNT = re.compile(r"^ACTIVITY COUNT (.+): (\d+)$")
FINDING = re.compile(r"^ACTIVITY FINDING (.+?): (.*)$")
IDLE = re.compile(r"^ACTIVITY IDLE (\S+) (\d+)$")
CHECKED = re.compile(r"^ACTIVITY CHECKED (\d+) cycles, IDLE (\d+) cycles$")
TRACKER = re.compile(r"^ACTIVITY TRACKER (\d+) writes taken, (\d+) step 0 reads, (\d+) step 8 reads$")
REGISTERS = re.compile(r"^ACTIVITY REGISTERS (\d+)$")
LAGS = re.compile(r"^ACTIVITY LAGS (\d+)$")
RULES = ("A1", "A2", "A3", "S1", "S2", "S3", "S4", "S5", "S6", "S7", "S8")


def idle_list(spec):
    # the table under the heading "Idle registers": register, reason
    text = Path(spec).read_text()
    match = re.search(r"^Idle registers\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n)", text, re.M | re.S)
    if not match:
        sys.exit(f"activity_judge.py: {spec} has no section Idle registers")
    names = re.findall(r"^   \* - ``([^`]+)``$", match.group(1), re.M)
    if not names:
        sys.exit(f"activity_judge.py: the section Idle registers of {spec} lists no register")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder of the runs, with runs.txt")
    parser.add_argument("--spec", required=True, help="specification that lists the idle registers")
    args = parser.parse_args()

    folder = Path(args.folder)
    runs = [line for line in (folder / "runs.txt").read_text().splitlines() if line.strip()]
    if not runs:
        sys.exit("activity_judge.py: runs.txt lists no run")
    allowed = idle_list(args.spec)

    failures = []
    findings = {}
    examples = {}
    idle = {}
    checked_cycles = 0
    idle_cycles = 0
    writes_taken = 0
    late_reads = 0
    rate_reads = 0
    for number, plusargs in enumerate(runs, start=1):
        log = folder / f"run_{number}.log"
        label = f"run {number} ({plusargs})"
        if not log.exists():
            failures.append(f"{label}: no log")
            continue
        counts = {}
        seen = set()
        bench = None
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("BENCH PASS"):
                bench = bench or "passed"
            elif line.startswith("BENCH FAIL"):
                bench = "failed"
            if not line.startswith("ACTIVITY "):
                continue
            if match := COUNT.match(line):
                counts[match.group(1)] = int(match.group(2))
            elif match := FINDING.match(line):
                examples.setdefault(match.group(1), []).append(f"{label}: {match.group(2)}")
            elif match := IDLE.match(line):
                idle[match.group(1)] = idle.get(match.group(1), 0) + int(match.group(2))
            elif match := CHECKED.match(line):
                checked_cycles += int(match.group(1))
                idle_cycles += int(match.group(2))
                seen.add("checked")
            elif match := TRACKER.match(line):
                writes_taken += int(match.group(1))
                late_reads += int(match.group(2))
                rate_reads += int(match.group(3))
                seen.add("tracker")
            elif REGISTERS.match(line) or LAGS.match(line):
                seen.add(line.split()[1].lower())
            elif line == "ACTIVITY END":
                seen.add("end")
            else:
                failures.append(f"{label}: unparsed line: {line}")
        missing = {"checked", "tracker", "registers", "lags", "end"} - seen
        if missing:
            failures.append(f"{label}: the run stopped before its end, no {', '.join(sorted(missing))} line")
        if len(counts) != FINDING_COUNT:
            failures.append(f"{label}: {len(counts)} of {FINDING_COUNT} rule items reported")
        if bench is None:
            failures.append(f"{label}: the bench printed no verdict")
        elif bench == "failed":
            failures.append(f"{label}: the bench failed")
        active = ", ".join(f"{name} {count}" for name, count in counts.items() if count)
        print(f"{label}: bench {bench or 'without a verdict'}, {active or 'no finding'}")
        for name, count in counts.items():
            findings[name] = findings.get(name, 0) + count

    print(f"activity: {checked_cycles} cycles checked, {idle_cycles} of them idle")
    print(f"activity: {writes_taken} tracker write buffer takes, {late_reads} tracker step 0 reads, "
          f"{rate_reads} step 8 reads")
    broken = set()
    for name, count in findings.items():
        if count:
            rule = name.split()[0]
            broken.add(rule)
            print(f"FAIL {name}: {count} cycles")
            for example in examples.get(name, [])[:3]:
                print(f"     {example}")

    for register, toggles in sorted(idle.items(), key=lambda item: -item[1]):
        rate = toggles / idle_cycles if idle_cycles else float("nan")
        if any(register == name or (name.endswith("*") and register.startswith(name[:-1])) for name in allowed):
            print(f"idle register {register}: {toggles} toggles, {rate:.2f} per idle cycle, listed")
        else:
            broken.add("A3")
            print(f"FAIL A3 register {register} changes in idle stretches: {toggles} toggles, {rate:.2f} per idle cycle")
    for name in allowed:
        if not any(register == name or (name.endswith("*") and register.startswith(name[:-1])) for register in idle):
            print(f"idle register {name}: listed, did not change")
    if idle_cycles == 0:
        failures.append("no idle cycle in any run, so the idle rule judged nothing")
    if writes_taken == 0:
        failures.append("no tracker write taken in any run, so S5 judged nothing")
    if late_reads == 0:
        failures.append("no tracker step 0 in any run, so S6 judged nothing")
    if rate_reads == 0:
        failures.append("no tracker step 8 in any run, so S7 judged nothing")

    for failure in failures:
        print(f"FAIL {failure}")
    for rule in RULES:
        print(f"activity {rule}: {'failed' if rule in broken else 'passed'}")
    if failures or broken:
        print(f"ACTIVITY FAIL ({', '.join(sorted(broken) + (['runs'] if failures else []))})")
        sys.exit(1)
    print("ACTIVITY PASS")


if __name__ == "__main__":
    main()
