#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path


# A long NAME=VALUE is no path at all, and the system refuses to look it up.
def exists(path):
    try:
        return path.exists()
    except OSError:
        return False


# The stamp is rewritten only when the digest of the inputs changes, so make
# reruns a stage when what it reads has changed, not when a file was saved
# again or rebuilt to the same content.
def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [NAME=VALUE | FILE]...")
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        path = Path(item)
        if "=" in item and not exists(path):
            digest.update(b"value " + item.encode() + b"\n")
        elif path.is_file():
            digest.update(b"file " + item.encode() + b"\n")
            digest.update(hashlib.sha256(path.read_bytes()).digest())
        else:
            sys.exit(f"stamp.py: {item} is neither a file nor NAME=VALUE")
    text = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
