import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import PHYSICAL, SCAN_FLOP, Def, Design, Lef, Report, latest_def, sample, trace_chains

# Named as the flow's spare insertion names them: spare_GROUP_CELL, and one
# tie cell a group (spare_tie_GROUP), which is no spare.
SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
SPREAD_FACTOR = 2.0         # a region's spares against its share
GROUPS_PER_REGION = 8       # a region free of macros has room for this many groups
FREE_SHARE = 0.5            # regions with less room are not judged


def placed_box(layout, lef, name):
    master, location, orient = layout.components[name]
    size = lef.macros.get(master, {}).get("size")
    if location is None or size is None:
        return None
    width, height = (round(value * layout.dbu) for value in size)
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--def", dest="def_file", default="")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--share", type=float, required=True)
    parser.add_argument("--clocks", default="")
    args = parser.parse_args()
    report = Report()

    path = args.def_file or latest_def(args.folder)
    try:
        if not path:
            raise ValueError(f"no DEF in {args.folder}")
        stamp = os.stat(path).st_mtime
        lef = Lef()
        for lef_path in args.lef:
            lef.read(lef_path)
        layout = Def(path)
        design = Design.from_def(layout, lef)
    except (OSError, ValueError) as error:
        report.cannot("design", error, f"a readable DEF of {args.level}")
        report.finish()
    unknown = sorted(master for master in design.unknown)
    report.result("design", layout.design == args.level and not unknown and layout.rows,
                  f"{path}, {layout.design}, {len(layout.components)} components"
                  + (f", no LEF for {sample(unknown)}" if unknown else ""),
                  f"the latest DEF of {args.level}, every master in the LEFs read")

    # COUNT
    instances = 0
    spares = []
    groups = set()
    for name, (master, location, orient) in layout.components.items():
        if PHYSICAL.match(master):
            continue
        instances += 1
        match = SPARE.match(name)
        if match:
            spares.append(name)
            groups.add(match.group(1))
    flops = [name for name in spares if SCAN_FLOP.match(layout.components[name][0])]
    share = 100.0 * len(spares) / instances if instances else 0.0
    report.result("spare count", share >= args.share,
                  f"{share:.2f}% ({len(spares)} spare cells, {len(flops)} of them flops, in {len(groups)} groups, "
                  f"of {instances} instances without taps and fill)",
                  f"at least {args.share:g}% of the instances")
    if not spares:
        report.finish()

    # SPREAD
    # The core (the rows' extent) is cut into a square grid whose regions
    # have room for about GROUPS_PER_REGION groups each, so that one group
    # more or less does not decide a region. A region's share is the spares
    # times its room for cells (its area less macros) over the core's room.
    x0 = min(row[0] for row in layout.rows)
    y0 = min(row[1] for row in layout.rows)
    x1 = max(row[0] + row[2] * row[3] for row in layout.rows)
    heights = sorted({row[1] for row in layout.rows})
    y1 = heights[-1] + min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    macros = []
    for name, (master, location, orient) in layout.components.items():
        if lef.is_block(master):
            box = placed_box(layout, lef, name)
            if box is None:
                report.cannot("spare spread", f"macro {name} unplaced or without size", "placed macros")
                report.finish()
            macros.append(box)
    core_area = (x1 - x0) * (y1 - y0)
    core_box = (x0, y0, x1, y1)
    core_free = core_area - sum(overlap(core_box, macro) for macro in macros)
    if core_free <= 0:
        report.cannot("spare spread", "macros fill the core", "room for cells")
        report.finish()
    side = max(2, round(math.sqrt(len(groups) / GROUPS_PER_REGION * core_area / core_free)))
    regions = []
    for row in range(side):
        for column in range(side):
            box = (x0 + (x1 - x0) * column // side, y0 + (y1 - y0) * row // side,
                   x0 + (x1 - x0) * (column + 1) // side, y0 + (y1 - y0) * (row + 1) // side)
            area = (box[2] - box[0]) * (box[3] - box[1])
            free = area - sum(overlap(box, macro) for macro in macros)
            regions.append({"box": box, "area": area, "free": free, "count": 0, "name": f"r{row}c{column}"})
    outside = 0
    for name in spares:
        master, location, orient = layout.components[name]
        if location is None:
            outside += 1
            continue
        x, y = location
        for region in regions:
            box = region["box"]
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                region["count"] += 1
                break
        else:
            outside += 1
    free_total = sum(region["free"] for region in regions)
    judged = [region for region in regions if region["free"] >= FREE_SHARE * region["area"]]
    low = []
    ratios = []
    for region in judged:
        expected = len(spares) * region["free"] / free_total
        ratio = region["count"] / expected
        ratios.append(ratio)
        if ratio < 1.0 / SPREAD_FACTOR or ratio > SPREAD_FACTOR:
            low.append(f"{region['name']} {region['count']} for {expected:.0f}")
    rule = (f"every region of a {side}x{side} grid over the core with room for {GROUPS_PER_REGION * FREE_SHARE:g} "
            f"groups or more holds {1 / SPREAD_FACTOR:g} to {SPREAD_FACTOR:g} times its share of the spares "
            "(their number times its room over the core's)")
    if not judged:
        report.cannot("spare spread", "no region has room for cells", rule)
    else:
        report.result("spare spread", not low and outside == 0,
                      f"{len(judged)} regions judged, {len(regions) - len(judged)} mostly macro, "
                      f"{min(ratios):.2f} to {max(ratios):.2f} times their share"
                      + (f"; off: {sample(low, 4)}" if low else "")
                      + (f"; {outside} spares outside the core or unplaced" if outside else ""),
                      rule)

    # SPARE FLOPS
    # A spare flop must hang on its clock's tree as built in A0, so that the
    # ECO draws no clock wire. The tree builder gives spare flops that stand
    # apart from other registers leaf buffers of their own, which counts: the
    # leaf exists before the ECO. A flop clocked from anywhere else does not.
    per_clock = {}
    shared = 0
    lone = []
    for name in flops:
        net = design.pins[name].get("CLK")
        port = design.clock_port(net) if net else ""
        if not port:
            lone.append(name)
            continue
        per_clock[port] = per_clock.get(port, 0) + 1
        others = [load for load, pin in design.loads.get(net, [])
                  if pin == "CLK" and load != "PORT" and not SPARE.match(load)
                  and SCAN_FLOP.match(design.masters[load])]
        if others:
            shared += 1
    wanted = args.clocks.replace(",", " ").split()
    missing = [clock for clock in wanted if not per_clock.get(clock)]
    report.result("spare flop clocks", flops and not lone and not missing,
                  f"{len(flops) - len(lone)} of {len(flops)} on a clock tree"
                  + f" ({shared} on leaves with other flops, {len(flops) - len(lone) - shared} on leaf buffers of their own)"
                  + "".join(f", {count} on {clock}" for clock, count in sorted(per_clock.items()))
                  + "".join(f", none on {clock}" for clock in missing)
                  + (f", unclocked or off the tree: {sample(lone)}" if lone else ""),
                  "every spare flop on a leaf of its clock's tree"
                  + (f", at least one on each of {', '.join(wanted)}" if wanted else ""))

    blocks = {master for master in design.masters.values() if lef.is_block(master)}
    chains, on_chain = trace_chains(design, blocks)
    off = [name for name in flops if name not in on_chain]
    broken = [chain["index"] for chain in chains if chain["problem"]]
    report.result("spare flop chains", flops and not off and chains,
                  f"{len(flops) - len(off)} of {len(flops)} on a chain from scan_in"
                  + (f" (off: {sample(off)})" if off else "")
                  + (f"; chains {sample(map(str, broken))} broken" if broken else ""),
                  "every spare flop on a scan chain")

    if os.stat(path).st_mtime != stamp:
        report.cannot("design", "the DEF changed during the run", "the same DEF throughout")
    report.finish()


if __name__ == "__main__":
    main()
