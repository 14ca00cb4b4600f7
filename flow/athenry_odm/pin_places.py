#!/usr/bin/env python3
"""Write the signal pins of a laid-out DEF as name, layer, centre and size in um."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="what the DEF is, for the list's first line")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"pin_places: no PINS section in {args.def_file}")

    lines = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or "SPECIAL" in words:
            continue
        name = words[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place:
            sys.exit(f"pin_places: pin {name} has no shape or place")
        if place.group(3) != "N":
            sys.exit(f"pin_places: pin {name} is turned {place.group(3)}")
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        x, y = int(place.group(1)), int(place.group(2))
        lines.append(f"{name} {layer.group(1)} {(x + (x0 + x1) / 2) / units:.4f} {(y + (y0 + y1) / 2) / units:.4f}"
                     f" {(x1 - x0) / units:.4f} {(y1 - y0) / units:.4f}")

    print(f"# written by flow/athenry_odm/pin_places.py from {args.source}")
    print("# port layer x y width height (um, centre of the pin)")
    for line in sorted(lines):
        print(line)


if __name__ == "__main__":
    main()
