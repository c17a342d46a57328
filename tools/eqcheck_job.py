#!/usr/bin/env python3
"""Equivalence job of a layout netlist against the RTL reference."""

import argparse
import json
import os
import re
import shutil
import sys


def strip_outputs(source, target, top, ports):
    """Copy a netlist and turn the named outputs of the top into plain wires."""
    text = open(source).read()
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"eqcheck_job: module {top} not found in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eqcheck_job: {source} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body = text[body_start:]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"wire\1%s;" % port, body, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port} in {source}")
    with open(target, "w") as out:
        out.write(text[:header.start()] + f"module {top} ({kept});" + body)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="reference written by the synthesis tool, one folder below --out")
    parser.add_argument("--findings", help="findings of the reference")
    parser.add_argument("--stages", help="synthesis stages, copied in as hints")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE, an input held constant")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    design = json.load(open(args.design))
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    out = os.path.realpath(args.out)

    # copy the netlist without the scan outputs
    print(f"eqcheck_job: netlist {args.netlist}")
    os.makedirs(os.path.join(out, "net"), exist_ok=True)
    netlist = os.path.join("net", os.path.basename(args.netlist))
    strip_outputs(args.netlist, os.path.join(out, netlist), top, args.remove_port)

    # copy the hints
    hints = []
    if args.stages:
        shutil.rmtree(os.path.join(out, "stages"), ignore_errors=True)
        shutil.copytree(args.stages, os.path.join(out, "stages"))
        hints.append("stages")

    # An x, undriven net or full_case of the RTL leaves the netlist a free choice there.
    golden_x = "free"
    if args.findings:
        kinds = {"x", "undriven", "full_case", "parallel_case"}
        found = sorted({line.split()[0] for line in open(args.findings) if line.split() and line.split()[0] in kinds})
        if found:
            golden_x = "dont_care"
            print(f"eqcheck_job: the reference has {', '.join(found)}, so its x may take any value")

    # write the job
    reference = os.path.relpath(os.path.realpath(args.reference), out)
    if reference.startswith("..") or os.sep not in reference:
        sys.exit("eqcheck_job: the reference must lie one folder below --out")
    holds = dict(item.split("=", 1) for item in args.hold)
    lines = [
        "input_paths:",
        f"  - ['{reference}', '{reference}.boxes']",
        f"  - ['{netlist}', '{reference}.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in holds.items()) + "}",
        "hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(out, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"eqcheck_job: wrote {os.path.join(out, 'job.yaml')}")


if __name__ == "__main__":
    main()
