import argparse
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import (CLOCK_GATE, SCAN_FLOP, SEQUENTIAL, Design, Lef, Netlist, Report, sample,
                          trace_chains, unescape)

PATTERN_MARGIN = 128        # shifts beyond the longest chain


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--partition-ports", default="")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def read_targets(path):
    """Single-line assignments of the level's targets file."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (\{[^}]*\}|\S+)", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}").split()
    return values


# MODELS
def liberty_models(args, work):
    """Cell models from the kit's Liberty, written by Yosys at run time."""
    path = os.path.join(work, "cells.v")
    script = "read_liberty -ignore_miss_func " + " ".join(args.liberty) + f"; write_verilog -noattr {path}"
    with open(os.path.join(work, "models.log"), "w") as log:
        status = subprocess.run([args.yosys, "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(path):
        raise RuntimeError(f"model generation failed, see {work}/models.log")
    return path


def module_pins(paths):
    """Pin directions of every module in the model files, bit by bit."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[#(].*?\bendmodule\b", text, re.DOTALL):
            body = match.group(0)
            pins = {}
            for direction, msb, lsb, names in re.findall(
                    r"\b(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+?)\s*[;,)\n]",
                    body):
                for name in re.split(r"[\s,]+", names.strip()):
                    if not name or name in ("logic", "wire", "reg"):
                        continue
                    if msb:
                        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                            pins[f"{name}[{bit}]"] = direction.upper()
                    pins[name] = direction.upper()
            modules[match.group(1)] = pins
    return modules


def block_stub(master, lef_macro):
    """A partition seen by its pins: each scan_out follows its scan_in, every
    other output is 0."""
    buses = {}
    for pin, direction in lef_macro["pins"].items():
        match = re.match(r"^(\w+)\[(\d+)\]$", pin)
        name, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        entry = buses.setdefault(name, [direction, None])
        if bit is not None:
            entry[1] = max(entry[1] or 0, bit)
    ports = []
    body = []
    for name, (direction, top) in sorted(buses.items()):
        width = "" if top is None else f"[{top}:0] "
        ports.append(f"  {'output' if direction == 'OUTPUT' else 'input'} logic {width}{name}")
        if direction == "OUTPUT":
            value = "scan_in" if name == "scan_out" and "scan_in" in buses else "'0"
            body.append(f"  assign {name} = {value};")
    return f"module {master} (\n" + ",\n".join(ports) + "\n);\n" + "\n".join(body) + "\nendmodule\n"


def escape(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else ("\\" + name.lstrip("\\") + " ")


# TESTBENCH
def testbench(netlist, chains, clocks, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
    inputs = []
    for port in netlist.port_order:
        direction, msb, lsb = netlist.ports[port]
        width = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} {width}{port};")
        if direction == "input":
            inputs.append((port, 1 if msb is None else abs(msb - lsb) + 1))
    lines.append(f"  logic [{len(chains) - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer out_file;")
    lines.append("")
    connections = ",\n".join(f"    .{port}({port})" for port in netlist.port_order)
    lines.append(f"  {netlist.module} dut (\n{connections}\n  );")
    lines.append("")

    # Inputs other than clocks and the scan controls change every cycle.
    lines.append("  task automatic drive_inputs(input int cycle);")
    for port, width in inputs:
        if port in clocks or port in ("scan_en", "test_mode", "scan_in"):
            continue
        words = ", ".join(["$urandom"] * ((width + 31) // 32))
        lines.append(f"    {port} = {width}'({{{words}}});")
    if "scan_in" in netlist.ports:
        lines.append("    scan_in = '0;")
    for position, chain in enumerate(chains):
        lines.append(f"    scan_in[{chain['index']}] = pattern[cycle][{position}];")
    lines.append("  endtask")
    lines.append("")

    lines.append("  initial begin")
    lines.append('    $readmemb("pattern.mem", pattern);')
    lines.append('    out_file = $fopen("scan_out.txt", "w");')
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    lines.append("    scan_en = 1'b1;")
    if "test_mode" in netlist.ports:
        lines.append("    test_mode = 1'b1;")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      drive_inputs(cycle);")
    lines.append("      #1;")
    observed = ", ".join(f"scan_out[{chain['index']}]" for chain in reversed(chains))
    lines.append(f'      $fwrite(out_file, "%b\\n", {{{observed}}});')
    # Clocks rise one after another, so each chain shifts once a cycle
    # whatever clock it is on.
    for clock in clocks:
        lines.append(f"      #1 {clock} = 1'b1;")
    lines.append(f"      #{max(1, 8 - 2 * len(clocks))};")
    for clock in clocks:
        lines.append(f"      #1 {clock} = 1'b0;")
    lines.append("    end")
    lines.append("    $fclose(out_file);")
    lines.append('    out_file = $fopen("content.txt", "w");')
    for chain in chains:
        if not chain["flops"]:
            lines.append('    $fwrite(out_file, "\\n");')
            continue
        refs = ", ".join(f"dut.{escape(flop)}.QN" for flop in chain["flops"])
        lines.append(f'    $fwrite(out_file, "%b\\n", {{{refs}}});')
    lines.append("    $fclose(out_file);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(command, log_path, cwd, timeout):
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode


def main():
    args = arguments()
    report = Report()
    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # DESIGN
    try:
        targets = read_targets(args.targets)
        chain_target = targets["SCAN_CHAINS"]
        partition_target = int(targets.get("SCAN_PARTITION_CHAINS", ["0"])[0])
        own_target = sum(int(count) for count in chain_target[1::2])
    except (OSError, KeyError, ValueError) as error:
        report.cannot("targets", error, f"readable {args.targets}")
        report.finish()

    try:
        lef = Lef()
        for path in args.lef:
            lef.read(path)
        netlist_time = os.stat(args.netlist).st_mtime
        netlist = Netlist(args.netlist)
    except (OSError, ValueError) as error:
        report.cannot("netlist", error, f"a readable netlist of {args.level}")
        report.finish()
    scan_flops = [name for master, name, pins in netlist.instances if SCAN_FLOP.match(master)]
    plain_flops = [name for master, name, pins in netlist.instances
                   if SEQUENTIAL.match(master) and not SCAN_FLOP.match(master)]
    report.result("netlist", netlist.module == args.level and len(scan_flops) > 0,
                  f"{args.netlist}, module {netlist.module}, {len(netlist.instances)} instances, "
                  f"{len(scan_flops)} scan flops",
                  f"the stitched netlist of {args.level}")

    # MODELS
    try:
        cells = liberty_models(args, work)
    except RuntimeError as error:
        report.cannot("cell models", error, "a model for every master")
        report.finish()
    model_files = [cells] + args.model
    models = module_pins(model_files)
    used = sorted({master for master, name, pins in netlist.instances})
    blocks = {master for master in used if lef.is_block(master) and master not in models}
    stubs = []
    for master in sorted(blocks):
        stub = os.path.join(work, f"{master}_stub.sv")
        with open(stub, "w") as handle:
            handle.write(block_stub(master, lef.macros[master]))
        stubs.append(stub)
        models[master] = lef.macros[master]["pins"]
    empty = []
    missing = []
    for master in used:
        if master in models:
            continue
        connected = any(pins for used_master, name, pins in netlist.instances if used_master == master)
        if master in lef.macros and not connected:
            empty.append(master)
        else:
            missing.append(master)
    # Cells without signal pins (taps and fill) get empty models.
    if empty:
        filler = os.path.join(work, "physical.v")
        with open(filler, "w") as handle:
            for master in empty:
                handle.write(f"module {master};\nendmodule\n")
        model_files.append(filler)
    report.result("cell models", not missing,
                  f"{len(used)} masters, {len(used) - len(missing)} modeled "
                  f"({len(blocks)} partitions as black boxes, {len(empty)} without pins)"
                  + (f", none for {sample(missing)}" if missing else ""),
                  "a model for every master: Liberty cells, the clock gate and SRAM models")

    design = Design.from_netlist(netlist, lef, models)
    chains, on_chain = trace_chains(design, blocks)

    # STRUCTURE
    broken = [f"scan_in[{chain['index']}] {chain['problem']}" for chain in chains if chain["problem"]]
    port_target = own_target + partition_target
    report.result("scan chains", not broken and len(chains) == port_target,
                  f"{len(chains) - len(broken)} of {len(chains)} chains traced from scan_in to scan_out"
                  + (f" ({sample(broken)})" if broken else ""),
                  f"{port_target} chains, each from its scan_in to its scan_out")

    if args.partition_ports:
        # Each partition's scan pins on the top's ports that the Interface gives it.
        for entry in args.partition_ports.split():
            name, first = entry.split(":")
            first = int(first)
            found = {}
            for chain in chains:
                for segment_name, pin, inversions, position in chain["segments"]:
                    if segment_name == name:
                        found[pin] = (chain["index"], position, chain["end"] if not chain["problem"] else "")
            wrong = []
            for bit in range(4):
                expected = first + bit
                got = found.get(f"scan_in[{bit}]")
                if got is None:
                    wrong.append(f"scan_in[{bit}] unreached")
                elif got[0] != expected or got[2] != f"scan_out[{expected}]":
                    wrong.append(f"scan_in[{bit}] on chain {got[0]} to {got[2] or 'no end'}")
            report.result(f"partition pins {name}", not wrong and len(found) == 4,
                          f"{4 - len(wrong)} of 4 pin pairs on their chains" + (f" ({sample(wrong)})" if wrong else ""),
                          f"scan_in[{first}..{first + 3}] through {name} to scan_out[{first}..{first + 3}] "
                          "(Interface, Scan)")

    # SHIFT ENABLES
    # A clock gate whose test enable is not on scan_en stops its flops
    # shifting whenever its functional enable is 0.
    for item, pattern, pin in (("scan enables", SCAN_FLOP, "SE"), ("clock gate test enables", CLOCK_GATE, "SE")):
        cells = [name for name, master in design.masters.items() if pattern.match(master)]
        if not cells:
            continue
        others = {}
        for name in cells:
            source, inversions = design.source(design.pins[name].get(pin))
            if source != "scan_en" or inversions % 2:
                others.setdefault(source + (" inverted" if inversions % 2 else ""), []).append(unescape(name))
        stray = sum(len(names) for names in others.values())
        text = f"{len(cells) - stray} of {len(cells)} {pin} pins on scan_en"
        for source, names in sorted(others.items()):
            text += f"; {len(names)} on {source} ({sample(names, 2)})"
        report.result(item, stray == 0, text, f"every {pin} driven from scan_en through buffers")

    clocks = sorted({clock for chain in chains for clock in chain["clocks"]
                     if clock in netlist.ports and netlist.ports[clock][0] == "input"})
    per_clock = {}
    mixed = []
    for chain in chains:
        if len(chain["clocks"]) == 1 and chain["clocks"][0] in clocks:
            per_clock[chain["clocks"][0]] = per_clock.get(chain["clocks"][0], 0) + 1
        elif chain["clocks"]:
            mixed.append(f"{chain['index']} on {'+'.join(chain['clocks'])}")
    wanted = dict(zip(chain_target[0::2], (int(count) for count in chain_target[1::2])))
    report.result("scan clocks", not mixed and per_clock == wanted,
                  " ".join(f"{clock} {count}" for clock, count in sorted(per_clock.items()))
                  + (f", chains {sample(mixed)}" if mixed else ""),
                  " ".join(f"{clock} {count}" for clock, count in sorted(wanted.items()))
                  + " chains of flops, each on one clock port")

    if missing or not chains:
        report.finish()

    # SIMULATION
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + PATTERN_MARGIN
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for chain in chains] for cycle in range(cycles)]
    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    bench = os.path.join(work, "scan_flush_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(netlist, chains, clocks, cycles))

    start = time.time()
    files = [os.path.abspath(path) for path in model_files + stubs] + [os.path.abspath(args.netlist), bench]
    try:
        status = run(shlex.split(args.simulator) + ["scan_flush_tb"] + files, os.path.join(work, "run.log"), work, 600)
    except subprocess.TimeoutExpired:
        status = "timed out"
    run_time = time.time() - start
    try:
        with open(os.path.join(work, "scan_out.txt")) as handle:
            observed = [line.strip() for line in handle if line.strip()]
        with open(os.path.join(work, "content.txt")) as handle:
            content = [line.strip() for line in handle]
    except OSError as error:
        observed, content = [], []
        status = status or str(error)
    complete = status == 0 and len(observed) == cycles and len(content) >= len(chains)
    report.result("simulation", complete,
                  f"{cycles} shifts of {len(chains)} chains in four states, {run_time:.1f} s"
                  + ("" if complete else f", incomplete (status {status}, {len(observed)} cycles), see {work}/run.log"),
                  "the netlist built and flushed in shift mode")
    if not complete:
        report.finish()

    # CHAINS
    # After the last shift, flop k of a chain (from 0) holds the input of
    # cycle N-1-k, seen at its QN with every inversion up to there.
    flushed = 0
    for position, chain in enumerate(chains):
        item = f"chain {chain['index']}"
        if chain["problem"]:
            report.result(item, False, f"not flushed ({chain['problem']})", "a complete chain")
            continue
        length = len(chain["flops"])
        parity = (length + sum(chain["inversions"]) + chain["end_inversions"]) % 2
        inputs = [row[position] for row in pattern]
        outputs = [int(line[len(chains) - 1 - position]) if line[len(chains) - 1 - position] in "01" else None
                   for line in observed]

        def matches(lag, invert):
            return all(outputs[cycle] is not None and outputs[cycle] == inputs[cycle - lag] ^ invert
                       for cycle in range(lag, cycles))

        measured = [(lag, invert) for lag in range(0, cycles - PATTERN_MARGIN // 2 + 1)
                    for invert in (0, 1) if matches(lag, invert)]
        if measured:
            lag, invert = measured[0]
            shift_text = f"out after {lag} shifts, {'inverted' if invert else 'true'}"
            if lag == 0 and not length:
                shift_text = f"passed straight through, {'inverted' if invert else 'true'}"
        else:
            shift_text = "the pattern never comes out"
        expected_bits = []
        inversions = 0
        for index, flop in enumerate(chain["flops"]):
            inversions += chain["inversions"][index] + 1
            expected_bits.append(inputs[cycles - 1 - index] ^ (inversions % 2))
        line = content[position]
        held = [int(bit) if bit in "01" else None for bit in line]
        wrong = [unescape(chain["flops"][index]) for index in range(min(length, len(held)))
                 if held[index] != expected_bits[index]]
        holding = length - len(wrong) if len(held) == length else 0
        passed = measured[:1] == [(length, parity)] and holding == length
        if passed:
            flushed += length
        report.result(item, passed,
                      shift_text + (f", {holding} of {length} flops holding their bit" if length else "")
                      + (f" (not: {sample(wrong)})" if wrong else ""),
                      f"{length} flops, {'inverted' if parity else 'true'}, as the netlist's order predicts"
                      + (f", through {', '.join(sorted({s[0] for s in chain['segments']}))}" if chain["segments"] else ""))

    if os.stat(args.netlist).st_mtime != netlist_time:
        report.cannot("netlist", "it changed during the run", "the same netlist throughout")
    off = [unescape(name) for name in scan_flops if name not in on_chain]
    report.result("scan flops", not off and not plain_flops and flushed == len(scan_flops),
                  f"{flushed} of {len(scan_flops)} scan flops flushed"
                  + (f", off every chain: {sample(off)}" if off else "")
                  + (f", {len(plain_flops)} flops without scan" if plain_flops else ""),
                  "every flop a scan flop on a chain that flushes")
    report.finish()


if __name__ == "__main__":
    main()
