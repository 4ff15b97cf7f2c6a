#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"power windows: {message}")


def passes_and_end(log):
    starts, start_ns, end_ns = [], None, None
    for line in Path(log).read_text().splitlines():
        if line.startswith("PASS "):
            starts.append(int(line.split()[1]))
        elif line.startswith("FIGURE activity_start_ns "):
            start_ns = int(line.split()[2])
        elif line.startswith("END "):
            end_ns = int(line.split()[1])
    if not starts or start_ns is None or end_ns is None:
        fail(f"{log} lacks pass starts, the activity start or the end time")
    if "BENCH PASS" not in Path(log).read_text():
        fail(f"{log}: the workload did not pass")
    return starts, start_ns, end_ns


# The busy window is the longest run of passes that start back to back, from
# its tenth pass to its last start; the idle window starts when the last pass
# of the run has left the pipeline and ends before the reset at the end.
def windows(starts, start_ns, end_ns, spacing, drain_ns, guard_ns):
    runs, first = [], 0
    for index in range(1, len(starts) + 1):
        if index == len(starts) or starts[index] - starts[index - 1] > spacing:
            runs.append(starts[first:index])
            first = index
    run = max(runs, key=len)
    if len(run) < 20:
        fail(f"the longest run of back-to-back passes has only {len(run)} passes")
    busy = (run[9], run[-1])
    later = [start for start in starts if start > run[-1]]
    idle_end = (later[0] if later else end_ns) - guard_ns
    idle = (run[-1] + drain_ns, idle_end)
    if idle[1] - idle[0] < 1000:
        fail(f"the idle window {idle} is shorter than 1 us")
    busy_passes = len([start for start in run if busy[0] <= start < busy[1]])
    return busy, busy_passes, idle


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--spacing", type=int, default=40)
    parser.add_argument("--drain", type=int, default=200)
    parser.add_argument("--guard", type=int, default=100)
    args = parser.parse_args()

    starts, start_ns, end_ns = passes_and_end(args.log)
    busy, busy_passes, idle = windows(starts, start_ns, end_ns, args.spacing, args.drain, args.guard)
    # The [power] from_ns line stands in the configuration or in one of the
    # files that it includes; that file is copied with the window in its place.
    text = Path(args.config).read_text()
    holder, included = None, None
    if re.search(r'^from_ns = .*$', text, re.M):
        holder = Path(args.config)
    else:
        match = re.search(r'^include = \[(.*)\]$', text, re.M)
        for name in re.findall(r'"([^"]+)"', match.group(1)) if match else []:
            if re.search(r'^from_ns = .*$', Path(name).read_text(), re.M):
                holder, included = Path(name), name
                break
    if holder is None:
        fail(f"{args.config} and the files it includes have no [power] from_ns line")
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    for name, (begin, end) in (("busy", busy), ("idle", idle)):
        window = f"from_ns = {begin}\nto_ns = {end}"
        held = re.sub(r'^from_ns = .*$', window, holder.read_text(), count=1, flags=re.M)
        if included is None:
            (folder / f"{name}.toml").write_text(held)
        else:
            copy = folder / f"{name}_{holder.name}"
            copy.write_text(held)
            (folder / f"{name}.toml").write_text(text.replace(f'"{included}"', f'"{copy}"', 1))
    (folder / "windows.txt").write_text(
        f"workload activity {start_ns} to {end_ns} ns, {len(starts)} passes\n"
        f"busy {busy[0]} {busy[1]} ns, {busy_passes} passes\n"
        f"idle {idle[0]} {idle[1]} ns\n")
    print((folder / "windows.txt").read_text(), end="")


if __name__ == "__main__":
    main()
