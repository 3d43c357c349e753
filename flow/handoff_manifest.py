#!/usr/bin/env python3
# Hand-off manifest

import argparse
import fnmatch
import hashlib
import subprocess
import sys
import time
from pathlib import Path


def sha256(path):
    total = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with uncommitted changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--source", required=True, help="the routed database that the views come from")
    parser.add_argument("--made-by", action="append", default=[], metavar="PATTERN=TEXT",
                        help="what made the files that match PATTERN, relative to the folder")
    parser.add_argument("--note", action="append", default=[])
    args = parser.parse_args()

    folder = Path(args.folder)
    source = Path(args.source)
    if not source.is_file():
        sys.exit(f"handoff_manifest: missing source {source}")
    rules = []
    for entry in args.made_by:
        pattern, separator, text = entry.partition("=")
        if not separator or not text:
            sys.exit(f"handoff_manifest: --made-by wants PATTERN=TEXT, got {entry!r}")
        rules.append((pattern, text))

    # Match every file to its maker
    manifest = folder / "MANIFEST.txt"
    manifest.unlink(missing_ok=True)
    files = sorted(path for path in folder.rglob("*") if path.is_file())
    rows = []
    problems = []
    used = set()
    for path in files:
        name = path.relative_to(folder).as_posix()
        makers = [(pattern, text) for pattern, text in rules if fnmatch.fnmatch(name, pattern)]
        if not makers:
            problems.append(f"{name}: no maker named")
            continue
        if path.stat().st_size == 0:
            problems.append(f"{name}: empty")
        used.add(makers[0][0])
        print(f"handoff_manifest: {name}", flush=True)
        rows.append((name, sha256(path), path.stat().st_size, makers[0][1]))
    problems += [f"{pattern}: no file" for pattern, _ in rules if pattern not in used]
    if problems:
        for problem in problems:
            print(f"handoff_manifest: {problem}")
        sys.exit("handoff_manifest: the folder does not match its makers, no manifest written")

    lines = [
        "Galago-IVTC hand-off views",
        "",
        f"Written {time.strftime('%Y-%m-%d %H:%M:%S %Z')} at commit {commit()}",
        f"From {source.resolve()} (sha256 {sha256(source)})",
    ]
    lines += args.note
    lines.append("")
    for name, digest, size, text in rows:
        lines += [f"{digest}  {name}", f"    {size} bytes; {text}"]
    manifest.write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} files in {manifest}")


if __name__ == "__main__":
    main()
