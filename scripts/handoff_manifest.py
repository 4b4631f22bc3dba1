#!/usr/bin/env python3
"""Write the SHA-256 manifest of a set of files, in the form that sha256sum -c reads."""

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="manifest, whose folder the names count from")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # a stale manifest must not outlive a failed run
    if os.path.exists(args.out):
        os.remove(args.out)

    base = os.path.dirname(os.path.abspath(args.out))
    failures = 0
    lines = []
    for path in args.files:
        name = os.path.relpath(os.path.abspath(path), base)
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            failures += 1
        elif os.path.getsize(path) == 0:
            print(f"FAIL {path} is empty")
            failures += 1
        else:
            lines.append(f"{digest(path)}  {name}\n")
    if failures:
        print(f"manifest: {failures} of {len(args.files)} files missing or empty, none written")
        return 1

    partial = args.out + ".partial"
    with open(partial, "w") as manifest:
        manifest.writelines(sorted(lines, key=lambda line: line[66:]))
    os.replace(partial, args.out)
    size = sum(os.path.getsize(path) for path in args.files)
    print(f"manifest: {len(lines)} files, {size / 1e6:.1f} MB, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
