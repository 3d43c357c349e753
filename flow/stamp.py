#!/usr/bin/env python3
# Content stamp for make

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp = Path(sys.argv[1])
    total = hashlib.sha256()
    for name in sys.argv[2:]:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        total.update(name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    wanted = total.hexdigest() + "\n"

    # Touch the stamp only when the inputs changed, so that make's dates follow content
    if stamp.is_file() and stamp.read_text() == wanted:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
