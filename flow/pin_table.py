#!/usr/bin/env python3
import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit("pin_table: no PINS section in " + path)
    pins = []
    for entry in section.group(1).split("\n    - ")[0:]:
        entry = entry.strip().lstrip("- ")
        if not entry:
            continue
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            sys.exit("pin_table: pin %s has no layer or place" % name)
        pins.append((name, layer.group(1), int(place.group(1)), int(place.group(2))))
    return units, die, pins


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def group_of(name):
    # a bus and its port number go together: cli_data2[131:0] is one group
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    units, die, pins = read_pins(args.def_file)
    if not pins:
        sys.exit("pin_table: no signal pins in " + args.def_file)

    groups = {}
    for name, layer, x, y in pins:
        edge = edge_of(x, y, die)
        along = x if edge in ("south", "north") else y
        key = group_of(name)
        entry = groups.setdefault(key, {"edges": set(), "layers": set(), "along": [], "count": 0})
        entry["edges"].add(edge)
        entry["layers"].add(layer)
        entry["along"].append(along / units)
        entry["count"] += 1

    order = {"west": 0, "south": 1, "north": 2, "east": 3}
    rows = sorted(groups.items(), key=lambda item: (order[min(item[1]["edges"], key=order.get)],
                                                    min(item[1]["along"]), item[0]))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Pins")
    print("     - Count")
    print("     - Edge")
    print("     - Layer")
    print("     - Position along the edge (um)")
    for key, entry in rows:
        low = min(entry["along"])
        high = max(entry["along"])
        span = "%.3f" % low if entry["count"] == 1 else "%.3f to %.3f" % (low, high)
        print("   * - ``%s``" % key)
        print("     - %d" % entry["count"])
        print("     - %s" % ", ".join(sorted(entry["edges"], key=order.get)))
        print("     - %s" % ", ".join(sorted(entry["layers"])))
        print("     - %s" % span)


if __name__ == "__main__":
    main()
