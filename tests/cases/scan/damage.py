import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "checks"))
from design_files import Design, Lef, Netlist, trace_chains  # noqa: E402


def statement_span(text, name):
    """Start and end of the instance statement of a cell."""
    match = re.search(r"(?m)^\s*\S+\s+" + re.escape(name) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"no instance {name}")
    return match.start(), text.index(";", match.end()) + 1


def reconnect(text, name, pin, net):
    start, end = statement_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\." + re.escape(pin) + r"\(\s*[^()]*?\s*\)", f".{pin}({net})", statement, count=1)
    if count != 1:
        raise SystemExit(f"no pin {pin} on {name}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("operations", nargs="+")
    args = parser.parse_args()

    lef = Lef()
    for path in args.lef:
        lef.read(path)
    netlist = Netlist(args.netlist)
    design = Design.from_netlist(netlist, lef, {})
    blocks = {master for master in design.masters.values() if lef.is_block(master)}
    chains = {chain["index"]: chain for chain in trace_chains(design, blocks)[0]}
    with open(args.netlist) as handle:
        text = handle.read()

    def middle(index):
        flops = chains[index]["flops"]
        if len(flops) < 3:
            raise SystemExit(f"chain {index} has {len(flops)} flops")
        flop = flops[len(flops) // 2]
        return flop, netlist_net(flop, "SI")

    def netlist_net(name, pin):
        for master, instance, pins in netlist.instances:
            if instance == name:
                bits = pins.get(pin, [])
                if len(bits) != 1:
                    raise SystemExit(f"{name} {pin} has {len(bits)} bits")
                return bits[0]
        raise SystemExit(f"no instance {name}")

    for operation in args.operations:
        words = operation.split(":")
        # Every clock gate's test enable on scan_en
        if words[0] == "gates":
            text, count = re.subn(r"(?m)(^\s*ICG\S+\s+\S+\s*\([^;]*?\.SE\()[^()]*(\))", r"\1scan_en\2", text)
            print(f"{count} clock gates with SE on scan_en")
        # The link into the middle flop of a chain left open
        elif words[0] == "cut":
            flop, net = middle(int(words[1]))
            text = reconnect(text, flop, "SI", "")
            print(f"open: SI of {flop} (was {net})")
        # The links into the middle flops of two chains exchanged
        elif words[0] == "swap":
            first, first_net = middle(int(words[1]))
            second, second_net = middle(int(words[2]))
            text = reconnect(text, first, "SI", second_net)
            text = reconnect(text, second, "SI", first_net)
            print(f"swapped: SI of {first} and {second}")
        # A partition's scan_in[0] and scan_in[1] exchanged
        elif words[0] == "pins":
            start, end = statement_span(text, words[1])
            statement = text[start:end]
            match = re.search(r"\.scan_in\(\{([^}]*)\}\)", statement)
            if not match:
                raise SystemExit(f"no scan_in bus on {words[1]}")
            bits = [bit.strip() for bit in match.group(1).split(",")]
            bits[-1], bits[-2] = bits[-2], bits[-1]
            statement = statement[:match.start(1)] + ",\n    ".join(bits) + statement[match.end(1):]
            text = text[:start] + statement + text[end:]
            print(f"swapped: scan_in[0] and scan_in[1] of {words[1]}")
        elif words[0] == "truncate":
            text = text[:len(text) // 2]
            print("cut short at half its length")
        else:
            raise SystemExit(f"unknown operation {operation}")

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
