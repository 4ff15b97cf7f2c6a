#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_table(path):
    digests = {}
    others = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) == 3 and words[0] == "sha256" and len(words[1]) == 64:
            digests[words[2]] = words[1]
        elif len(words) >= 2 and words[0] in ("setting", "version"):
            others.add(line.strip())
        else:
            sys.exit(f"digests: {path} line {number} is not understood: {line!r}")
    if not digests:
        sys.exit(f"digests: {path} holds no digest")
    return digests, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE the build ran with")
    parser.add_argument("--versions", help="file with one tool version a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--against", help="a committed table that the files must match")
    args = parser.parse_args()

    lines = [f"# written by flow/digests.py (make digests) on {Path(args.files[0]).parent}"]
    for setting in args.setting:
        name, _, value = setting.partition("=")
        if not value:
            sys.exit(f"digests: setting '{setting}' has no value")
        lines.append(f"setting {name} {value}")
    if args.versions:
        versions = [line.strip() for line in Path(args.versions).read_text().splitlines() if line.strip()]
        if not versions:
            sys.exit(f"digests: {args.versions} holds no version")
        lines.extend(f"version {line}" for line in versions)
    found = {}
    for name in args.files:
        if not Path(name).is_file():
            sys.exit(f"digests: {name} is missing")
        found[name] = digest(name)
        lines.append(f"sha256 {found[name]} {name}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))

    if not args.against:
        return
    reference, reference_settings = read_table(args.against)
    failures = 0
    for name, value in reference.items():
        if name not in found:
            print(f"FAIL {name} is in {args.against} but was not digested")
            failures += 1
        elif found[name] != value:
            print(f"FAIL {name} differs from {args.against}")
            failures += 1
    for name in found:
        if name not in reference:
            print(f"FAIL {name} has no digest in {args.against}")
            failures += 1
    _, own = read_table(args.out)
    for line in sorted(reference_settings - own):
        print(f"note: the reference has '{line}', this build does not")
    print(f"digests: {'FAILED' if failures else 'passed'}, {len(found)} files against {args.against}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
