#!/usr/bin/env python3
"""Copy a netlist with one scan chain cut: the scan input of the flop in
the middle of the chain is tied low."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Design, read_liberty, read_netlists, trace_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.libs)
    modules = read_netlists([args.netlist])
    chains = {chain.index: chain for chain in trace_chains(Design(modules[args.top], cells, modules))}
    flops = chains[args.chain].flops
    _, name = flops[len(flops) // 2]

    with open(args.netlist) as handle:
        text = handle.read()
    written = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name
    start = re.search(r"\s" + re.escape(written) + r"\s*\(", text)
    end = text.index(";", start.end())
    instance, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start.start():end])
    if count != 1:
        sys.exit(f"{name} has no single SI pin")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text[:start.start()] + instance + text[end:])
    print(f"chain {args.chain} cut at flop {len(flops) // 2 + 1} of {len(flops)} ({name})")


if __name__ == "__main__":
    main()
