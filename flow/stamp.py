#!/usr/bin/env python3
"""Write a stage's input digest, touching the file only when it changes.

Make compares dates, so each stage depends on a stamp that holds the content
hash of its input files and the values of its settings. The stamp keeps its
date while nothing that the stage reads has changed.
"""

import argparse
import hashlib
import os
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[],
                        help="names of environment variables")
    parser.add_argument("--text", nargs="*", default=[],
                        help="further words, such as tool versions")
    args = parser.parse_args()

    lines = []
    for path in args.files:
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        lines.append(f"file {path} {file_digest(path)}")
    for name in args.settings:
        lines.append(f"setting {name}={os.environ.get(name, '')}")
    for word in args.text:
        lines.append(f"text {word}")
    content = "\n".join(lines) + "\n"

    if os.path.isfile(args.stamp):
        with open(args.stamp) as stream:
            if stream.read() == content:
                return
    with open(args.stamp, "w") as stream:
        stream.write(content)


if __name__ == "__main__":
    main()
