# ---------------------------------------------------------------------------
# scan_break.py  Netlist copy with one scan flop bypassed
# ---------------------------------------------------------------------------
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)")


def chain_flops(instances, chain):
    """Scan flops of one chain in shift order, following buffers on the way."""
    loads = collections.defaultdict(list)
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin in ("SI", "A"):
                loads[net].append((master, name, pin, pins))
    net = f"scan_in[{chain}]"
    flops = []
    while True:
        scan = [load for load in loads[net] if load[2] == "SI"]
        buffers = [load for load in loads[net] if load[2] == "A" and BUFFER.match(load[0])]
        if len(scan) == 1:
            _, name, _, pins = scan[0]
            flops.append((name, pins["SI"]))
            net = pins["QN"]
        elif not scan and len(buffers) == 1:
            net = buffers[0][3]["Y"]
        else:
            return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--stage", type=int, default=100, help="flop to bypass, counted from scan_in")
    args = parser.parse_args()

    modules = netlist.read(args.netlist)
    instances = next(iter(modules.values()))["instances"]
    flops = chain_flops(instances, args.chain)
    if len(flops) <= args.stage + 1:
        sys.exit(f"scan_break: chain {args.chain} has only {len(flops)} flops")

    # The flop after the bypassed one takes the bypassed flop's scan input
    bypassed = flops[args.stage][0]
    following = flops[args.stage + 1][0]
    with open(args.netlist) as handle:
        text = handle.read()
    connection = re.compile(r"\.SI\s*\(\s*([^()]*?)\s*\)")
    pins = {}
    for name in (bypassed, following):
        found = re.search(r"\s\\?" + re.escape(name) + r"\s*\(", text)
        if not found:
            sys.exit(f"scan_break: instance {name} not found in the text")
        pins[name] = connection.search(text, found.end())
    pin = pins[following]
    text = text[:pin.start()] + f".SI({pins[bypassed].group(1)} )" + text[pin.end():]
    with open(args.output, "w") as out:
        out.write(text)
    print(f"scan_break: chain {args.chain} bypasses flop {args.stage + 1} of {len(flops)} ({bypassed}), "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
