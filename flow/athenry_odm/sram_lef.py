#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as stream:
        lines = stream.read().splitlines()

    # the M4 obstruction's extent in x
    obstruction = None
    layer = None
    in_obs = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            break
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and layer == "M4" and words[:1] == ["RECT"]:
            obstruction = (float(words[1]), float(words[3]))
    if obstruction is None:
        sys.exit("sram_lef: no M4 obstruction in " + arguments.source)

    # supply rails clipped to the obstruction
    # The kit's abstract starts its M4 rails 24 nm from the signal pins, and
    # half of the pins share a rail's rows, so the end-of-line keep-out of any
    # wire that ends on such a pin falls on the rail. The macro has no layout,
    # so only the rails' ends move; pins, size and obstruction stay as drawn.
    pin = None
    layer = None
    clipped = 0
    output = []
    rect = re.compile(r"^(\s*RECT\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*;.*)$")
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        match = rect.match(line)
        if match and pin in ("VDD", "VSS") and layer == "M4":
            x0 = max(float(match.group(2)), obstruction[0])
            x1 = min(float(match.group(6)), obstruction[1])
            if x1 <= x0:
                sys.exit("sram_lef: rail outside the obstruction: " + line.strip())
            line = "%s%.3f%s%s%s%.3f%s%s%s" % (
                match.group(1), x0, match.group(3), match.group(4), match.group(5),
                x1, match.group(7), match.group(8), match.group(9))
            clipped += 1
        output.append(line)

    if clipped == 0:
        sys.exit("sram_lef: no M4 supply rail found in " + arguments.source)
    with open(arguments.target, "w") as stream:
        stream.write("\n".join(output) + "\n")
    print("sram_lef: %d rails clipped to x %.3f to %.3f um" % (clipped, *obstruction))


if __name__ == "__main__":
    main()
