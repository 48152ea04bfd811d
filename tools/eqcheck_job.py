#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys

CLOCKS = {"xfb_slice": ["clk"], "xfb_packer": ["clk"], "xfb_top": ["clk", "pclk"]}
SCAN_OUTPUTS = "scan_out"


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def strip_scan_outputs(text, top):
    """Take the scan outputs off the top module's ports; they stay as wires."""
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"eqcheck_job: module {top} not found in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    if SCAN_OUTPUTS not in ports:
        sys.exit(f"eqcheck_job: {top} has no port {SCAN_OUTPUTS}")
    kept = ", ".join(port for port in ports if port != SCAN_OUTPUTS)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + SCAN_OUTPUTS + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + SCAN_OUTPUTS + ";", text, count=1)
    if count != 1:
        sys.exit(f"eqcheck_job: no output declaration of {SCAN_OUTPUTS}")
    return text


def quote(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write an eqcheck job: the RTL against a netlist of one level.")
    parser.add_argument("--top", required=True, choices=sorted(CLOCKS))
    parser.add_argument("--synth", required=True, help="synthesis folder with libs.txt, sources.txt, boxes.txt")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", help="hints folder of the synthesis run that wrote the netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--wall", type=int, default=3600, help="budget_wall_s")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--gatesyn", default="gatesyn")
    args = parser.parse_args()

    libs = read_list(os.path.join(args.synth, "libs.txt"))
    sources = [os.path.abspath(source) for source in read_list(os.path.join(args.synth, "sources.txt"))]
    boxes = read_list(os.path.join(args.synth, "boxes.txt"))

    # eqcheck refuses paths through links and inputs beside the job.
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)

    # REFERENCE
    command = [args.gatesyn, "ref", "--top", args.top, "--remove-port", SCAN_OUTPUTS,
               "--findings", os.path.join(inputs, "findings.txt"), "-o", os.path.join(inputs, "ref.v")]
    for lib in libs:
        command += ["--lib", lib]
    for box in boxes:
        command += ["--blackbox", box]
    subprocess.run(command + sources, check=True)

    # NETLIST
    with open(args.netlist) as handle:
        netlist = strip_scan_outputs(handle.read(), args.top)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)

    hints = []
    if args.hints:
        shutil.copytree(os.path.realpath(args.hints), os.path.join(inputs, "hints"))
        hints = ["in/hints"]

    # JOB
    clocks = CLOCKS[args.top]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quote(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quote(clocks)}",
        "constants: {scan_en: 0}",
        "clock_gates: as_enables",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if hints:
        lines.append(f"hints: {quote(hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(os.path.join(work, "job.yaml"))


if __name__ == "__main__":
    main()
