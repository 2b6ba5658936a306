#!/usr/bin/env python3
"""Content stamp of a flow stage."""

import argparse
import hashlib
import pathlib
import sys


def digest(files, settings):
    total = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        total.update(name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    for item in settings:
        total.update(b"setting\0" + item.encode() + b"\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--setting", action="append", default=[])
    args = parser.parse_args()

    # Leave an unchanged stamp alone, so that its date, which make reads, moves only
    # when the content of the stage's inputs does.
    stamp = pathlib.Path(args.stamp)
    value = digest(sorted(set(args.files)), args.setting) + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp: {stamp.name} changed")


if __name__ == "__main__":
    main()
