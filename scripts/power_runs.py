# ---------------------------------------------------------------------------
# power_runs.py  Power-virus run against every other bench run
# ---------------------------------------------------------------------------
import argparse
import glob
import json
import multiprocessing
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

WORKLOAD = "test=workload"
PERIOD_NS = 1.111
TILE_CYCLES = 2048
WINDOW_TILES = 2
MIN_ANNOTATED_PCT = 95.0
RUN_TIMEOUT_S = 5400
STA_TIMEOUT_S = 7200

# Specification's SRAM model, mW at one access per cycle
SRAM_MW = {"fakeram7_256x256": 3.0, "fakeram_256x128": 2.0, "fakeram_256x64": 1.2}

INSTANCES = []
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")


class CheckError(Exception):
    pass


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in shlex.split(plusargs))


def typical_libraries():
    libraries = []
    for flavour in ("LVT", "RVT", "SLVT"):
        libraries += sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_*_{flavour}_TT_nldm_2*.lib*")))
    libraries += [os.path.join(LIB_DIR, f"{macro}.lib") for macro in sorted(SRAM_MW)]
    missing = [path for path in libraries if not os.path.exists(path)]
    if len(libraries) < 18 or missing:
        raise CheckError(f"typical Liberty files missing: {missing or 'fewer than 18'}")
    return libraries


def wait_all(processes, limit, label):
    """Wait for (process, description) pairs; a nonzero exit or time-out is an error."""
    deadline = time.time() + limit
    for process, description in processes:
        try:
            status = process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            process.kill()
            raise CheckError(f"{label} {description}: no result within {limit} s")
        if status:
            raise CheckError(f"{label} {description}: exit status {status}")


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
def build(netlist, work, jobs):
    with open("design.json") as handle:
        bench = json.load(handle)["bench"]
    sources = bench["files"] + [netlist, "tb/models/asap7_cells.v"]
    sources += [f"tb/models/{macro}.sv" for macro in sorted(SRAM_MW)]
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "-j", str(jobs), "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", bench["top"], "-Mdir", os.path.join(work, "obj"), "-o", "power_sim"]
    command += ["tb/power_main.vlt"] + sources + ["tb/power_main.cpp"]
    with open(os.path.join(work, "build.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(work, "obj", "power_sim")
    if status or not os.path.exists(binary):
        raise CheckError(f"Verilator build failed, see {work}/build.log")
    return binary, bench["plusargs"]


def simulate(binary, plusargs, work, jobs):
    tile_ps = round(TILE_CYCLES * PERIOD_NS * 1000)
    pending = list(plusargs)
    running = []
    while pending or running:
        while pending and len(running) < jobs:
            arguments = pending.pop(0)
            name = run_name(arguments)
            folder = os.path.join(work, "runs", name)
            os.makedirs(folder, exist_ok=True)
            window = "bench" if name == WORKLOAD else "tiles"
            command = [binary] + shlex.split(arguments) + [
                f"+period_ns={PERIOD_NS}", f"+power_window={window}", f"+tile_ps={tile_ps}",
                f"+saif_prefix={folder}/activity"]
            log = open(os.path.join(folder, "run.log"), "w")
            running.append((subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), name, log,
                            time.time()))
        time.sleep(2)
        for entry in list(running):
            process, name, log, started = entry
            if process.poll() is None and time.time() - started < RUN_TIMEOUT_S:
                continue
            if process.poll() is None:
                process.kill()
                raise CheckError(f"run {name}: no result within {RUN_TIMEOUT_S} s")
            log.close()
            if process.returncode:
                raise CheckError(f"run {name}: exit status {process.returncode}, see {log.name}")
            print(f"power_runs: simulated {name} in {time.time() - started:.0f} s")
            running.remove(entry)


def fix_durations(folder):
    """Give each SAIF its window's length; the writer gives the time since zero."""
    windows = []
    with open(os.path.join(folder, "activity.windows")) as handle:
        for line in handle:
            index, start, end = (int(field) for field in line.split())
            path = os.path.join(folder, f"activity_{index}.saif")
            with open(path, "r+b") as saif:
                head = saif.read(4096)
                found = re.search(rb"\(DURATION (\d+)\)", head)
                if not found or int(found.group(1)) != end:
                    raise CheckError(f"{path}: DURATION is not the window end {end}")
                replacement = f"(DURATION {end - start})".encode().ljust(len(found.group(0)))
                saif.seek(found.start())
                saif.write(replacement)
            windows.append((index, start, end, path))
    if not windows:
        raise CheckError(f"{folder}: no activity windows")
    return windows


def pins_by_net(netlist):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import netlist as reader
    instances = next(iter(reader.read(netlist).values()))["instances"]
    pins = {}
    for master, name, connections in instances:
        for pin, net in connections.items():
            pins.setdefault(net, []).append((name, pin))
    return instances, pins


def expand(saif_path, instances):
    """SAIF of the netlist's nets to one of its cell pins, which OpenSTA annotates."""
    with open(saif_path) as handle:
        lines = handle.readlines()
    try:
        scope = next(i for i, line in enumerate(lines) if line.strip() == "(INSTANCE dut")
        close = next(i for i in range(scope + 2, len(lines)) if lines[i].strip() == ")")
    except StopIteration:
        raise CheckError(f"{saif_path}: no net section of the dut")
    nets = {}
    for line in lines[scope + 2:close]:
        found = re.match(r"\s*\((\S+) (\(T0 .*\))\)$", line)
        if not found:
            raise CheckError(f"{saif_path}: unparsed line {line.strip()[:60]}")
        nets[found.group(1).replace("\\", "")] = found.group(2)

    duration = None
    for line in lines[:scope]:
        found = re.match(r"\(DURATION (\d+)\s*\)", line.strip())
        if found:
            duration = int(found.group(1))
    if not duration:
        raise CheckError(f"{saif_path}: no DURATION")
    duty = {}
    for master, name, connections in instances:
        if master in SRAM_MW:
            high = re.search(r"\(T1 (\d+)\)", nets.get(connections.get("ce_in"), ""))
            if not high:
                raise CheckError(f"{saif_path}: no activity on {name}/ce_in")
            duty[name] = int(high.group(1)) / duration
    out_path = saif_path.replace(".saif", ".pins.saif")
    with open(out_path.replace(".saif", ".sram"), "w") as out:
        json.dump(duty, out)
    missing = 0
    with open(out_path, "w") as out:
        out.writelines(lines[:close + 1])
        for master, name, connections in instances:
            entries = []
            for pin, net in connections.items():
                activity = nets.get(net)
                if activity is not None:
                    entries.append(f"      ({pin} {activity})\n")
                elif not re.match(r"\d+'b[01]$", net):
                    missing += 1
            if entries:
                out.write(f"    (INSTANCE {name}\n     (NET\n")
                out.writelines(entries)
                out.write("     )\n    )\n")
        out.writelines(lines[close + 1:])
    os.remove(saif_path)
    return out_path, missing


# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
def analyse(netlist, saifs, work, jobs):
    environment = dict(os.environ, TT_LIB_FILES=" ".join(typical_libraries()), POWER_NETLIST=netlist)
    processes = []
    for part in range(jobs):
        chunk = saifs[part::jobs]
        if not chunk:
            continue
        listing = os.path.join(work, f"power_{part}.list")
        with open(listing, "w") as handle:
            handle.write("\n".join(chunk) + "\n")
        log = open(os.path.join(work, f"power_{part}.log"), "w")
        command = ["sta", "-no_init", "-no_splash", "-exit", "scripts/power_windows.tcl"]
        processes.append((subprocess.Popen(command, env=dict(environment, POWER_LIST=listing), stdout=log,
                                           stderr=subprocess.STDOUT), f"part {part}"))
    wait_all(processes, STA_TIMEOUT_S, "OpenSTA")


def read_power(saif_path, macros):
    report = os.path.splitext(saif_path)[0]
    try:
        with open(report + ".power") as handle:
            power_text = handle.read()
        with open(report + ".annotation") as handle:
            annotation_text = handle.read()
    except OSError as error:
        raise CheckError(f"no power report for {saif_path}: {error}")
    groups = {}
    for name in ("Macro", "Total"):
        found = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", power_text, re.M)
        if not found:
            raise CheckError(f"{report}.power: no {name} line")
        groups[name] = float(found.group(4))
    annotated = re.search(r"^saif\s+(\d+)", annotation_text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", annotation_text, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"{report}.annotation: no annotation counts")
    share = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    try:
        with open(report + ".sram") as handle:
            duty = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"no SRAM duty for {saif_path}: {error}")
    if sorted(duty) != sorted(macros):
        raise CheckError(f"{report}.sram: duty of {len(duty)} SRAMs, expected {len(macros)}")
    sram_mw = sum(SRAM_MW[master] * duty[instance] for instance, master in macros.items())
    cells_mw = 1000.0 * (groups["Total"] - groups["Macro"])
    return {"cells_mw": cells_mw, "sram_mw": sram_mw, "total_mw": cells_mw + sram_mw, "annotated_pct": share}


def macros_of(netlist):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import netlist as reader
    modules = reader.read(netlist)
    instances = next(iter(modules.values()))["instances"]
    macros = {name: master for master, name, _ in instances if master in SRAM_MW}
    if len(macros) != 12:
        raise CheckError(f"{len(macros)} SRAM instances in {netlist}, expected 12")
    return macros


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def compare(work, macros):
    runs = sorted(os.listdir(os.path.join(work, "runs")))
    if WORKLOAD not in runs or len(runs) < 2:
        raise CheckError(f"{work}/runs holds {len(runs)} runs, the workload {'among' if WORKLOAD in runs else 'not among'} them")
    results = {}
    for name in runs:
        folder = os.path.join(work, "runs", name)
        with open(os.path.join(folder, "run.log")) as handle:
            log = handle.read()
        lines = log.splitlines()
        verdict = "PASS" if "BENCH PASS" in lines and not any(l.startswith("BENCH FAIL") for l in lines) else "FAIL"
        cycles = re.search(r"^FIGURE cycles (\d+)", log, re.M)
        tiles = []
        for index, start, end, path in windows_of(folder):
            power = read_power(path, macros)
            tiles.append((start, end, power))
        results[name] = {"verdict": verdict, "cycles": int(cycles.group(1)) if cycles else 0, "tiles": tiles}

    workload_tiles = results[WORKLOAD]["tiles"]
    if len(workload_tiles) != 1:
        raise CheckError(f"the workload run gave {len(workload_tiles)} windows, expected its one steady window")
    start, end, power = workload_tiles[0]
    virus = power["total_mw"]
    lowest = min(power["annotated_pct"] for result in results.values() for _, _, power in result["tiles"])

    print(f"  {'Run':<30} {'Bench':<6} {'Cycles':>7} {'Windows':>8} {'Highest mW':>11} {'at ns':>9} "
          f"{'Mean mW':>8} {'SRAM mW':>8}")
    print(f"  {WORKLOAD:<30} {results[WORKLOAD]['verdict']:<6} {results[WORKLOAD]['cycles']:>7} {1:>8} "
          f"{virus:>11.2f} {start / 1000:>9.0f} {virus:>8.2f} {power['sram_mw']:>8.2f}")
    failures = []
    for name in runs:
        if name == WORKLOAD:
            continue
        tiles = results[name]["tiles"]
        energy = [(end - start) * power["total_mw"] for start, end, power in tiles]
        windows = []
        for first in range(max(1, len(tiles) - WINDOW_TILES + 1)):
            part = tiles[first:first + WINDOW_TILES]
            length = sum(end - start for start, end, _ in part)
            windows.append((sum(energy[first:first + WINDOW_TILES]) / length, part[0][0],
                            sum((end - start) * power["sram_mw"] for start, end, power in part) / length))
        highest, at, sram = max(windows)
        mean = sum(energy) / sum(end - start for start, end, _ in tiles)
        print(f"  {name:<30} {results[name]['verdict']:<6} {results[name]['cycles']:>7} {len(windows):>8} "
              f"{highest:>11.2f} {at / 1000:>9.0f} {mean:>8.2f} {sram:>8.2f}")
        if highest >= virus:
            failures.append(f"{name} reaches {highest:.2f} mW at {at / 1000:.0f} ns, workload {virus:.2f} mW")
    if lowest < MIN_ANNOTATED_PCT:
        failures.append(f"only {lowest:.1f}% of pins annotated in some window")
    return virus, failures, lowest


def windows_of(folder):
    windows = []
    with open(os.path.join(folder, "activity.windows")) as handle:
        for line in handle:
            index, start, end = (int(field) for field in line.split())
            windows.append((index, start, end, os.path.join(folder, f"activity_{index}.pins.saif")))
    if not windows:
        raise CheckError(f"{folder}: no activity windows")
    return windows


def expand_one(path):
    return expand(path, INSTANCES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/grignan/final.v")
    parser.add_argument("work", nargs="?", default="build/power_runs")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--no-build", action="store_true",
                        help="reuse the simulator already built in WORK/obj")
    parser.add_argument("--compare-only", action="store_true",
                        help="judge the windows already analysed in WORK")
    args = parser.parse_args()

    print(f"power_runs: netlist {args.netlist}")
    print(f"power_runs: every bench run of design.json in Verilator on the netlist with Liberty cell models at "
          f"zero delay, {PERIOD_NS} ns clock")
    print(f"power_runs: workload over its steady window, other runs in {TILE_CYCLES}-cycle tiles judged as "
          f"windows of {WINDOW_TILES * TILE_CYCLES} cycles")
    print("power_runs: OpenSTA at the typical corner, no parasitics; SRAMs by the specification's model "
          "scaled by ce_in duty")
    try:
        if not os.path.exists(args.netlist):
            raise CheckError(f"no netlist {args.netlist}")
        macros = macros_of(args.netlist)
        if not args.compare_only:
            shutil.rmtree(os.path.join(args.work, "runs"), ignore_errors=True)
            if args.no_build:
                binary = os.path.join(args.work, "obj", "power_sim")
                with open("design.json") as handle:
                    plusargs = json.load(handle)["bench"]["plusargs"]
                if not os.path.exists(binary):
                    raise CheckError(f"no simulator {binary}")
            else:
                shutil.rmtree(args.work, ignore_errors=True)
                os.makedirs(args.work)
                binary, plusargs = build(args.netlist, args.work, args.jobs)
            simulate(binary, plusargs, args.work, args.jobs)
            saifs = []
            for folder in sorted(glob.glob(os.path.join(args.work, "runs", "*"))):
                saifs += [path for _, _, _, path in fix_durations(folder)]
            global INSTANCES
            INSTANCES, _ = pins_by_net(args.netlist)
            with multiprocessing.Pool(args.jobs) as pool:
                expanded = pool.map(expand_one, saifs)
            unmatched = max(missing for _, missing in expanded)
            if unmatched:
                print(f"power_runs: up to {unmatched} cell pins per window on nets without activity")
            analyse(args.netlist, [path for path, _ in expanded], args.work, args.jobs)
        virus, failures, lowest = compare(args.work, macros)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("power_runs: FAIL")
        sys.exit(1)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"power_runs: {'FAIL' if failures else 'PASS'}, workload {virus:.2f} mW, lowest pin annotation "
          f"{lowest:.1f}%")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
