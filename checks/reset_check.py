import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import Report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--patch", default="")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    report = Report()
    root = os.getcwd()
    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # SOURCES
    try:
        with open(args.design) as handle:
            files = json.load(handle)["files"]
        if not files:
            raise ValueError("no files")
        if args.patch:
            # The patch acts on a copy, never on rtl/ itself.
            shutil.copytree(os.path.join(root, "rtl"), os.path.join(work, "rtl"))
            with open(args.patch) as patch, open(os.path.join(work, "patch.log"), "w") as log:
                status = subprocess.run(["patch", "-p1", "-E", "-d", work, "--no-backup-if-mismatch"], stdin=patch,
                                        stdout=log, stderr=subprocess.STDOUT).returncode
            if status != 0:
                raise ValueError(f"the patch does not apply, see {work}/patch.log")
            files = [os.path.join(work, path) if path.startswith("rtl/") else os.path.join(root, path)
                     for path in files]
        else:
            files = [os.path.join(root, path) for path in files]
        sources = files + [os.path.join(root, path) for path in args.model] + [os.path.join(root, args.bench)]
        missing = [path for path in sources if not os.path.exists(path)]
        if missing:
            raise ValueError(f"missing {missing[0]}")
    except (OSError, KeyError, ValueError) as error:
        report.cannot("sources", error, f"the files of {args.design}")
        report.finish()

    # RUN
    command = shlex.split(args.simulator) + ["reset_tb"] + sources
    try:
        with open(os.path.join(work, "run.log"), "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "timed out"
    with open(os.path.join(work, "run.log")) as handle:
        lines = handle.read().splitlines()
    done = "RESET CHECK DONE" in lines
    resets = next((line for line in lines if line.startswith("RESETS ")), "")
    report.result("simulation", done and status == 0,
                  f"{len(sources)} files, " + (resets[len("RESETS "):] if resets else "no reset record")
                  + ("" if status == 0 else f", simulator exit {status}") + ("" if done else ", cut short"),
                  "both resets for their minimum length with both clocks running, then idle ports")
    for line in lines:
        match = re.match(r"^(PASS|FAIL) ([^:]+): (.*) vs (.*)$", line)
        if match:
            report.result(match.group(2), match.group(1) == "PASS", match.group(3), match.group(4))
    report.finish()


if __name__ == "__main__":
    main()
