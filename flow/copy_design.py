#!/usr/bin/env python3
import argparse
import json
from pathlib import Path


# The copy's design.json names the copy's own sources, relative to the
# project's root like the original, so that sign-off reads the patched RTL,
# bench and cases.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    args = parser.parse_args()

    copy = Path(args.copy)
    for name in ("design.json", "design_1200.json"):
        rewrite(copy, copy / name)


def rewrite(copy, path):
    design = json.loads(path.read_text())

    def moved(name):
        moved_path = copy / name
        if not moved_path.exists():
            raise SystemExit(f"copy_design.py: {moved_path} is missing from the copy")
        return str(moved_path)

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    design["model"] = moved(design["model"])
    path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
