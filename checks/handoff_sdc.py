import argparse
import difflib
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import Report, sample

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_driving_cell",
    "set_drive", "set_load", "set_input_transition", "set_input_delay", "set_output_delay", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_disable_timing", "set_units", "group_path", "set_sense",
    "set_logic_zero", "set_logic_one",
}
QUERIES = {
    "get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_registers", "all_clocks", "list",
}
BANNER = 3


def commands(text):
    """(line number, command) for each command, continuation lines joined."""
    pending = ""
    start = 0
    for number, line in enumerate(text.split("\n"), 1):
        if not pending:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield start, pending + line
        pending = ""
    if pending:
        yield start, pending


def offence(command):
    """Why a command is more than a plain SDC line, or None."""
    words = command.split()
    if words[0] not in COMMANDS:
        return f"command {words[0]}"
    depth = 0
    brackets = 0
    index = 0
    while index < len(command):
        char = command[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0 and char == "$":
            return "a variable"
        elif depth == 0 and char == ";":
            return "two commands on one line"
        elif depth == 0 and char == "[":
            brackets += 1
            query = re.match(r"\[\s*(\w+)", command[index:])
            if not query or query.group(1) not in QUERIES:
                return f"[{query.group(1) if query else ''} ...]"
        elif depth == 0 and char == "]":
            brackets -= 1
        index += 1
    if depth or brackets:
        return "unbalanced braces or brackets"
    return None


def run_sessions(args, sessions):
    """Start every session at once, and wait for each within the time limit."""
    running = {}
    for name, extra in sessions.items():
        env = dict(os.environ)
        env.update(PLATFORM_DIR=args.platform, HANDOFF_NETLIST=args.netlist, HANDOFF_MODE=args.mode,
                   HANDOFF_CHECK_SESSION=name, HANDOFF_CHECK_OUT=os.path.join(args.work, name))
        env.update(extra)
        log = open(os.path.join(args.work, f"{name}.log"), "w")
        command = [args.sta, "-no_init", "-no_splash", "-exit", os.path.join(os.path.dirname(__file__), "handoff_sdc.tcl")]
        running[name] = (subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                          stdin=subprocess.DEVNULL), log)
    results = {}
    for name, (process, log) in running.items():
        try:
            results[name] = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            results[name] = f"stopped after {args.timeout} s"
        log.close()
    return results


def session_read(args, name, status):
    """Why a session's read cannot count, or a list of its warnings."""
    log = os.path.join(args.work, f"{name}.log")
    read_log = os.path.join(args.work, f"{name}.read.log")
    text = open(log).read() if os.path.isfile(log) else ""
    if status != 0 or f"SESSION {name}: done" not in text:
        last = [line for line in text.splitlines() if line.startswith("SESSION")][-1:]
        return f"session {name} {status if isinstance(status, str) else f'exit {status}'}" + \
            (f", {last[0]}" if last else "") + f", see {log}", None
    if not os.path.isfile(read_log):
        return f"session {name} wrote no {read_log}", None
    warnings = [line for line in open(read_log).read().splitlines() if re.match(r"^(Warning|Error)", line)]
    return None, warnings


def timer_lines(path):
    lines = open(path).read().split("\n")
    if len(lines) <= BANNER or lines[1] != "# Created by write_sdc":
        raise ValueError(f"{path} does not start with the timer's banner")
    return lines[BANNER:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the delivered file")
    parser.add_argument("--mode", required=True, choices=["func", "shift"])
    parser.add_argument("--source", required=True, help="the project's constraint file")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--block-views", required=True)
    parser.add_argument("--partition-netlists", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    report = Report()
    os.makedirs(args.work, exist_ok=True)
    for name in os.listdir(args.work):
        os.remove(os.path.join(args.work, name))

    try:
        text = open(args.sdc).read()
    except OSError as error:
        report.cannot("inputs", error, "a readable SDC")
        report.finish()

    # THE FILE ITSELF
    first = text.split("\n", 1)[0]
    report.result("generated note", first.startswith("# Generated by handoff/write_sdc.tcl from ")
                  and f", mode {args.mode}," in first, first or "(empty file)",
                  f"a first line that names the generator and mode {args.mode}")

    found = [(number, why) for number, command in commands(text) for why in [offence(command)] if why]
    count = sum(1 for _ in commands(text))
    report.result("stand alone", count > 0 and not found,
                  f"{count} commands" + (f", {len(found)} not plain SDC: " +
                                         sample(f"line {number} {why}" for number, why in found) if found else ""),
                  "plain SDC commands and object queries only, no source, variable or expression")

    # TIMER SESSIONS
    views = {"HANDOFF_BLOCK_VIEWS": args.block_views, "HANDOFF_SPEF": args.spef}
    results = run_sessions(args, {
        "reference": dict(views, HANDOFF_CHECK_SDC=args.source),
        "handoff": dict(views, HANDOFF_CHECK_SDC=args.sdc),
        "flat": {"HANDOFF_PARTITION_NETLISTS": args.partition_netlists, "HANDOFF_CHECK_SDC": args.sdc},
    })

    rule = "read with no error or warning"
    why, warnings = session_read(args, "handoff", results["handoff"])
    if why:
        report.cannot("read", why, f"{rule}, on the top netlist with the partitions' timing views")
    else:
        report.result("read", not warnings, f"{len(warnings)} warnings or errors" +
                      (f": {sample(warnings, 2)}" if warnings else ""),
                      f"{rule}, on the top netlist with the partitions' timing views")

    why, warnings = session_read(args, "flat", results["flat"])
    if why:
        report.cannot("flat read", why, f"{rule}, with the partitions linked from their netlists")
    else:
        report.result("flat read", not warnings, f"{len(warnings)} warnings or errors" +
                      (f": {sample(warnings, 2)}" if warnings else ""),
                      f"{rule}, with the partitions linked from their netlists")

    # THE SAME CONSTRAINTS
    target = f"what the timer holds equal to {args.source} in mode {args.mode}, read with the clock tree built"
    why, warnings = session_read(args, "reference", results["reference"])
    if why or warnings:
        report.cannot("same constraints", why or f"the project's file gave {len(warnings)} warnings: "
                      f"{sample(warnings, 2)}", target)
        report.finish()
    try:
        reference = timer_lines(os.path.join(args.work, "reference.timer.sdc"))
        delivered = timer_lines(os.path.join(args.work, "handoff.timer.sdc"))
    except (OSError, ValueError) as error:
        report.cannot("same constraints", error, target)
        report.finish()
    if not any(line.startswith("create_clock ") for line in reference):
        report.cannot("same constraints", "the reference holds no clock", target)
        report.finish()
    changes = [line for line in difflib.unified_diff(reference, delivered, lineterm="", n=0)
               if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    report.result("same constraints", not changes,
                  f"{len(reference)} lines of the reference, {len(changes)} differ" +
                  (f", the first: {changes[0]}" if changes else ""), target)
    report.finish()


if __name__ == "__main__":
    main()
