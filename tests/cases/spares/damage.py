import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("operation")
    args = parser.parse_args()
    with open(args.def_file) as handle:
        lines = handle.read().split("\n")

    rows = [line for line in lines if line.startswith("ROW ")]
    x0 = min(int(line.split()[3]) for line in rows)
    y0 = min(int(line.split()[4]) for line in rows)
    section = ""
    placed = 0
    changed = 0
    clk_leaf = None
    for index, line in enumerate(lines):
        if re.match(r"^(COMPONENTS|NETS) \d+ ;", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = ""
        # Every spare in the core's lower left corner
        if args.operation == "bunch" and section == "COMPONENTS":
            match = re.match(r"^(    - spare_\d+_\d+ \S+ \+ PLACED \( )-?\d+ -?\d+( \) .*)$", line)
            if match:
                # Side by side along the lowest rows; legality does not matter here.
                x = x0 + (placed % 40) * 1000
                y = y0 + (placed // 40) * 270
                lines[index] = f"{match.group(1)}{x} {y}{match.group(2)}"
                placed += 1
                changed += 1
        # Every other group's spares renamed, so that they are no spares
        elif args.operation == "rename":
            renamed = re.sub(r"\bspare_(\d*[13579])_(\d+)\b", r"used_\1_\2", line)
            if renamed != line:
                lines[index] = renamed
                changed += 1
        # Every spare flop's clock pin off its net
        elif args.operation == "unclock" and section == "NETS":
            stripped = re.sub(r" \( spare_\d+_\d+ CLK \)", "", line)
            if stripped != line:
                lines[index] = stripped
                changed += 1
    # Every spare flop on the clock leaf of the ingress's first flops
    if args.operation == "oneleaf":
        flops = set()
        for index, line in enumerate(lines):
            found = re.findall(r" \( (spare_\d+_\d+) CLK \)", line)
            if found:
                flops.update(found)
                lines[index] = re.sub(r" \( spare_\d+_\d+ CLK \)", "", line)
                changed += 1
            elif clk_leaf is None and re.search(r"\( u_ingress\S* CLK \)", line):
                clk_leaf = index
        if clk_leaf is None or not flops:
            sys.exit("no spare flop or ingress clock leaf found")
        name = lines[clk_leaf].split()[1]
        lines[clk_leaf] = lines[clk_leaf].replace(
            f"- {name} ", f"- {name} " + "".join(f"( {flop} CLK ) " for flop in sorted(flops)), 1)
    if changed == 0:
        sys.exit(f"{args.operation} changed nothing")
    print(f"{args.operation}: {changed} lines changed")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
