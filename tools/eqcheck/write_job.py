#!/usr/bin/env python3
"""Equivalence job for one level."""

import argparse
import os
import re
import shutil
import sys


def drop_ports(text, top, ports):
    # Turn the named outputs of the top into plain wires
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if header is None:
        sys.exit("write_job: module %s not found in the netlist" % top)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("write_job: ports not in %s: %s" % (top, " ".join(missing)))
    start, end = header.span(1)
    text = text[:start] + ", ".join(kept) + text[end:]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
        if count != 1:
            sys.exit("write_job: no output declaration of %s" % port)
    return text


def quoted(values):
    return "[" + ", ".join("'%s'" % value for value in values) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--registers", default="free")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600)
    args = parser.parse_args()

    # Lay out the real folder, inputs one level below
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)
    reference = os.path.join(inputs, "ref.v")
    if not os.path.isfile(reference) or not os.path.isfile(reference + ".boxes"):
        sys.exit("write_job: write the reference %s first" % reference)

    # Copy the netlist, without the ports that the reference lacks
    with open(args.netlist) as source:
        text = source.read()
    if args.drop_port:
        text = drop_ports(text, args.top, args.drop_port)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(text)
    print("write_job: netlist %s" % args.netlist)

    # Copy the stages as hints
    hints = []
    if args.stages:
        stages = os.path.join(inputs, "stages")
        shutil.rmtree(stages, ignore_errors=True)
        shutil.copytree(os.path.realpath(args.stages), stages)
        hints.append("in/stages")

    # Write the job
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(os.path.realpath(lib) for lib in args.lib),
        "mode: replace",
        "registers: %s" % args.registers,
        "golden_x: free",
        "coarse_cells: true",
        "clock: %s" % quoted(args.clock),
    ]
    if args.constant:
        pairs = [item.split("=", 1) for item in args.constant]
        lines.append("constants: {%s}" % ", ".join("%s: %s" % (name, value) for name, value in pairs))
    if hints:
        lines.append("hints: %s" % quoted(hints))
    lines += [
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.budget,
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print("write_job: %s/job.yaml" % folder)


if __name__ == "__main__":
    main()
