#!/usr/bin/env python3
"""Hold a placed DEF to the floorplan and scan targets of its level.

Fails where utilization is off its target by more than the tolerance, a cell
lies in a keep-out, a pin is on the wrong edge, a macro has the wrong
orientation, a scan chain is too long, mixes clock domains or ends on a
synchronizer's first stage, or a shape lies above the level's top routing
layer.
"""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict


def read_settings(paths):
    """Make-style settings: the environment, then KEY = value lines of files."""
    settings = dict(os.environ)
    for path in paths:
        text = open(path).read().replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Lef:
    def __init__(self):
        self.layers = []
        self.macros = {}

    def read(self, path):
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and words[1] == "ROUTING" and macro is None:
                if layer not in self.layers:
                    self.layers.append(layer)
            elif words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}, "rects": {}}
                self.macros[words[1]] = macro
            elif macro is not None and words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif macro is not None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif pin is not None and words[0] == "DIRECTION":
                macro["pins"][pin] = words[1]
            elif pin is not None and words[0] == "RECT" and pin not in macro["rects"]:
                numbers = [word for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if len(numbers) >= 4:
                    macro["rects"][pin] = tuple(float(word) for word in numbers[-4:])
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro is not None and words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                macro = None


def def_statements(text, section):
    """The statements (from '-' to ';') of one DEF section, as word lists."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = [int(value) for value in
                  re.findall(r"-?\d+", re.search(r"DIEAREA (.*?);", text).group(1))]
        xs, ys = points[0::2], points[1::2]
        self.die = (min(xs), min(ys), max(xs), max(ys))
        self.rows = [(int(words[3]), int(words[4]), int(words[7]), int(words[11]))
                     for words in (line.split() for line in text.splitlines())
                     if words[:1] == ["ROW"]]
        self.components = {}
        for words in def_statements(text, "COMPONENTS"):
            if words[0] != "-":
                continue
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            self.components[unescape(name)] = {"master": master, "place": place}
        self.pins = {}
        for words in def_statements(text, "PINS"):
            if words[0] != "-":
                continue
            pin = {"net": unescape(words[4]) if words[2:4] == ["+", "NET"] else None,
                   "layers": [], "rect": None, "place": None, "direction": None}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layers"].append(words[index + 1])
                    rect = [int(value) for value in words[index + 2:index + 10]
                            if re.match(r"-?\d+$", value)]
                    pin["rect"] = rect[:4]
                elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    pin["place"] = (int(words[index + 2]), int(words[index + 3]))
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
            self.pins[unescape(words[1])] = pin
        self.nets = {}
        for words in def_statements(text, "NETS"):
            if words[0] != "-":
                continue
            terminals = []
            layers = set()
            index = 2
            while index < len(words):
                if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    terminals.append((unescape(words[index + 1]), words[index + 2]))
                    index += 4
                    continue
                if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    layers.add(words[index + 1])
                index += 1
            self.nets[unescape(words[1])] = {"terminals": terminals, "layers": layers}
        self.special_layers = set()
        for words in def_statements(text, "SPECIALNETS"):
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and index + 1 < len(words):
                    self.special_layers.add(words[index + 1])
        self.blockages = []
        for words in def_statements(text, "BLOCKAGES"):
            if words[:2] == ["-", "PLACEMENT"] and "+ SOFT" not in " ".join(words) \
                    and "PARTIAL" not in words:
                values = [int(value) for value in words if re.match(r"-?\d+$", value)]
                self.blockages.append(tuple(values[-4:]))


def unescape(name):
    return name.replace("\\", "")


def port_names(pattern, ports):
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", pattern)
    if match:
        bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        return [f"{bus}[{bit}]" for bit in range(first, last + 1)]
    return [name for name in ports if fnmatch.fnmatchcase(name, pattern)]


def box(design, lef, name):
    component = design.components[name]
    width, height = lef.macros[component["master"]]["size"]
    x, y, orientation = component["place"]
    width, height = round(width * design.dbu), round(height * design.dbu)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_box(design, name):
    """The placed shape of a port, or None."""
    pin = design.pins.get(name)
    if pin is None or pin["place"] is None or pin["rect"] is None:
        return None
    px, py = pin["place"]
    rect = pin["rect"]
    return (px + rect[0], py + rect[1], px + rect[2], py + rect[3])


def die_sides(design, shape):
    """The edges of the die that a shape touches."""
    x0, y0, x1, y1 = design.die
    left, bottom, right, top = shape
    return [side for side, touches in (("north", top >= y1), ("south", bottom <= y0),
                                       ("west", left <= x0), ("east", right >= x1))
            if touches]


class Netlist:
    """The pins on each net of a design, its drivers and its scan chains."""

    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.net_of = {}
        for net_name, net in design.nets.items():
            for terminal in net["terminals"]:
                self.net_of[terminal] = net_name
        for name, pin in design.pins.items():
            if pin["net"]:
                self.net_of[("PIN", name)] = pin["net"]
        self.drivers = {}
        self.scan_flops = {name for name in design.components
                           if {"SI", "SE"} <= self.pins(name).keys()}

    def pins(self, instance):
        return self.lef.macros[self.design.components[instance]["master"]]["pins"]

    def driver(self, net_name):
        if net_name not in self.drivers:
            self.drivers[net_name] = None
            for instance, pin in self.design.nets[net_name]["terminals"]:
                if instance == "PIN":
                    if self.design.pins[pin]["direction"] == "INPUT":
                        self.drivers[net_name] = ("PIN", pin)
                        break
                elif self.pins(instance).get(pin) == "OUTPUT":
                    self.drivers[net_name] = (instance, pin)
                    break
        return self.drivers[net_name]

    def source(self, net_name, stop=None):
        """The input port behind a net, through buffers, inverters and clock
        gates, or the name that stop gives the first driver it knows."""
        for _ in range(64):
            if net_name is None:
                return None
            source = self.driver(net_name)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            if stop:
                name = stop(source[0])
                if name:
                    return name
            pins = self.pins(source[0])
            following = next((p for p in ("CLK", "A") if p in pins), None)
            net_name = self.net_of.get((source[0], following)) if following else None
        return None

    def clock_of(self, instance, stop=None):
        return self.source(self.net_of.get((instance, "CLK")), stop)

    def is_repeater(self, instance):
        signals = [pin for pin in self.pins(instance) if pin not in ("VDD", "VSS")]
        return sorted(signals) == ["A", "Y"]

    def loads(self, net_name, pin_name):
        """The pins of one name and the ports that a net reaches through repeaters."""
        reached = []
        pending = [net_name]
        seen = set()
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            for instance, pin in self.design.nets[name]["terminals"]:
                if instance == "PIN":
                    reached.append(("PIN", pin))
                elif pin == pin_name:
                    reached.append((instance, pin))
                elif pin == "A" and self.is_repeater(instance):
                    output = self.net_of.get((instance, "Y"))
                    if output:
                        pending.append(output)
        return reached

    def next_in_chain(self, net_name):
        """The scan inputs and ports that a net reaches through repeaters."""
        return [(instance, pin) for instance, pin in self.loads(net_name, "SI")
                if instance == "PIN" or instance in self.scan_flops]

    def chain(self, index):
        """The flops from scan_in[index] on, whether they reach
        scan_out[index], and else the net where the walk stopped."""
        net_name = self.net_of.get(("PIN", f"scan_in[{index}]"))
        if net_name is not None and self.driver(net_name) != ("PIN", f"scan_in[{index}]"):
            net_name = None
        order = []
        broken = net_name
        end = ("PIN", f"scan_out[{index}]")
        while net_name is not None:
            reached = self.next_in_chain(net_name)
            if end in reached:
                return order, True, None
            following = [instance for instance, pin in reached if pin == "SI"]
            if len(following) != 1 or following[0] in order:
                broken = net_name
                break
            order.append(following[0])
            net_name = self.net_of.get((following[0], "QN"))
        return order, False, broken


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--settings", nargs="*", default=[],
                        help="files of KEY = value lines read over the environment")
    parser.add_argument("--limits", help="the level's limits file, for its top routing layer")
    parser.add_argument("--before-tree", action="store_true",
                        help="count the allowance for the clock tree and hold cells")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef = Lef()
    for path in [settings["TECH_LEF"], *settings["SC_LEF"].split(),
                 *settings.get("ADDITIONAL_LEFS", "").split()]:
        lef.read(path)
    design = Design(args.def_file)
    failures = []
    notes = []

    def fail(rule, text):
        failures.append(f"FAIL {rule}: {text}")

    unknown = sorted({c["master"] for c in design.components.values()} - lef.macros.keys())
    if unknown:
        sys.exit(f"check_targets: no LEF for {', '.join(unknown[:5])}")

    # utilization
    tap = settings.get("TAP_CELL_NAME", "")
    row_height = round(float(settings["ROW_HEIGHT"]) * design.dbu)
    rows = [(x, y, x + count * step, y + row_height) for x, y, count, step in design.rows]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / design.dbu ** 2
    cell_area = tap_area = macro_area = 0.0
    for component in design.components.values():
        macro = lef.macros[component["master"]]
        area = macro["size"][0] * macro["size"][1]
        if macro["class"] == "BLOCK":
            macro_area += area
        elif component["master"] == tap:
            tap_area += area
        else:
            cell_area += area
    target = float(settings["CORE_UTILIZATION"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    utilization = 100 * (cell_area + tap_area + macro_area) / core_area
    counted = utilization
    if args.before_tree:
        allowance = float(settings.get("TREE_HOLD_ALLOWANCE", "0")) / 100
        counted = 100 * (cell_area * (1 + allowance) + tap_area + macro_area) / core_area
        notes.append(f"utilization {utilization:.1f}% placed, {counted:.1f}% with the tree and hold allowance")
    else:
        notes.append(f"utilization {utilization:.1f}%")
    if abs(counted - target) > tolerance:
        fail("utilization", f"{counted:.1f}% against {target:g}% +/- {tolerance:g}")

    # keep-outs
    halo = round(float(settings.get("MACRO_HALO", "0") or 0) * design.dbu)
    macros = [name for name, c in design.components.items()
              if lef.macros[c["master"]]["class"] == "BLOCK"]
    keep_outs = [("placement blockage", b) for b in design.blockages]
    for name in macros:
        x0, y0, x1, y1 = box(design, lef, name)
        keep_outs.append((f"halo of {name}", (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    for name, component in design.components.items():
        if lef.macros[component["master"]]["class"] == "BLOCK" or component["place"] is None:
            continue
        cell = box(design, lef, name)
        for label, keep_out in keep_outs:
            if overlaps(cell, keep_out):
                fail("keep-out", f"{name} lies in the {label}")
                break

    # macros
    orientations = {}
    for entry in settings.get("MACRO_ORIENTATIONS", "").split():
        pattern, allowed = entry.split(":")
        orientations[pattern] = allowed.split(",")
    for name in macros:
        component = design.components[name]
        allowed = [orientation for pattern, listed in orientations.items()
                   if fnmatch.fnmatchcase(component["master"], pattern) for orientation in listed]
        if component["place"] is None:
            fail("macro", f"{name} is not placed")
        elif component["place"][2] not in allowed:
            fail("macro", f"{name} is {component['place'][2]}, not {' or '.join(allowed) or 'listed'}")

    # pins
    for variable, edge in (("IO_NORTH", "north"), ("IO_SOUTH", "south"),
                           ("IO_WEST", "west"), ("IO_EAST", "east")):
        for item in settings.get(variable, "").split():
            pattern = item.split("@")[0]
            for name in port_names(pattern, design.pins):
                shape = pin_box(design, name)
                if shape is None:
                    fail("pins", f"{name} is not placed")
                    continue
                sides = die_sides(design, shape)
                if edge not in sides:
                    fail("pins", f"{name} is on the {' '.join(sides) or 'inside'} edge, not the {edge}")

    # routing layers
    limit = settings["MAX_ROUTING_LAYER"]
    if args.limits:
        with open(args.limits, "rb") as stream:
            level_limit = tomllib.load(stream).get("routing", {}).get("top_layer")
        if level_limit and lef.layers.index(limit) > lef.layers.index(level_limit):
            fail("layers", f"the flow routes up to {limit}, above the level's {level_limit}")
            limit = level_limit
        elif level_limit:
            limit = level_limit
    highest = lef.layers.index(limit)
    above = lambda layer: layer in lef.layers and lef.layers.index(layer) > highest
    for name, pin in design.pins.items():
        for layer in pin["layers"]:
            if above(layer):
                fail("layers", f"pin {name} is on {layer}, above {limit}")
    for name, net in design.nets.items():
        for layer in net["layers"]:
            if above(layer):
                fail("layers", f"net {name} is routed on {layer}, above {limit}")
    for layer in sorted(design.special_layers):
        if above(layer):
            fail("layers", f"the power grid uses {layer}, above {limit}")

    # scan chains
    netlist = Netlist(design, lef)
    first_stage = settings.get("SYNC_STAGES", ":").split(":")[0]
    expected = {}
    for entry in settings.get("SCAN_CHAINS", "").split():
        clock, first, last = entry.split(":")
        for index in range(int(first), int(last) + 1):
            expected[index] = clock
    limit_length = int(settings.get("SCAN_MAX_LENGTH", "500"))
    in_chains = set()
    lengths = []
    for index, clock in sorted(expected.items()):
        order, complete, broken = netlist.chain(index)
        if not complete:
            fail("chains", f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]"
                           f" (it stops at net {broken} after {len(order)} flops)")
            continue
        in_chains.update(order)
        lengths.append(len(order))
        if len(order) > limit_length:
            fail("chains", f"chain {index} has {len(order)} flops, more than {limit_length}")
        domains = sorted({netlist.clock_of(flop) or "no clock" for flop in order})
        if len(domains) > 1:
            fail("chains", f"chain {index} mixes {', '.join(domains)}")
        elif domains and domains[0] != clock:
            fail("chains", f"chain {index} is on {domains[0]}, not {clock}")
        if order and first_stage and re.search(rf"\.{re.escape(first_stage)}(\[|\$|$)", order[-1]):
            fail("chains", f"chain {index} ends on the synchronizer stage {order[-1]}")
    left_out = netlist.scan_flops - in_chains
    if left_out:
        fail("chains", f"{len(left_out)} scan flops are in no chain, such as {sorted(left_out)[0]}")
    if lengths:
        notes.append(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")

    for line in notes:
        print(line)
    for line in failures:
        print(line)
    if failures:
        sys.exit(1)
    print("targets met")


if __name__ == "__main__":
    main()
