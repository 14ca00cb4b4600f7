#!/usr/bin/env python3
"""Write an eqcheck job that proves a layout netlist against the RTL.

The folder gets job.yaml and, one level below, the inputs: the reference of
`gatesyn ref`, a copy of the netlist without the removed ports, and the
synthesis stages as hints. eqcheck refuses inputs in its working folder and
paths through links, so the folder is given by its real path.
"""

import argparse
import os
import re
import shutil


def strip_ports(text, ports):
    """The netlist with the given outputs made inner wires of its top."""
    for port in ports:
        text = re.sub(rf"(\(|,)\s*{re.escape(port)}\s*(?=[,)])",
                      lambda match: "" if match.group(1) == "," else "(", text, count=1)
        text = re.sub(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)",
                      r"\1wire\2", text, count=1, flags=re.M)
    return re.sub(r"\(\s*,", "(", text).replace(",\n    )", ")")


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="the file of gatesyn ref")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-ports", nargs="*", default=[])
    parser.add_argument("--hints")
    parser.add_argument("--budget", type=int, default=1800, help="seconds")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)

    shutil.copy(args.reference, os.path.join(inputs, "ref.v"))
    boxes = args.reference + ".boxes"
    if os.path.exists(boxes):
        shutil.copy(boxes, os.path.join(inputs, "ref.v.boxes"))
    else:
        open(os.path.join(inputs, "ref.v.boxes"), "w").close()
    with open(args.netlist) as stream:
        netlist = strip_ports(stream.read(), args.remove_ports)
    with open(os.path.join(inputs, "net.v"), "w") as stream:
        stream.write(netlist)
    hints = []
    if args.hints:
        shutil.copytree(args.hints, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # An x that the reference holds (a read past the end of a vector, say)
    # may take any value in the netlist, as synthesis chose one for it.
    findings = args.reference + ".findings"
    unknowns = False
    if os.path.exists(findings):
        with open(findings) as stream:
            unknowns = any(line.split()[:1] in (["x"], ["undriven"], ["full_case"], ["parallel_case"])
                           for line in stream)

    def pairs(items):
        return ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in items))

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(os.path.abspath(lib) for lib in args.libs)}",
        "mode: replace",
        f"golden_x: {'dont_care' if unknowns else 'free'}",
        "coarse_cells: true",
        f"clock: {yaml_list(args.clocks)}",
        f"constants: {{{pairs(args.constants)}}}",
        "control_rule: off",
        f"hints: {yaml_list(hints)}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
