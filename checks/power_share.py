import argparse
import csv
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import Report, sample

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
TOTAL_ITEM = re.compile(r"^(\d+(?:\.\d+)?) mW on the run (\S.*), mode (\S+), corner (\S+)$")
CELL_GROUPS = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw"]
ALL_GROUPS = CELL_GROUPS + ["macro_power_mw", "pad_power_mw"]


class Unusable(Exception):
    pass


def plusargs(text):
    """The bench's plusargs, from a make variable or a report's run name."""
    words = text.replace(",", " ").split()
    if not words or any(not word.lstrip("+") for word in words):
        raise Unusable(f"'{text}' names no bench run")
    return tuple(word.lstrip("+") for word in words)


def close(first, second, relative=1e-4, absolute=1e-6):
    return abs(first - second) <= absolute + relative * max(abs(first), abs(second))


# REPORT
def read_report(folder, level):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unusable(f"{path}: {error}")
    if not isinstance(report, dict):
        raise Unusable(f"{path} holds no report")
    if report.get("name") != level or report.get("top") != level:
        raise Unusable(f"{path} is a run of {report.get('name')}, top {report.get('top')}")
    checks = report.get("checks")
    power = checks.get("power") if isinstance(checks, dict) else None
    if not isinstance(power, dict) or not isinstance(power.get("figures"), dict) \
            or not isinstance(power.get("items"), list):
        raise Unusable(f"{path} has no power check")
    if power.get("status") != "pass":
        raise Unusable(f"{path}: the power check is {power.get('status')}")

    figures = {}
    for name in ALL_GROUPS + ["power_mw"]:
        entry = power["figures"].get(name)
        value = entry.get("value") if isinstance(entry, dict) else None
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Unusable(f"{path}: no figure {name}")
        figures[name] = float(value)
    if not close(figures["power_mw"], sum(figures[name] for name in ALL_GROUPS)):
        raise Unusable(f"{path}: power_mw {figures['power_mw']:.4f} is not the sum of its groups")

    totals = [item.get("text") for item in power["items"] if isinstance(item, dict) and item.get("name") == "total"]
    match = TOTAL_ITEM.match(totals[0]) if len(totals) == 1 and isinstance(totals[0], str) else None
    if not match:
        raise Unusable(f"{path}: no readable total item in the power check")
    decimals = len(match.group(1).partition(".")[2])
    if abs(float(match.group(1)) - figures["power_mw"]) > 0.51 * 10.0 ** -decimals:
        raise Unusable(f"{path}: the total item says {match.group(1)} mW, power_mw is {figures['power_mw']:.4f}")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not all(isinstance(digest, str) for digest in inputs.values()):
        raise Unusable(f"{path} lists no inputs")
    return {"figures": figures, "workload": match.group(2), "mode": match.group(3), "corner": match.group(4),
            "inputs": inputs}


# INSTANCES
def read_instances(folder, macros, blocks):
    """Standard-cell power in mW, and how many instances of each macro and block."""
    path = os.path.join(folder, "power", "instances.tsv")
    cells = 0
    power_w = 0.0
    counts = {}
    unknown = set()
    names = set()
    top_cells = []
    partition_names = set()
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
            header = next(rows, None)
            if header != COLUMNS:
                raise Unusable(f"{path}: columns {header}, not {COLUMNS}")
            for number, row in enumerate(rows, start=2):
                if len(row) != len(COLUMNS):
                    raise Unusable(f"{path} line {number}: {len(row)} fields")
                instance, cell = row[0], row[1]
                try:
                    internal, switching, leakage, total = (float(value) for value in row[2:])
                except ValueError:
                    raise Unusable(f"{path} line {number}: a power that is not a number")
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                    raise Unusable(f"{path} line {number}: a power that is not finite")
                if not close(total, internal + switching + leakage, 1e-6, 1e-15):
                    raise Unusable(f"{path} line {number}: total_w is not the sum of its parts")
                if not instance or instance in names:
                    raise Unusable(f"{path} line {number}: instance '{instance}' is empty or repeated")
                names.add(instance)
                if cell in macros or cell in blocks:
                    counts[cell] = counts.get(cell, 0) + 1
                    if cell in blocks:
                        partition_names.add(instance)
                elif STANDARD_CELL.match(cell):
                    cells += 1
                    power_w += total
                    if blocks:
                        top_cells.append(instance)
                else:
                    unknown.add(cell)
    except OSError as error:
        raise Unusable(f"{path}: {error}")
    except csv.Error as error:
        raise Unusable(f"{path}: {error}")
    if unknown:
        raise Unusable(f"{path}: {len(unknown)} cells neither standard cells nor macros ({sample(sorted(unknown))})")

    # A partition's own cells count from its own run only.
    if partition_names:
        inside = re.compile("^(" + "|".join(re.escape(name) for name in sorted(partition_names)) + r")[/.]")
        nested = [instance for instance in top_cells if inside.match(instance)]
        if nested:
            raise Unusable(f"{path}: {len(nested)} cells inside partition instances ({sample(nested)})")
    if cells == 0:
        raise Unusable(f"{path}: no standard cells")
    return {"cells": cells, "power_mw": power_w * 1e3, "counts": counts}


def read_run(folder, level, macros, blocks, expected_run):
    run = read_report(folder, level)
    if plusargs(run["workload"]) != plusargs(expected_run):
        raise Unusable(f"{folder} ran {run['workload']}, not {expected_run}")
    run.update(read_instances(folder, macros, blocks))

    # SRAMs and partition instances fall in the macro group, so the other
    # groups must give the standard cells' sum.
    groups = sum(run["figures"][name] for name in CELL_GROUPS)
    if not close(run["power_mw"], groups):
        raise Unusable(f"{folder}: standard cells sum to {run['power_mw']:.4f} mW in instances.tsv, "
                       f"the clock, sequential and combinational groups to {groups:.4f} mW")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partitions", required=True, help="LEVEL:COPIES, with commas between them")
    parser.add_argument("--macros", default="")
    parser.add_argument("--idle", required=True, help="folder of the idle runs, one LEVEL folder each")
    parser.add_argument("--full", required=True, help="folder of the full-load runs, one LEVEL folder each")
    parser.add_argument("--idle-workload", required=True)
    parser.add_argument("--full-workload", required=True)
    parser.add_argument("--limit", type=float, required=True)
    args = parser.parse_args()
    report = Report()
    target = f"at most {args.limit:g}% of full-load standard-cell power over all levels"

    copies = {}
    for entry in args.partitions.replace(",", " ").split():
        level, _, count = entry.partition(":")
        if not level or not count.isdigit() or int(count) == 0 or level in copies or level == args.top:
            report.cannot("idle share", f"partition '{entry}' is not LEVEL:COPIES", target)
            report.finish()
        copies[level] = int(count)
    if not copies:
        report.cannot("idle share", "no partitions given", target)
        report.finish()
    macros = set(args.macros.replace(",", " ").split())
    workloads = {"idle": args.idle_workload, "full": args.full_workload}
    try:
        same = plusargs(args.idle_workload) == plusargs(args.full_workload)
    except Unusable as error:
        report.cannot("idle share", error, target)
        report.finish()
    if same:
        report.cannot("idle share", f"idle and full load are the same run {args.idle_workload}", target)
        report.finish()

    # EACH LEVEL AND WORKLOAD
    folders = {"idle": args.idle, "full": args.full}
    levels = list(copies) + [args.top]
    runs = {}
    for load in ("idle", "full"):
        for level in levels:
            folder = os.path.join(folders[load], level)
            blocks = set(copies) if level == args.top else set()
            item = f"{load} {level}"
            expected = f"a passed power run of {workloads[load]}"
            try:
                run = read_run(folder, level, macros, blocks, workloads[load])
            except Unusable as error:
                report.cannot(item, error, expected)
                continue
            runs[(load, level)] = run
            macro_text = ", ".join(f"{count} {cell}" for cell, count in sorted(run["counts"].items()))
            report.result(item, True,
                          f"{run['power_mw']:.4f} mW over {run['cells']} standard-cell instances of {run['figures']['power_mw']:.4f} mW "
                          f"({macro_text or 'no macros'} left out; {run['workload']}, mode {run['mode']}, "
                          f"corner {run['corner']}, {folder})", expected)

    # SAME INPUTS AND CONDITIONS
    # Every file that two runs both read must be the same in both, so the
    # partitions' runs are on the layouts and RTL that the top was run with.
    if len(runs) > 1:
        differ = {}
        keys = sorted(runs)
        for index, first in enumerate(keys):
            for second in keys[index + 1:]:
                for path, digest in runs[first]["inputs"].items():
                    if path in runs[second]["inputs"] and runs[second]["inputs"][path] != digest:
                        differ.setdefault(path, f"{' '.join(first)} and {' '.join(second)}")
        files = set().union(*(run["inputs"] for run in runs.values()))
        report.result("same inputs", not differ,
                      f"{len(files)} files read by {len(runs)} runs"
                      + (", differing: " + "; ".join(f"{path} ({pair})" for path, pair in sorted(differ.items())[:3])
                         if differ else ", all equal where shared"),
                      "one version of every file that two runs read")
        conditions = sorted({(run["mode"], run["corner"]) for run in runs.values()})
        report.result("same conditions", len(conditions) == 1,
                      "; ".join(f"mode {mode}, corner {corner}" for mode, corner in conditions),
                      "one mode and corner for every run")

    # PARTITIONS AT THE TOP
    for load in ("idle", "full"):
        top = runs.get((load, args.top))
        if not top:
            continue
        found = {level: top["counts"].get(level, 0) for level in copies}
        report.result(f"{load} partitions", found == copies,
                      ", ".join(f"{count} x {level}" for level, count in found.items()),
                      ", ".join(f"{count} x {level}" for level, count in copies.items()))

    # SHARE OVER ALL LEVELS
    sums = {}
    for load in ("idle", "full"):
        parts = [(1, args.top)] + [(count, level) for level, count in copies.items()]
        if all((load, level) in runs for _, level in parts):
            sums[load] = sum(count * runs[(load, level)]["power_mw"] for count, level in parts)
            terms = " + ".join(f"{count} x {runs[(load, level)]['power_mw']:.4f}" for count, level in parts)
            print(f"note: {load} {workloads[load]}: {sums[load]:.4f} mW = {terms} "
                  f"({', '.join(level for _, level in parts)})", flush=True)
    for level in copies:
        if ("idle", level) in runs and ("full", level) in runs and runs[("full", level)]["power_mw"] > 0.0:
            idle, full = runs[("idle", level)]["power_mw"], runs[("full", level)]["power_mw"]
            print(f"note: {level} alone: idle {idle:.4f} mW, full {full:.4f} mW, "
                  f"{100.0 * idle / full:.1f}%", flush=True)
    missing = [f"{load} {level}" for load in ("idle", "full") for level in levels if (load, level) not in runs]
    if missing:
        report.cannot("idle share", f"no usable run of {sample(missing, 6)}", target)
    elif sums["full"] <= 0.0:
        report.cannot("idle share", f"full-load standard-cell power is {sums['full']:.4f} mW", target)
    else:
        share = 100.0 * sums["idle"] / sums["full"]
        report.result("idle share", share <= args.limit,
                      f"{share:.2f}% (idle {sums['idle']:.4f} mW of full {sums['full']:.4f} mW)", target)
    report.finish()


if __name__ == "__main__":
    main()
