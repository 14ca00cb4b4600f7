#!/usr/bin/env python3
"""Count the buffers and inverters on the scan hops of a level's netlist, from
each scan flop's QN to the next flop's SI, where the hold repair puts them."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Design, read_liberty, read_netlists, trace_chains  # noqa: E402


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlists", nargs="+", required=True,
                        help="the level's netlist first, then those of its blocks")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--spare-prefix", default="spare_",
                        help="how the names of the spare flops begin")
    return parser.parse_args()


def hop_ends(chain):
    """The level's own flops at the two ends of each hop, None for a port or
    a block, or None when the hops and the flops do not agree."""
    own = [name for path, name in chain.flops if not path]
    ends, last, taken = [], None, 0
    for start, end, _, _ in chain.hops:
        target = None
        if end == "flop":
            if taken == len(own):
                return None
            target = own[taken]
            taken += 1
        ends.append((last if start == "flop" else None, target))
        last = target
    return ends if taken == len(own) else None


def clock_branch(design, instance):
    """The flop's leaf clock net, and the clock gate or source above it."""
    leaf = design.pin_net(instance, "CLK")
    net = leaf
    for _ in range(256):
        if net in design.inputs or net not in design.driver:
            return leaf, net, False
        driver, pin = design.driver[net]
        cell = design.cells.get(driver.master)
        if cell is None:
            return leaf, f"{driver.name}/{pin}", False
        if cell.clock_gate:
            return leaf, driver.name, True
        if not cell.follower:
            return leaf, driver.name, False
        net = design.pin_net(driver, cell.follower[0])
    return leaf, None, False


def clock_relation(design, first, second):
    leaf_a, branch_a, gated_a = clock_branch(design, first)
    leaf_b, branch_b, gated_b = clock_branch(design, second)
    if leaf_a == leaf_b:
        return "one leaf net, behind a gate" if gated_a else "one leaf net, free"
    if branch_a == branch_b:
        return "one gate, two leaf nets" if gated_a else "one free tree, two leaf nets"
    if gated_a and gated_b:
        return "two gates"
    return "free tree and gate" if gated_a or gated_b else "two free trees"


RELATIONS = ["one leaf net, free", "one leaf net, behind a gate", "one free tree, two leaf nets",
             "one gate, two leaf nets", "free tree and gate", "two gates", "two free trees"]


def main():
    args = arguments()
    cells = read_liberty(args.libs)
    modules = read_netlists(args.netlists)
    if args.top not in modules:
        print(f"FAIL scan-hops {args.top}: no module {args.top} in {args.netlists[0]}")
        return 1

    # chains of the blocks first, as the level's chains run through them
    block_chains = {}
    for name in modules:
        if name != args.top:
            block_chains[name] = {chain.index: chain
                                  for chain in trace_chains(Design(modules[name], cells, modules))}
    design = Design(modules[args.top], cells, modules)
    chains = sorted(trace_chains(design, block_chains),
                    key=lambda chain: chain.index)

    failures = [f"FAIL scan-hops {args.top}: chain {chain.index} not traced, {chain.error}"
                for chain in chains if chain.error]
    if not chains:
        failures.append(f"FAIL scan-hops {args.top}: no scan chain from scan_in")

    # hops by kind
    # Only the level's own hops are counted: a block's are in its own report.
    rows = {"flop to flop": [], "port or block": []}
    spare_hops = {"with a spare": [], "without": []}
    relations = {relation: [] for relation in RELATIONS}
    own_flops = {instance.name: instance for instance in design.module.instances}
    chained_spares = set()
    for chain in chains:
        ends = hop_ends(chain)
        if ends is None:
            if not chain.error:
                failures.append(f"FAIL scan-hops {args.top}: chain {chain.index}'s hops and flops "
                                f"do not agree, so its hops cannot be split by spare flops")
            ends = [(None, None)] * len(chain.hops)
        for (start, end, buffers, inverters), names in zip(chain.hops, ends):
            kind = "flop to flop" if (start, end) == ("flop", "flop") else "port or block"
            rows[kind].append((buffers, inverters))
            spares = [name for name in names if name and name.startswith(args.spare_prefix)]
            chained_spares.update(spares)
            if kind == "flop to flop":
                spare_hops["with a spare" if spares else "without"].append((buffers, inverters))
                if all(names):
                    relation = clock_relation(design, own_flops[names[0]], own_flops[names[1]])
                    relations[relation].append((buffers, inverters))
    if not rows["flop to flop"]:
        failures.append(f"FAIL scan-hops {args.top}: no hop from flop to flop traced")

    # Every spare flop of the level must be found on a chain, since the split
    # would otherwise count its hops among those without one.
    design_spares = {instance.name for instance in design.scan_flops()
                     if instance.name.startswith(args.spare_prefix)}
    if not design_spares:
        failures.append(f"FAIL scan-hops {args.top}: no scan flop named {args.spare_prefix}*, "
                        f"so the hops cannot be split by spare flops")
    elif chained_spares != design_spares:
        missing = sorted(design_spares - chained_spares)
        failures.append(f"FAIL scan-hops {args.top}: {len(missing)} of {len(design_spares)} spare flops "
                        f"on no traced chain, such as {missing[0] if missing else '?'}")

    print(f"Scan hops of {args.top} in {args.netlists[0]}, {len(chains)} chains")
    print()
    print("hops            count  buffered  buffers  inverters  most")
    table = [("flop to flop", rows["flop to flop"])]
    table += [(f"  {kind}", hops) for kind, hops in spare_hops.items()]
    table += [("port or block", rows["port or block"])]
    for kind, hops in table:
        buffered = sum(1 for buffers, inverters in hops if buffers + inverters)
        most = max((buffers + inverters for buffers, inverters in hops), default=0)
        print(f"{kind:<14} {len(hops):6d} {buffered:9d} {sum(hop[0] for hop in hops):8d} "
              f"{sum(hop[1] for hop in hops):10d} {most:5d}")
    print()

    # flop to flop hops by the clock nets of their two flops
    print("clocks of the two flops           count  buffered  buffers  inverters")
    for relation, hops in relations.items():
        buffered = sum(1 for buffers, inverters in hops if buffers + inverters)
        print(f"{relation:<32} {len(hops):6d} {buffered:9d} {sum(hop[0] for hop in hops):8d} "
              f"{sum(hop[1] for hop in hops):10d}")
    print()

    # longest chain of each level
    # A level's length counts its own flops, a block's those of its own chains.
    levels = [(args.top, [(chain.index, sum(1 for path, _ in chain.flops if not path))
                          for chain in chains])]
    for name, inner in block_chains.items():
        levels.append((name, [(index, len(chain.flops)) for index, chain in inner.items()]))
    print("level          chains  longest  chain")
    longest = {}
    for name, lengths in levels:
        lengths = [item for item in lengths if item[1]]
        if not lengths:
            failures.append(f"FAIL scan-hops {args.top}: no chain of {name} holds a flop")
            continue
        index, length = max(lengths, key=lambda item: (item[1], -item[0]))
        longest[name] = length
        print(f"{name:<14} {len(lengths):6d} {length:8d} {index:6d}")
    print()

    for failure in failures:
        print(failure)
    if failures:
        return 1
    hops = rows["flop to flop"]
    spare = spare_hops["with a spare"]
    print(f"PASS scan-hops {args.top}: {sum(hop[0] for hop in hops)} buffers on "
          f"{sum(1 for hop in hops if hop[0])} of {len(hops)} hops from flop to flop, "
          f"{sum(hop[0] for hop in spare)} on {sum(1 for hop in spare if hop[0])} of {len(spare)} "
          f"hops that touch a spare flop; longest chain {longest[args.top]} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
