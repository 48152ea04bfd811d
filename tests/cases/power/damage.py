import argparse
import json
import os
import re
import shutil
import sys

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
CELL_GROUPS = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw"]


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    # Inputs may be links into the real runs: replace the link, never its target.
    if os.path.lexists(path):
        os.unlink(path)
    with open(path, "w") as handle:
        handle.write(text)


def tsv_rows(path):
    lines = read(path).rstrip("\n").split("\n")
    return lines[0], [line.split("\t") for line in lines[1:]]


def write_rows(path, header, rows):
    write(path, "\n".join([header] + ["\t".join(row) for row in rows]) + "\n")


def cell_power_mw(folder):
    _, rows = tsv_rows(os.path.join(folder, "power", "instances.tsv"))
    return sum(float(row[5]) for row in rows if STANDARD_CELL.match(row[1])) * 1e3


def set_total(power, text):
    for item in power["items"]:
        if item["name"] == "total":
            item["text"] = text(item["text"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, help="folder with idle/LEVEL and full/LEVEL")
    parser.add_argument("operation", help="OPERATION:LOAD:LEVEL[:OTHER]")
    args = parser.parse_args()
    fields = args.operation.split(":")
    operation, load, level = fields[:3]
    other = fields[3] if len(fields) > 3 else ""
    folder = os.path.join(args.case, load, level)
    report_path = os.path.join(folder, "report.json")
    tsv_path = os.path.join(folder, "power", "instances.tsv")
    before = {path: read(path) for path in (report_path, tsv_path) if os.path.exists(path)}

    # Idle standard cells scaled up to the level's full-load power, or a
    # multiple of it, with the report's figures kept in step, so that only the
    # share can fail.
    if operation == "raise_idle":
        factor = cell_power_mw(os.path.join(args.case, "full", level)) / cell_power_mw(folder) * float(other or 1)
        header, rows = tsv_rows(tsv_path)
        for row in rows:
            if STANDARD_CELL.match(row[1]):
                row[2:] = [repr(float(value) * factor) for value in row[2:]]
        write_rows(tsv_path, header, rows)
        report = json.loads(read(report_path))
        figures = report["checks"]["power"]["figures"]
        added = 0.0
        for name in CELL_GROUPS:
            added += figures[name]["value"] * (factor - 1.0)
            figures[name]["value"] *= factor
        figures["power_mw"]["value"] += added
        set_total(report["checks"]["power"],
                  lambda text: re.sub(r"^\S+ mW", f"{figures['power_mw']['value']:.2f} mW", text))
        write(report_path, json.dumps(report, indent=1))

    # One column of instances.tsv left out
    elif operation == "drop_column":
        header, rows = tsv_rows(tsv_path)
        index = header.split("\t").index(other)
        columns = header.split("\t")
        del columns[index]
        for row in rows:
            del row[index]
        write_rows(tsv_path, "\t".join(columns), rows)

    # A level's run folder missing
    elif operation == "remove_level":
        shutil.rmtree(folder)

    # A run whose power check did not pass
    elif operation == "power_failed":
        report = json.loads(read(report_path))
        report["checks"]["power"]["status"] = "fail"
        write(report_path, json.dumps(report, indent=1))

    # The bench run on another seed
    elif operation == "reseed":
        report = json.loads(read(report_path))
        set_total(report["checks"]["power"],
                  lambda text: re.sub(r"seed=(\d+)", lambda match: f"seed={int(match.group(1)) + 1}", text))
        write(report_path, json.dumps(report, indent=1))

    # Another corner
    elif operation == "corner":
        report = json.loads(read(report_path))
        set_total(report["checks"]["power"], lambda text: re.sub(r"corner \S+$", f"corner {other}", text))
        write(report_path, json.dumps(report, indent=1))

    # The other workload's instances beside this report
    elif operation == "swap_tsv":
        source = os.path.join(args.case, "full" if load == "idle" else "idle", level, "power", "instances.tsv")
        write(tsv_path, read(source))

    # Another level's report in this level's folder
    elif operation == "swap_report":
        write(report_path, read(os.path.join(args.case, load, other, "report.json")))

    # A file cut off half way
    elif operation in ("truncate_report", "truncate_tsv"):
        path = report_path if operation == "truncate_report" else tsv_path
        text = read(path)
        write(path, text[:len(text) // 2])

    # One instance of a partition gone from the top
    elif operation == "drop_instance":
        header, rows = tsv_rows(tsv_path)
        write_rows(tsv_path, header, [row for row in rows if row[0] != other])

    # A cell that is neither a standard cell nor a known macro
    elif operation == "unknown_cell":
        header, rows = tsv_rows(tsv_path)
        for row in rows:
            if row[0] == other:
                row[1] = "xfb_spare_block"
        write_rows(tsv_path, header, rows)

    # One standard cell listed twice
    elif operation == "repeat_row":
        header, rows = tsv_rows(tsv_path)
        first = next(row for row in rows if STANDARD_CELL.match(row[1]) and float(row[5]) > 0.0)
        write_rows(tsv_path, header, rows + [list(first)])

    # A power that is not a number
    elif operation == "nan_power":
        header, rows = tsv_rows(tsv_path)
        first = next(row for row in rows if STANDARD_CELL.match(row[1]) and float(row[5]) > 0.0)
        first[2] = "nan"
        write_rows(tsv_path, header, rows)

    # A cell inside a partition listed at the top, with no power so that
    # the report's groups still agree
    elif operation == "nested_cell":
        header, rows = tsv_rows(tsv_path)
        write_rows(tsv_path, header, rows + [[f"{other}/_0413_", "INVx1_ASAP7_75t_R", "0.0", "0.0", "0.0", "0.0"]])

    # The run read another version of a partition's layout
    elif operation == "stale_input":
        partition = json.loads(read(os.path.join(args.case, "full", other, "report.json")))
        path = next(path for path in sorted(partition["inputs"]) if path.endswith("final.def"))
        digest = partition["inputs"][path]
        report = json.loads(read(report_path))
        report["inputs"][path] = ("1" if digest[0] != "1" else "2") + digest[1:]
        write(report_path, json.dumps(report, indent=1))

    else:
        sys.exit(f"unknown operation {operation}")

    after = {path: read(path) for path in (report_path, tsv_path) if os.path.exists(path)}
    if after == before:
        sys.exit(f"{args.operation} changed nothing")


if __name__ == "__main__":
    main()
