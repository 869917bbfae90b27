# ---------------------------------------------------------------------------
# scan_chains.py  Stitched scan chain lengths of a database
# ---------------------------------------------------------------------------
import argparse
import sys

import odb

CHAINS = 16


def trace(block, index):
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    end = block.findBTerm(f"scan_out[{index}]").getNet()
    seen = set()
    length = 0
    while net is not None and net != end:
        following = [t for t in net.getITerms() if t.getMTerm().getName() == "SI"]
        if len(following) != 1:
            raise RuntimeError(f"chain {index}: {len(following)} SI pins on net {net.getName()}")
        inst = following[0].getInst()
        if inst.getName() in seen:
            raise RuntimeError(f"chain {index}: loops at {inst.getName()}")
        seen.add(inst.getName())
        length += 1
        net = inst.findITerm("QN").getNet()
    if net != end or not length:
        raise RuntimeError(f"chain {index}: does not reach scan_out[{index}]")
    return length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default="build/grignan/place.odb")
    parser.add_argument("output", nargs="?", default="build/grignan/scan_chains.txt")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    try:
        lengths = [trace(block, index) for index in range(CHAINS)]
    except RuntimeError as error:
        sys.exit(f"scan_chains: {error}")
    with open(args.output, "w") as out:
        for index, length in enumerate(lengths):
            out.write(f"{index} {length}\n")
    print(f"scan_chains: {CHAINS} chains, {sum(lengths)} flops, longest {max(lengths)}, written to {args.output}")


if __name__ == "__main__":
    main()
