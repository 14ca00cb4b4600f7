#!/usr/bin/env python3
"""Trace every scan chain of a netlist and flush a pattern through them in
simulation, with scan_en high and every clock running."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Design, read_liberty, read_netlists, trace_chains  # noqa: E402

PERIOD = 1000
CLOCK_STAGGER = 40
TAIL = 64


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlists", nargs="+", required=True,
                        help="the level's netlist first, then those of its blocks")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[],
                        help="Verilog models of cells and macros that the Liberty leaves out")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--max-length", type=int, default=500)
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", choices=["verilator", "four-state"], default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


# cell models
def verilog_function(function, state=None):
    if function in ("0", "1"):
        return f"1'b{function}"
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|\S", function)
    text, operand_before = [], False
    for word in words:
        starts_operand = word[0].isalpha() or word[0] == "_" or word in "(!"
        if starts_operand and operand_before:
            text.append("&")
        if word not in "!*+^()" and not (word[0].isalpha() or word[0] == "_"):
            raise ValueError(f"cell function {function!r}: cannot read {word!r}")
        if state and word == state["inverse"]:
            word = f"(~{state['state']})"
        text.append({"!": "~", "*": "&", "+": "|"}.get(word, word))
        operand_before = word not in "!*+^("
    return " ".join(text)


def cell_model(cell):
    pins = cell.inputs + list(cell.outputs)
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    lines += [f"  input {pin};" for pin in cell.inputs]
    lines += [f"  output {pin};" for pin in cell.outputs]
    if cell.flop:
        clock = cell.flop["clocked_on"]
        edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
        lines.append(f"  reg {cell.flop['state']};")
        lines.append(f"  always @({edge}) {cell.flop['state']} <= "
                     f"{verilog_function(cell.flop['next_state'])};")
    elif cell.sequential:
        raise ValueError(f"no model for {cell.name}: give one with --models")
    for pin, function in cell.outputs.items():
        if function is None:
            raise ValueError(f"{cell.name} has no function on {pin}")
        lines.append(f"  assign {pin} = {verilog_function(function, cell.flop)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_cell_models(path, masters, cells, modelled):
    models = [cell_model(cells[name]) for name in sorted(masters)
              if name in cells and name not in modelled]
    with open(path, "w") as handle:
        handle.write("// written by tests/scan/flush.py from the Liberty functions\n")
        handle.write("`timescale 1ps/1ps\n\n")
        handle.write("\n\n".join(models) + "\n")


# bench
def write_bench(path, module, clocks, scan_enable, shifts):
    width = len(module.bits("scan_in"))
    connections = []
    for name, (direction, _, _) in module.ports.items():
        if name in clocks or name in (scan_enable, "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    clock_lines = []
    for order, clock in enumerate(clocks):
        clock_lines += [f"  logic {clock} = 1'b0;",
                        f"  initial begin #{PERIOD // 2 + order * CLOCK_STAGGER}; "
                        f"forever #{PERIOD // 2} {clock} = ~{clock}; end"]
    joined = ",\n    ".join(connections)
    clock_text = "\n".join(clock_lines)
    text = f"""`timescale 1ps/1ps
module scan_tb;
  localparam int SHIFTS = {shifts};

  logic             {scan_enable} = 1'b1;
  logic [{width - 1}:0]     scan_in = '0;
  wire  [{width - 1}:0]     scan_out;
  logic [{width - 1}:0]     pattern [SHIFTS];
  integer           samples;

  // clocks rise at {CLOCK_STAGGER} ps steps after each other
{clock_text}

  {module.name} dut (
    {joined}
  );

  // input set at 600 ps, output sampled at 950 ps, clocks rise from 1000 ps
  initial begin
    $readmemb("pattern.txt", pattern);
    samples = $fopen("scan_out.txt", "w");
    #{PERIOD * 6 // 10};
    for (int shift = 0; shift < SHIFTS; shift++) begin
      scan_in = pattern[shift];
      #{PERIOD * 35 // 100};
      $fwrite(samples, "%b\\n", scan_out);
      #{PERIOD * 65 // 100};
    end
    $fclose(samples);
    $display("scan_tb: %0d shifts", SHIFTS);
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)
    return width


def simulate(args, sources):
    build = os.path.abspath(args.build)
    sources = [os.path.abspath(source) for source in sources]
    log = open(os.path.join(build, "simulation.log"), "w")
    if args.simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "scan_tb",
                   "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-initial", "unique", "--x-assign", "unique",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   "-Mdir", os.path.join(build, "verilator"), "-o", "scan_tb", *sources]
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=True)
        command = [os.path.join(build, "verilator", "scan_tb"),
                   "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    else:
        simulator = os.environ.get("FOUR_STATE_SIM")
        if not simulator:
            sys.exit("FOUR_STATE_SIM is not set (tools/tools.mk sets it)")
        command = [*simulator.split(), *sources, "--top", "scan_tb"]
    subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=True, cwd=build)


def main():
    args = arguments()
    os.makedirs(args.build, exist_ok=True)
    started = time.time()

    # trace
    cells = read_liberty(args.libs)
    modules = read_netlists(args.netlists)
    top = modules[args.top]
    block_chains, designs = {}, {}
    for name in modules:
        if name != args.top:
            designs[name] = Design(modules[name], cells, modules)
            block_chains[name] = {chain.index: chain for chain in trace_chains(designs[name])}
    design = Design(top, cells, modules)
    chains = sorted(trace_chains(design, block_chains), key=lambda chain: chain.index)
    failures = []
    for chain in chains:
        if not chain.error and len(chain.clocks) != 1:
            chain.error = f"clocked from {', '.join(sorted(map(str, chain.clocks)))}"
        if not chain.error and None in chain.clocks:
            chain.error = "a flop has no clock from a port"
        if not chain.error and len(chain.flops) > args.max_length:
            chain.error = f"{len(chain.flops)} flops, more than {args.max_length}"
    on_chains = {flop for chain in chains for flop in chain.flops}
    unchained = [instance.name for instance in design.scan_flops() if ("", instance.name) not in on_chains]
    for block in design.blocks():
        inner = {name for chain in block_chains[block.master].values() for _, name in chain.flops}
        outer = {name for path, name in on_chains if path == f"{block.name}/"}
        unchained += [f"{block.name}/{name}" for name in sorted(inner - outer)]
        unchained += [f"{block.name}/{instance.name}" for instance in designs[block.master].scan_flops()
                      if instance.name not in inner]
    print(f"trace: {len(chains)} chains, {len(on_chains)} scan flops on them, "
          f"{len(unchained)} on none ({time.time() - started:.0f} s)")
    if unchained:
        failures.append(f"FAIL coverage: {len(unchained)} scan flops on no chain, first {unchained[0]}")
        print(failures[-1])

    # pattern
    shifts = max([args.max_length] + [len(chain.flops) for chain in chains]) + TAIL
    source = random.Random(args.seed)
    width = len(top.bits("scan_in"))
    pattern = ["".join(source.choice("01") for _ in range(width)) for _ in range(shifts)]
    with open(os.path.join(args.build, "pattern.txt"), "w") as handle:
        handle.write("\n".join(pattern) + "\n")

    # simulation
    masters = {instance.master for module in modules.values() for instance in module.instances}
    modelled = set()
    for path in args.models:
        with open(path) as handle:
            modelled |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    missing = sorted(masters - set(cells) - set(modules) - modelled)
    if missing:
        sys.exit(f"no model for {', '.join(missing)}")
    cell_file = os.path.join(args.build, "cells.v")
    write_cell_models(cell_file, masters, cells, modelled)
    bench = os.path.join(args.build, "scan_tb.sv")
    write_bench(bench, top, args.clocks, args.scan_enable, shifts)
    simulated = time.time()
    try:
        simulate(args, [bench, cell_file, *args.models, *args.netlists])
    except subprocess.CalledProcessError:
        subprocess.run(["tail", "-20", os.path.join(args.build, "simulation.log")])
        print(f"FAIL scan-test {args.top}: the simulation did not run")
        return 1
    with open(os.path.join(args.build, "scan_out.txt")) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    print(f"simulation: {shifts} shifts in {time.time() - simulated:.0f} s")

    # compare, bit i being the i-th from the right of each line
    for chain in chains:
        bit = width - 1 - chain.index
        column_in = [line[bit] for line in pattern]
        column_out = [line[bit] for line in samples]
        result = flush_result(column_in, column_out, len(chain.flops), chain.inverts)
        clock = next(iter(chain.clocks)) if len(chain.clocks) == 1 else "?"
        sense = "inverted" if chain.inverts else "true"
        if chain.error:
            line = f"FAIL chain {chain.index}: trace: {chain.error}; flush: {result[1]}"
        elif not result[0]:
            line = f"FAIL chain {chain.index}: {len(chain.flops)} flops on {clock}, {sense}; flush: {result[1]}"
        else:
            line = f"ok   chain {chain.index}: {len(chain.flops)} flops on {clock}, {sense}"
        print(line)
        if line.startswith("FAIL"):
            failures.append(line)

    lengths = [len(chain.flops) for chain in chains]
    summary = (f"{args.top}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
               f"{sum(lengths)} flops, {time.time() - started:.0f} s")
    if failures:
        print(f"FAIL scan-test {summary}, {len(failures)} faults")
        return 1
    print(f"PASS scan-test {summary}")
    return 0


def flush_result(column_in, column_out, length, inverts):
    """(passed, text): the pattern must leave after exactly the traced length,
    else the length and sense at which it does leave, if any."""
    def matches(delay, flip):
        return all(column_out[shift] == str(int(column_in[shift - delay]) ^ flip)
                   for shift in range(delay, len(column_out)))

    if length < len(column_out) and matches(length, int(inverts)):
        return True, "pattern out after the traced length"
    for delay in range(len(column_out) - TAIL + 1):
        for flip in (0, 1):
            if matches(delay, flip):
                sense = "inverted" if flip else "true"
                return False, f"pattern out {sense} after {delay} shifts, not {length}"
    unknown = sum(value not in "01" for value in column_out[-TAIL:])
    detail = f", {unknown} unknown in the last {TAIL}" if unknown else ""
    return False, f"pattern never out{detail}"


if __name__ == "__main__":
    sys.exit(main())
