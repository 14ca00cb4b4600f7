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
    return parser.parse_args()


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
    chains = sorted(trace_chains(Design(modules[args.top], cells, modules), block_chains),
                    key=lambda chain: chain.index)

    failures = [f"FAIL scan-hops {args.top}: chain {chain.index} not traced, {chain.error}"
                for chain in chains if chain.error]
    if not chains:
        failures.append(f"FAIL scan-hops {args.top}: no scan chain from scan_in")

    # hops by kind
    # Only the level's own hops are counted: a block's are in its own report.
    rows = {"flop to flop": [], "port or block": []}
    for chain in chains:
        for start, end, buffers, inverters in chain.hops:
            kind = "flop to flop" if (start, end) == ("flop", "flop") else "port or block"
            rows[kind].append((buffers, inverters))
    if not rows["flop to flop"]:
        failures.append(f"FAIL scan-hops {args.top}: no hop from flop to flop traced")

    print(f"Scan hops of {args.top} in {args.netlists[0]}, {len(chains)} chains")
    print()
    print("hops            count  buffered  buffers  inverters  most")
    for kind, hops in rows.items():
        buffered = sum(1 for buffers, inverters in hops if buffers + inverters)
        most = max((buffers + inverters for buffers, inverters in hops), default=0)
        print(f"{kind:<14} {len(hops):6d} {buffered:9d} {sum(hop[0] for hop in hops):8d} "
              f"{sum(hop[1] for hop in hops):10d} {most:5d}")
    print()

    for failure in failures:
        print(failure)
    if failures:
        return 1
    hops = rows["flop to flop"]
    print(f"PASS scan-hops {args.top}: {sum(hop[0] for hop in hops)} buffers on "
          f"{sum(1 for hop in hops if hop[0])} of {len(hops)} hops from flop to flop")
    return 0


if __name__ == "__main__":
    sys.exit(main())
