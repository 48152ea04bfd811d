import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--buffers", type=int, default=12)
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_R")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()

    # The instance's statement and the net on its clock pin
    start = re.search(r"^\s*\S+\s+" + re.escape(args.instance) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"no instance {args.instance} in {args.netlist}")
    end = text.index(");", start.end())
    statement = text[start.start():end]
    pin = re.search(r"\." + re.escape(args.pin) + r"\(([^()]+)\)", statement)
    if not pin:
        sys.exit(f"{args.instance} has no connection on {args.pin}")
    source = pin.group(1).strip()

    # A chain of buffers between that net and the pin
    nets = [f"flat_delay_{index}" for index in range(args.buffers)]
    statement = statement[:pin.start()] + f".{args.pin}({nets[-1]})" + statement[pin.end():]
    chain = [f" wire {net};" for net in nets]
    for index, net in enumerate(nets):
        driver = source if index == 0 else nets[index - 1]
        chain.append(f" {args.cell} flat_delay_buffer_{index} (.A({driver}),\n    .Y({net}));")
    close = text.index("endmodule", end)
    damaged = text[:start.start()] + statement + text[end:close] + "\n".join(chain) + "\n" + text[close:]
    with open(args.out, "w") as handle:
        handle.write(damaged)
    print(f"{args.instance}/{args.pin}: {source} through {args.buffers} {args.cell}")


if __name__ == "__main__":
    main()
