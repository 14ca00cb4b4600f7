#!/usr/bin/env python3
"""Copy the RTL with the reset branch taken off one register, which is then
loaded only by its other branches."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--file", required=True, help="file in the RTL folder that holds the register")
    parser.add_argument("--register", required=True)
    parser.add_argument("-o", "--output", required=True, help="folder for the copy")
    args = parser.parse_args()

    output = Path(args.output)
    shutil.rmtree(output, ignore_errors=True)
    shutil.copytree(args.rtl, output)
    path = output / args.file
    text = path.read_text()
    branch = re.compile(r"if \(reset\) begin\s*\n\s*" + re.escape(args.register)
                        + r" <= [^;]*;\s*\n\s*end else ")
    text, count = branch.subn("", text)
    if count != 1:
        sys.exit(f"{args.file}: {count} reset branches of {args.register}, expected 1")
    path.write_text(text)
    print(f"{path}: {args.register} has no reset")


if __name__ == "__main__":
    main()
