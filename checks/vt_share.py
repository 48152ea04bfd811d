import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import PHYSICAL, Def, Report, latest_def, sample

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--def", dest="def_file", default="")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--macros", default="")
    args = parser.parse_args()
    report = Report()
    target = f"at most {args.limit:g}% of standard cells"

    path = args.def_file or latest_def(args.folder)
    if not path:
        report.cannot("slvt share", f"no DEF in {args.folder}", target)
        report.finish()
    try:
        stamp = os.stat(path).st_mtime
        layout = Def(path, read_nets=False)
    except (OSError, ValueError) as error:
        report.cannot("design", error, f"a readable DEF of {args.level}")
        report.finish()
    report.result("design", layout.design == args.level,
                  f"{path}, {layout.design}, {len(layout.components)} components",
                  f"the latest DEF of {args.level}")

    # Taps and fill are not counted, macros are not standard cells.
    counts = {flavour: 0 for flavour in FLAVOURS}
    physical = 0
    macros = 0
    others = []
    macro_names = set(args.macros.replace(",", " ").split())
    for name, (master, location, orient) in layout.components.items():
        match = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", master)
        if master in macro_names:
            macros += 1
        elif not match:
            others.append(master)
        elif PHYSICAL.match(match.group(1)):
            physical += 1
        else:
            counts[match.group(2)] += 1
    cells = sum(counts.values())
    if others:
        report.cannot("slvt share", f"{len(others)} components of no known flavour ({sample(sorted(set(others)))})",
                      target)
        report.finish()
    if cells == 0:
        report.cannot("slvt share", "no standard cells", target)
        report.finish()
    share = 100.0 * counts["SL"] / cells
    flavours = ", ".join(f"{FLAVOURS[flavour]} {counts[flavour]}" for flavour in FLAVOURS)
    report.result("slvt share", share <= args.limit,
                  f"{share:.1f}% ({counts['SL']} of {cells} cells; {flavours}; "
                  f"{physical} taps and fill and {macros} macros not counted)", target)
    if os.stat(path).st_mtime != stamp:
        report.cannot("design", "the DEF changed during the run", "the same DEF throughout")
    report.finish()


if __name__ == "__main__":
    main()
