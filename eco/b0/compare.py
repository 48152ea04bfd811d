import argparse
import re
import sys

import klayout.db as db

# GDS layers above M1: M2 to M9 and V1 to V9, in every datatype
ABOVE_M1 = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"compare: no COMPONENTS section in {path}")
    found = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", text[start:end], re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        found[name] = (master, place.groups() if place else None)
    declared = re.match(r"\s*COMPONENTS\s+(\d+)", text[start:])
    if declared is None or int(declared.group(1)) != len(found):
        sys.exit(f"compare: {path} declares {declared.group(1) if declared else 'no'} components, {len(found)} read")
    return found


def main():
    parser = argparse.ArgumentParser(description="Cells and the layers through M1 of a metal-only change against its start")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    lines = []

    # CELLS
    before = components(args.start_def)
    after = components(args.def_file)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])
    lines.append(f"cells: {len(before)} in the start, {len(after)} after; "
                 f"{len(added)} added, {len(removed)} removed, {len(changed)} changed master, {len(moved)} moved or turned")
    for label, names in (("added", added), ("removed", removed), ("changed master", changed), ("moved", moved)):
        for name in names[:20]:
            lines.append(f"  {label}: {name}")

    # LAYERS THROUGH M1
    layouts = []
    for path in (args.start_gds, args.gds):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            sys.exit(f"compare: no cell {args.top} in {path}")
        layouts.append(layout)
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in ABOVE_M1:
                keys.add((info.layer, info.datatype))
    if (19, 0) not in keys:
        sys.exit("compare: no M1 (19/0) in either layout")
    differing = 0
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(layout.cell(args.top).begin_shapes_rec(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        count = difference.count()
        if count:
            differing += 1
        lines.append(f"layer {layer}/{datatype}: {regions[0].count()} and {regions[1].count()} shapes, "
                     f"{count} in the XOR")
        for box in list(difference.each())[:10]:
            lines.append(f"  {box.bbox()}")
    lines.append(f"layers through M1: {len(keys)} compared, {differing} differ")

    ok = not (added or removed or changed or moved or differing)
    lines.append("PASS" if ok else "FAIL")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
