# ---------------------------------------------------------------------------
# check_vt_share.py  SLVT share of the standard cells
# ---------------------------------------------------------------------------
import argparse
import collections
import os
import re
import sys

LIMIT_PCT = 32.0
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MACROS = {"fakeram_256x128", "fakeram7_256x256", "fakeram_256x64"}


def masters_of_netlist(path):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import netlist
    modules = netlist.read(path)
    if len(modules) != 1:
        raise netlist.NetlistError(f"{len(modules)} modules, expected one flat module")
    return [master for master, _, _ in next(iter(modules.values()))["instances"]]


def masters_of_database(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return [inst.getMaster().getName() for inst in database.getChip().getBlock().getInsts()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="?", default="build/grignan/final.v",
                        help="flat Verilog netlist, or an OpenROAD database (.odb, under openroad -python)")
    args = parser.parse_args()

    try:
        if args.design.endswith(".odb"):
            masters = masters_of_database(args.design)
        else:
            masters = masters_of_netlist(args.design)
    except Exception as error:
        print(f"vt_share: cannot read {args.design}: {error}")
        print("vt_share: FAIL")
        sys.exit(1)

    counts = collections.Counter()
    unknown = collections.Counter()
    for master in masters:
        if master.startswith(PHYSICAL):
            counts["physical"] += 1
        elif master in MACROS:
            counts["macro"] += 1
        else:
            found = FLAVOUR.search(master)
            if found:
                counts[FLAVOUR_NAMES[found.group(1)]] += 1
            else:
                unknown[master] += 1

    cells = sum(counts[name] for name in FLAVOUR_NAMES.values())
    print(f"vt_share: {args.design}")
    print(f"  {'Threshold':<10} {'Cells':>8} {'Share':>7}")
    for flavour in FLAVOUR_NAMES.values():
        share = 100.0 * counts[flavour] / cells if cells else 0.0
        print(f"  {flavour:<10} {counts[flavour]:>8} {share:>6.1f}%")
    print(f"  {'total':<10} {cells:>8}   (not counted: {counts['macro']} macros, {counts['physical']} "
          f"tap, fill and decap cells)")

    failures = []
    if unknown:
        failures.append(f"{sum(unknown.values())} instances of masters with no threshold: "
                        f"{', '.join(sorted(unknown)[:5])}")
    if not cells:
        failures.append("no standard cells")
    share = 100.0 * counts["SLVT"] / cells if cells else 100.0
    if share > LIMIT_PCT:
        failures.append(f"SLVT share {share:.1f}% above {LIMIT_PCT:.0f}%")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"vt_share: {'FAIL' if failures else 'PASS'}, SLVT {share:.1f}% of {cells} cells, limit {LIMIT_PCT:.0f}%")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
