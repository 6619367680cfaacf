#!/usr/bin/env python3
"""Sizes and SHA-256 sums of the hand-off views that stay out of the repository, for the release record."""

import argparse
import hashlib
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()

    missing = [str(path) for path in args.files if not path.is_file() or path.stat().st_size == 0]
    if missing:
        print(f"missing or empty: {', '.join(missing)}", file=sys.stderr)
        return 1
    print(f"{'file':<16} {'bytes':>12}  sha256")
    for path in args.files:
        print(f"{path.name:<16} {path.stat().st_size:>12}  {sha256(path)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
