#!/usr/bin/env python3
"""Hold the spare cells of a laid-out level to their count, reach, ties, outputs, scan and pins."""

import argparse
import fnmatch
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from check_targets import (Design, Lef, Netlist, box, die_sides, pin_box,  # noqa: E402
                           port_names, read_settings)

CLUSTER_CELL = re.compile(r"spare_([a-z]+)_(\d{2,})_(inv\d|nand|nor|aoi|oai|xor|buf|tiehi|tielo|flop\d)$")
PIN_CELL = re.compile(r"spare_pin_(in\d+|out\d+|tielo|tieout\d+|tiein_\w+)$")
FUNCTIONS = (("INV", "inverter"), ("NAND", "nand"), ("NOR", "nor"), ("AOI", "aoi"), ("OAI", "oai"),
             ("XOR", "xor"), ("BUF", "buffer"), ("SDF", "flop"), ("DFF", "flop"),
             ("TIEHI", "tiehi"), ("TIELO", "tielo"))
GATES = ("inverter", "nand", "nor", "aoi", "oai", "xor", "buffer")
CLUSTER = {"inverter": 2, "nand": 1, "nor": 1, "aoi": 1, "oai": 1, "xor": 1, "buffer": 1,
           "flop": 2, "tiehi": 1, "tielo": 1}
COLUMNS = ("inverter", "nand", "nor", "aoi", "oai", "xor", "buffer", "flop", "tiehi", "tielo")
FILL = ("FILLER", "DECAP", "TAPCELL")
REPEATERS = ("BUF", "INV", "HB", "CKINV")
TIES = ("TIEHI", "TIELO")
FLOPS = re.compile(r"(S?DFF|SDF|ASYNC_DFF)")
RULES = ("settings", "input", "count", "distance", "ties", "outputs", "flops", "pins")
PIN_BRANCH = "core_clk"
BAND = "band"
NEIGHBOURS = [(0, 0)] + [(dx, dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1) if dx or dy]


def function_of(master):
    return next((name for prefix, name in FUNCTIONS if master.startswith(prefix)), None)


def block_pin_centre(design, lef, block, pin):
    """The centre of a block pin's first shape in microns, or None."""
    component = design.components[block]
    rect = lef.macros[component["master"]]["rects"].get(pin)
    if component["place"] is None or rect is None:
        return None
    x, y, orientation = component["place"]
    width, height = lef.macros[component["master"]]["size"]
    px, py = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
    if orientation in ("S", "FN"):
        px = width - px
    if orientation in ("S", "FS"):
        py = height - py
    if orientation not in ("N", "S", "FN", "FS"):
        return None
    return (x / design.dbu + px, y / design.dbu + py)


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in rows]


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def um(value):
    return "none" if value == math.inf else f"{value:.1f}"


class Verdict:
    def __init__(self, level):
        self.level = level
        self.lines = []
        self.failures = []

    def fail(self, rule, text):
        self.failures.append((RULES.index(rule), f"FAIL spare-check {self.level}: {rule}: {text}"))

    def finish(self, report, summary):
        lines = self.lines + [line for _, line in sorted(self.failures, key=lambda failure: failure[0])]
        if self.failures:
            lines.append(f"FAIL spare-check {self.level}: {plural(len(self.failures), 'failure')}")
        else:
            lines.append(f"PASS spare-check {self.level}: {summary}")
        text = "\n".join(lines) + "\n"
        print(text, end="")
        if report:
            os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
            with open(report, "w") as stream:
                stream.write(text)
        return 1 if self.failures else 0


class Nearest:
    """Points in square buckets of the spare distance, for nearest-point queries."""

    def __init__(self, points, size):
        self.points = points
        self.size = size
        self.grid = defaultdict(list)
        for point in points:
            self.grid[(int(point[0] // size), int(point[1] // size))].append(point)

    def find(self, x, y):
        """The nearest point and its Manhattan distance. A point outside the
        buckets around is farther than the bucket size, so they are searched
        first and the whole set only when they hold nothing that near."""
        i, j = int(x // self.size), int(y // self.size)
        best, found = math.inf, None
        for di, dj in NEIGHBOURS:
            for point in self.grid.get((i + di, j + dj), ()):
                distance = abs(point[0] - x) + abs(point[1] - y)
                if distance < best:
                    best, found = distance, point
        if best > self.size:
            for point in self.points:
                distance = abs(point[0] - x) + abs(point[1] - y)
                if distance < best:
                    best, found = distance, point
        return best, found


def settings_of(paths, verdict):
    settings = read_settings(paths)
    for name in ("TECH_LEF", "SC_LEF", "SPARE_CLUSTERS", "SPARE_DISTANCE", "SPARE_SHARE", "SPARE_BOUND_AREA"):
        if not settings.get(name, "").strip():
            verdict.fail("settings", f"{name} is not set")
    if verdict.failures:
        return None
    try:
        settings["clusters"] = {region: int(count) for region, count in
                                (entry.split(":") for entry in settings["SPARE_CLUSTERS"].split())}
        settings["distance"] = float(settings["SPARE_DISTANCE"])
        settings["share"] = [float(value) for value in settings["SPARE_SHARE"].split()]
    except ValueError as error:
        verdict.fail("settings", f"cannot read the spare settings ({error})")
        return None
    if len(settings["share"]) != 2:
        verdict.fail("settings", f"SPARE_SHARE is '{settings['SPARE_SHARE']}', not two percentages")
        return None
    if settings["SPARE_BOUND_AREA"] not in ("core", BAND):
        verdict.fail("settings", f"SPARE_BOUND_AREA is '{settings['SPARE_BOUND_AREA']}', not core or {BAND}")
        return None
    return settings


def check(args, verdict):
    settings = settings_of(args.settings, verdict)
    if settings is None:
        return None
    limit = settings["distance"]

    # design
    lef = Lef()
    try:
        for path in [settings["TECH_LEF"], *settings["SC_LEF"].split(),
                     *settings.get("ADDITIONAL_LEFS", "").split()]:
            lef.read(path)
    except OSError as error:
        verdict.fail("input", f"cannot read a LEF ({error})")
        return None
    if not os.path.isfile(args.def_file):
        verdict.fail("input", f"no DEF at {args.def_file}")
        return None
    try:
        design = Design(args.def_file)
    except (OSError, AttributeError, ValueError, IndexError) as error:
        verdict.fail("input", f"cannot read {args.def_file} ({error})")
        return None
    unknown = sorted({c["master"] for c in design.components.values()} - lef.macros.keys())
    if unknown:
        verdict.fail("input", f"no LEF for {', '.join(unknown[:5])}")
        return None
    netlist = Netlist(design, lef)

    def centre(name):
        if design.components[name]["place"] is None:
            return None
        x0, y0, x1, y1 = box(design, lef, name)
        return ((x0 + x1) / 2 / design.dbu, (y0 + y1) / 2 / design.dbu)

    # cells
    clusters = defaultdict(lambda: defaultdict(list))
    pin_cells = {}
    spares = {}
    logic = []
    share_logic = 0
    flops = []
    for name, component in design.components.items():
        master = component["master"]
        if lef.macros[master]["class"] != "CORE" or master.startswith(FILL):
            continue
        match = CLUSTER_CELL.match(name)
        pin_match = PIN_CELL.match(name)
        if match or pin_match:
            function = function_of(master)
            if function is None:
                verdict.fail("count", f"{name} is a {master}, which is no spare function")
                continue
            spares[name] = function
            if match:
                clusters[(match.group(1), match.group(2))][function].append(name)
            else:
                pin_cells[name] = function
            continue
        logic.append(name)
        if not master.startswith(REPEATERS + TIES):
            share_logic += 1
        if FLOPS.match(master):
            flops.append(name)
    if not spares:
        verdict.fail("count", f"no spare cells in {args.def_file}")
        return None

    # clock branches
    pattern = settings.get("REGIONAL_GATE_PATTERN", "").strip()
    prefix = re.split(r"[*?\[]", pattern)[0]

    def regional_gate(instance):
        if pattern and fnmatch.fnmatchcase(instance, pattern):
            return instance[len(prefix):].split(".")[0]
        return None

    branches = {}

    def branch_of(flop):
        net_name = netlist.net_of.get((flop, "CLK"))
        if net_name not in branches:
            branches[net_name] = netlist.source(net_name, regional_gate)
        return branches[net_name]

    # scan chains
    chain_of = {}
    for entry in settings.get("SCAN_CHAINS", "").split():
        _, first, last = entry.split(":")
        for index in range(int(first), int(last) + 1):
            order, complete, _ = netlist.chain(index)
            if complete:
                chain_of.update((flop, index) for flop in order)

    # count
    expected = settings["clusters"]
    regions = sorted({region for region, _ in clusters} | expected.keys())
    for region in regions:
        found = sum(1 for key in clusters if key[0] == region)
        if region not in expected:
            verdict.fail("count", f"{found} clusters in region {region}, which SPARE_CLUSTERS does not list")
        elif found != expected[region]:
            verdict.fail("count", f"{found} clusters in region {region}, not {expected[region]}")
    for key, cells in sorted(clusters.items()):
        missing = [f"{function} ({len(cells[function])} of {count})" for function, count in CLUSTER.items()
                   if len(cells[function]) < count]
        if missing:
            verdict.fail("count", f"cluster spare_{key[0]}_{key[1]} lacks {', '.join(missing)}")
    share = 100 * len(spares) / share_logic if share_logic else math.inf
    least, greatest = settings["share"]
    if not least <= share <= greatest:
        verdict.fail("count", f"{len(spares)} spare cells are {share:.2f}% of {share_logic} logic cells,"
                              f" outside {least:g}% to {greatest:g}%")

    # ties and outputs
    def terminals(net_name):
        return design.nets[net_name]["terminals"] if net_name in design.nets else []

    def net_name_of(cell, pin):
        return netlist.net_of.get((cell, pin)) or "no net"

    def tie_net(net_name, cell, pin):
        drivers = [terminal for terminal in terminals(net_name) if terminal[0] in design.components
                   and netlist.pins(terminal[0]).get(terminal[1]) == "OUTPUT"]
        if net_name not in design.nets:
            verdict.fail("ties", f"net {net_name} is missing")
        elif drivers != [(cell, pin)]:
            named = ", ".join(" ".join(terminal) for terminal in drivers) or "nothing"
            verdict.fail("ties", f"net {net_name} is driven by {named}, not by {cell} {pin} alone")

    for (region, index), cells in sorted(clusters.items()):
        high, low = f"spare_{region}_{index}_high", f"spare_{region}_{index}_low"
        for function, net_name, pin in (("tiehi", high, "H"), ("tielo", low, "L")):
            for cell in cells[function]:
                if netlist.net_of.get((cell, pin)) != net_name:
                    verdict.fail("ties", f"{cell} pin {pin} is on {net_name_of(cell, pin)}, not {net_name}")
                else:
                    tie_net(net_name, cell, pin)
        for function in GATES:
            for cell in cells[function]:
                for pin, direction in netlist.pins(cell).items():
                    net_name = netlist.net_of.get((cell, pin))
                    if direction == "INPUT" and net_name not in (high, low):
                        source = netlist.driver(net_name) if net_name in design.nets else None
                        by = f" (driven by {' '.join(source)})" if source else ""
                        verdict.fail("ties", f"{cell} pin {pin} is on {net_name or 'no net'}{by},"
                                             f" not on {high} or {low}")
                    elif direction == "OUTPUT" and len(terminals(net_name)) > 1:
                        others = [f"{instance} {name}" for instance, name in terminals(net_name)
                                  if (instance, name) != (cell, pin)]
                        more = f" and {len(others) - 3} more" if len(others) > 3 else ""
                        verdict.fail("outputs", f"{cell} pin {pin} drives net {net_name},"
                                                f" which reaches {', '.join(others[:3])}{more}")
        for cell in cells["flop"]:
            if netlist.net_of.get((cell, "D")) != low:
                verdict.fail("ties", f"{cell} pin D is on {net_name_of(cell, 'D')}, not {low}")

    # flops
    spare_flops = sorted(name for name, function in spares.items() if function == "flop")
    enable = settings.get("SCAN_ENABLE", "scan_en")
    by_branch = defaultdict(list)
    for flop in spare_flops:
        if netlist.source(netlist.net_of.get((flop, "SE"))) != enable:
            verdict.fail("flops", f"{flop} pin SE is not on {enable}")
        branch = branch_of(flop)
        if branch is None:
            verdict.fail("flops", f"{flop} has a clock that leads to no port or regional gate")
        by_branch[branch or "none"].append(flop)
        if flop not in chain_of:
            verdict.fail("flops", f"{flop} is on no scan chain from scan_in to scan_out")

    # pins
    spare_pins = settings.get("SPARE_PINS", "").split()
    reach = float(settings.get("SPARE_PIN_REACH") or 0)
    served = set()

    def apart(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def lone_tie(net_name, what):
        """The tie-low cell that alone drives a net whose only load is one pin,
        or None after a failure."""
        if net_name not in design.nets:
            verdict.fail("pins", f"{what} has no net")
            return None
        source = netlist.driver(net_name)
        if not source or source[0] == "PIN" or function_of(design.components[source[0]]["master"]) != "tielo":
            named = " ".join(source) if source else "nothing"
            verdict.fail("pins", f"{what} is driven by {named}, not by a tie-low cell")
            return None
        loads = [" ".join(terminal) for terminal in terminals(net_name) if terminal != source
                 and (terminal[0] == "PIN" or terminal[0] in design.components)]
        if len(loads) != 1:
            verdict.fail("pins", f"{what} is one of {len(loads)} loads of {net_name} ({', '.join(loads[:3])}),"
                                 f" not its only one")
            return None
        return source[0]

    if spare_pins:
        if reach <= 0:
            verdict.fail("settings", "SPARE_PIN_REACH is not set")
        for port in (name for item in spare_pins for name in port_names(item, design.pins)):
            if port not in design.pins:
                verdict.fail("pins", f"port {port} is missing")
                continue
            shape = pin_box(design, port)
            if shape is None:
                verdict.fail("pins", f"port {port} is not placed")
                continue
            if "north" not in die_sides(design, shape):
                verdict.fail("pins", f"port {port} is on the {' '.join(die_sides(design, shape)) or 'inside'}"
                                     f" edge, not the north")
            net_name = design.pins[port]["net"]
            if net_name not in design.nets:
                verdict.fail("pins", f"port {port} has no net")
                continue
            x, y = (shape[0] + shape[2]) / 2 / design.dbu, (shape[1] + shape[3]) / 2 / design.dbu
            if design.pins[port]["direction"] == "INPUT":
                found = sorted({instance for instance, _ in netlist.loads(net_name, "D")
                                if instance in spare_flops})
                if len(found) != 1:
                    verdict.fail("pins", f"port {port} reaches the data input of {len(found)} spare flops,"
                                         f" not one")
                    continue
                flop = found[0]
                bound = limit
            else:
                tie = lone_tie(net_name, f"port {port}")
                if tie is None:
                    continue
                place = centre(tie)
                if place and apart(place, (x, y)) > reach:
                    verdict.fail("pins", f"{tie} lies {apart(place, (x, y)):.1f} um from port {port},"
                                         f" over {reach:g} um")
                candidates = [name for name in spare_flops if PIN_CELL.match(name)
                              and name.startswith("spare_pin_out") and name not in served and centre(name)]
                if not candidates or not place:
                    verdict.fail("pins", f"port {port} has no spare flop of its own beside its tie")
                    continue
                flop = min(candidates, key=lambda name: apart(centre(name), place))
                if netlist.net_of.get((flop, "D")) != "spare_pin_low":
                    verdict.fail("ties", f"{flop} pin D is on {net_name_of(flop, 'D')}, not spare_pin_low")
                x, y = place
                bound = reach
            served.add(flop)
            if branch_of(flop) != PIN_BRANCH:
                verdict.fail("pins", f"{flop} of port {port} is on {branch_of(flop) or 'no branch'},"
                                     f" not {PIN_BRANCH}")
            place = centre(flop)
            if place and apart(place, (x, y)) > bound:
                what = f"port {port}" if bound == limit else f"the tie of port {port}"
                verdict.fail("pins", f"{flop} lies {apart(place, (x, y)):.1f} um from {what}, over {bound:g} um")
        for cell in sorted(pin_cells):
            if pin_cells[cell] == "flop" and cell not in served:
                verdict.fail("pins", f"{cell} serves no spare port")
        if any(pin_cells[cell] == "flop" and cell.startswith("spare_pin_out") for cell in pin_cells):
            if pin_cells.get("spare_pin_tielo") != "tielo":
                verdict.fail("ties", "spare_pin_tielo is missing")
            else:
                tie_net("spare_pin_low", "spare_pin_tielo", "L")
    elif settings.get("SPARE_BLOCK_PINS", "").split():
        if reach <= 0:
            verdict.fail("settings", "SPARE_PIN_REACH is not set")
        master = settings.get("PARTITION_MASTER", "")
        blocks = sorted(name for name, c in design.components.items() if c["master"] == master)
        macro_pins = lef.macros[master]["pins"] if master in lef.macros else {}
        ports = [name for item in settings["SPARE_BLOCK_PINS"].split()
                 for name in port_names(item, macro_pins)]
        if not blocks:
            verdict.fail("pins", f"no instance of {master or 'PARTITION_MASTER'}")
        for port in ports:
            if port not in macro_pins:
                verdict.fail("pins", f"the {master} LEF has no pin {port}")
        ports = [port for port in ports if port in macro_pins]
        for block in blocks:
            for port in ports:
                net_name = netlist.net_of.get((block, port))
                if port.startswith("spare_in"):
                    tie = lone_tie(net_name, f"{block} pin {port}")
                    if tie is None:
                        continue
                    pin = block_pin_centre(design, lef, block, port)
                    place = centre(tie)
                    if pin is None or place is None:
                        verdict.fail("pins", f"{block} pin {port} or its tie {tie} is not placed")
                    elif apart(place, pin) > reach:
                        verdict.fail("pins", f"{tie} lies {apart(place, pin):.1f} um from {block} pin {port},"
                                             f" over {reach:g} um")
                    else:
                        served.add(tie)
                elif len(terminals(net_name)) > 1:
                    verdict.fail("pins", f"{block} pin {port} is not open but on net {net_name}")
        for cell in sorted(pin_cells):
            if cell.startswith("spare_pin_tiein_") and cell not in served:
                verdict.fail("pins", f"{cell} holds no spare input of a partition beside it")

    # distance
    bound = settings["SPARE_BOUND_AREA"]
    floor = -math.inf
    if bound == BAND:
        master = settings.get("PARTITION_MASTER", "")
        tops = [box(design, lef, name)[3] / design.dbu for name, c in design.components.items()
                if c["master"] == master and c["place"] is not None]
        if not tops:
            verdict.fail("distance", f"no {master or 'PARTITION_MASTER'} block to bound the {BAND}")
        floor = max(tops, default=math.inf)
    places = {}
    for name in list(spares) + logic:
        places[name] = centre(name)
    unplaced = sorted(name for name in spares if places[name] is None)
    if unplaced:
        verdict.fail("distance", f"{plural(len(unplaced), 'spare cell')} not placed, such as {unplaced[0]}")
    cells = [name for name in logic if places[name] is not None and places[name][1] > floor]

    by_function = {function: Nearest([(*places[name], name) for name, kind in spares.items()
                                      if kind == function and places[name]], limit)
                   for function in GATES}
    flop_branches = defaultdict(list)
    for flop in spare_flops:
        if places[flop] and branch_of(flop):
            flop_branches[branch_of(flop)].append((*places[flop], flop))
    by_spare_branch = {branch: Nearest(points, limit) for branch, points in flop_branches.items()}
    logic_flops = defaultdict(lambda: defaultdict(list))
    for flop in flops:
        if places[flop] and branch_of(flop):
            x, y = places[flop]
            logic_flops[(int(x // limit), int(y // limit))][branch_of(flop)].append((x, y))
    around = {}

    def flops_around(i, j):
        """The flops of each branch in the buckets around one, nearest its
        centre first, with their distance to it."""
        if (i, j) not in around:
            cx, cy = (i + 0.5) * limit, (j + 0.5) * limit
            near = defaultdict(list)
            for di, dj in NEIGHBOURS:
                for branch, points in logic_flops.get((i + di, j + dj), {}).items():
                    near[branch].extend((abs(px - cx) + abs(py - cy), px, py) for px, py in points)
            for points in near.values():
                points.sort()
            around[(i, j)] = (cx, cy, near)
        return around[(i, j)]

    def flop_within(points, x, y, reach):
        # A flop farther from the bucket's centre than the cell's own offset
        # and the limit together cannot be within the limit, nor any after it.
        for centred, px, py in points:
            if abs(px - x) + abs(py - y) <= limit:
                return True
            if centred > reach:
                return False
        return False

    worst = {}
    over = Counter()
    for name in cells:
        x, y = places[name]
        for function, nearest in by_function.items():
            distance, spare = nearest.find(x, y)
            if distance > limit:
                over[function] += 1
            if function not in worst or distance > worst[function][0]:
                worst[function] = (distance, name, spare)
        cx, cy, near = flops_around(int(x // limit), int(y // limit))
        reach = limit + abs(x - cx) + abs(y - cy)
        for branch, points in near.items():
            if not flop_within(points, x, y, reach):
                continue
            nearest = by_spare_branch.get(branch)
            distance, spare = nearest.find(x, y) if nearest else (math.inf, None)
            if distance > limit:
                over[branch] += 1
            if branch not in worst or distance > worst[branch][0]:
                worst[branch] = (distance, name, spare)
    for item, (distance, name, spare) in sorted(worst.items(), key=lambda entry: entry[0] not in GATES):
        if over[item]:
            kind = f"spare {item}" if item in GATES else f"spare flop on {item}"
            nearest = f"{distance:.1f} um from {spare[2]}" if spare else f"with no {kind} at all"
            verdict.fail("distance", f"{plural(over[item], 'logic cell')} over {limit:g} um from a {kind},"
                                     f" worst {name} at {places[name][0]:.1f} {places[name][1]:.1f} um,"
                                     f" {nearest}")

    # report
    lines = verdict.lines
    lines.append(f"spare check of {verdict.level} on {args.def_file}")
    lines.append(f"distance limit {limit:g} um, share {least:g}% to {greatest:g}% of logic cells")
    lines.append("")
    rows = [("region", "clusters", *COLUMNS)]
    for region in regions:
        keys = [key for key in clusters if key[0] == region]
        counts = Counter(function for key in keys for function, names in clusters[key].items()
                         for _ in names)
        rows.append((region, f"{len(keys)} of {expected.get(region, 0)}", *(counts[c] for c in COLUMNS)))
    if pin_cells:
        counts = Counter(pin_cells.values())
        rows.append(("pins", "-", *(counts[c] or "-" for c in COLUMNS)))
    lines += table(rows)
    lines.append("")
    rows = [("branch", "spare flops", "in chains")]
    for branch, names in sorted(by_branch.items()):
        rows.append((branch, len(names), sum(1 for name in names if name in chain_of)))
    lines += table(rows)
    lines.append("")
    lines.append(f"distance from {len(cells)} logic cells of the {bound} to the nearest spare")
    rows = [("nearest", "worst um", "cells over", "worst cell", "at x y um", "its nearest")]
    for item, (distance, name, spare) in sorted(worst.items(), key=lambda entry: entry[0] not in GATES):
        label = item if item in GATES else f"flop on {item}"
        rows.append((label, um(distance), over[item], name, f"{places[name][0]:.1f} {places[name][1]:.1f}",
                     spare[2] if spare else "none"))
    lines += table(rows)
    lines.append("")
    lines.append(f"share: {len(spares)} spare cells, {share:.2f}% of {share_logic} logic cells"
                 f" (buffers, inverters and ties aside)")
    lines.append("")
    rows = [("spare flop", "branch", "chain")]
    for flop in spare_flops:
        rows.append((flop, branch_of(flop) or "none", chain_of.get(flop, "none")))
    lines += table(rows)
    lines.append("")
    gate_worst = max((worst[f][0] for f in GATES if f in worst), default=0)
    flop_worst = max((entry[0] for item, entry in worst.items() if item not in GATES), default=0)
    return (f"{len(clusters)} clusters, {len(spares)} spare cells ({share:.2f}% of logic cells),"
            f" nearest gates within {um(gate_worst)} um and flops within {um(flop_worst)} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--settings", nargs="*", default=[],
                        help="files of KEY = value lines read over the environment")
    parser.add_argument("--report", help="where the table and verdict go, besides the output")
    parser.add_argument("--level", help="the level's name in the verdict")
    args = parser.parse_args()
    level = args.level or os.path.splitext(os.path.basename(args.def_file))[0]
    verdict = Verdict(level)
    summary = check(args, verdict)
    sys.exit(verdict.finish(args.report, summary))


if __name__ == "__main__":
    main()
