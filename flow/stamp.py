#!/usr/bin/env python3
"""Write a stage's input hash, touching the file only when the content changed."""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--setting", action="append", default=[],
                        help="NAME=VALUE that the stage reads from the environment")
    options = parser.parse_args()

    digest = hashlib.sha256()
    for setting in sorted(options.setting):
        digest.update(b"setting\0" + setting.encode() + b"\0")
    for path in options.inputs:
        if not path.is_file():
            sys.exit(f"stamp: missing input {path}")
        digest.update(b"file\0" + str(path).encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    line = digest.hexdigest() + "\n"

    if options.stamp.is_file() and options.stamp.read_text() == line:
        return
    options.stamp.parent.mkdir(parents=True, exist_ok=True)
    options.stamp.write_text(line)
    print(f"stamp: {options.stamp} changed")


if __name__ == "__main__":
    main()
