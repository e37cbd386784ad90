#!/usr/bin/env python3
# Scan shift flush of every chain

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "gatelevel"))
import gatelevel  # noqa: E402

ROOT = gatelevel.ROOT
BENCH = ROOT / "scripts" / "scan" / "scan_tb.sv"
FLOP_PREFIX = "sg13g2_sdf"


def trace_back(net, drivers, aliases):
    # Follow a net back through buffers and inverters to a flop or a port
    inversions = 0
    for _ in range(200):
        net = aliases.get(net, net)
        driver = drivers.get(net)
        if driver is None:
            return ("net", net, inversions)
        kind, value = driver
        if kind == "flop":
            return ("flop", value, inversions)
        if kind == "inverter":
            inversions += 1
        net = value
    return ("loop", net, inversions)


def check_structure(chains, instances, aliases):
    # Compare the chain file with the scan connections of the netlist

    # Index the drivers a scan path can pass
    drivers = {}
    flops = {}
    for cell, name, pins in instances:
        if cell.startswith(FLOP_PREFIX) and "Q" in pins:
            drivers[pins["Q"]] = ("flop", name)
            flops[name] = pins
        elif re.match(r"sg13g2_(buf|dlygate)", cell) and "X" in pins and "A" in pins:
            drivers[pins["X"]] = ("buffer", pins["A"])
        elif cell.startswith("sg13g2_inv") and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = ("inverter", pins["A"])

    # Walk each chain from scan_in to scan_out
    problems = []
    chained = set()
    for chain in chains:
        index = chain["index"]
        if len(chain["flops"]) != chain["length"]:
            problems.append(f"chain {index}: header gives length {chain['length']}, "
                            f"{len(chain['flops'])} flops are listed")
        previous = ("port", f"scan_in[{index}]")
        for flop in chain["flops"] + [None]:
            if flop is None:
                kind, found, inversions = trace_back(f"scan_out[{index}]", drivers, aliases)
                place = f"scan_out[{index}]"
            elif flop not in flops:
                problems.append(f"chain {index}: {flop} is not a scan flop of the netlist")
                previous = ("unknown", flop)
                continue
            else:
                chained.add(flop)
                kind, found, inversions = trace_back(flops[flop].get("SCD", "(none)"), drivers, aliases)
                place = flop
            source = ("port", found) if kind == "net" and found == f"scan_in[{index}]" else (kind, found)
            if previous[0] != "unknown" and source != previous:
                problems.append(f"chain {index}: {place} is fed from {source[1]}, the chain file says {previous[1]}")
            elif inversions % 2:
                problems.append(f"chain {index}: the path into {place} inverts")
            previous = ("flop", flop) if flop else previous

    # List scan flops left off every chain
    unchained = sorted(set(flops) - chained)
    for flop in unchained[:10]:
        problems.append(f"scan flop {flop} is on no chain")
    if len(unchained) > 10:
        problems.append(f"{len(unchained) - 10} more scan flops are on no chain")
    return problems, len(flops)


def main():
    parser = argparse.ArgumentParser(description="Scan shift flush of every chain")
    parser.add_argument("--netlist", default="build/barreleye_rc/6_final.v")
    parser.add_argument("--chains", default="build/barreleye_rc/scan_chains.txt")
    parser.add_argument("--build", default="build/gatesim/scan")
    arguments = parser.parse_args()

    check = gatelevel.Check("scan_shift", "scan shift flush of every chain")
    netlist = check.need_file(ROOT / arguments.netlist, "netlist")
    chain_file = check.need_file(ROOT / arguments.chains, "chain file")
    check.need_file(BENCH, "bench")
    check.need_tool("verilator")
    kit = gatelevel.kit_paths(check)
    build = ROOT / arguments.build
    build.mkdir(parents=True, exist_ok=True)
    check.say(f"netlist {arguments.netlist}, chains {arguments.chains}")

    # Read the chains and compare them with the netlist
    chains = gatelevel.read_chains(check, chain_file)
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(8)):
        check.fail(f"{arguments.chains} lists chains {indices}, the bench shifts chains 0 to 7")
    for chain in chains:
        if chain["clock"] not in ("clk", "pclk"):
            check.fail(f"chain {chain['index']} is on clock {chain['clock']}, not clk or pclk")
    instances, aliases, _ = gatelevel.read_instances(netlist)
    problems, flop_count = check_structure(chains, instances, aliases)
    listed = sum(len(chain["flops"]) for chain in chains)
    check.say(f"{len(instances)} cells, {flop_count} scan flops, {listed} in the chain file")
    for problem in problems[:20]:
        check.say(f"chain file: {problem}")
    if len(problems) > 20:
        check.say(f"chain file: {len(problems) - 20} more differences")

    # Build the bench on the netlist
    models = gatelevel.liberty_models(check, kit, build / "models")
    check.say("building the bench with Verilator")
    command = ["verilator", "--binary", "--timing", *gatelevel.VERILATOR_OPTIONS, "--top-module", "scan_tb",
               "--Mdir", str(build / "obj"), "-o", "scan_sim",
               *map(str, models), *map(str, gatelevel.sram_models(kit)), str(netlist), str(BENCH)]
    seconds = check.run(command, build / "build.log", 1200)
    check.say(f"built in {seconds:.0f} s")

    # Shift every chain
    plusargs = []
    for chain in chains:
        plusargs += [f"+length{chain['index']}={chain['length']}", f"+clock{chain['index']}={chain['clock']}"]
    check.say("shifting")
    seconds = check.run([str(build / "obj" / "scan_sim"), *plusargs], build / "shift.log", 600)
    check.say(f"shifted in {seconds:.0f} s")

    # Read the counts of each chain
    log = (build / "shift.log").read_text(errors="replace")
    for line in log.splitlines():
        if line.startswith("scan_tb: chain") and " edge " in line:
            check.say(line.removeprefix("scan_tb: "))
    results = {}
    pattern = re.compile(r"^scan_tb: chain (\d+) clock (\w+) length (\d+) compared (\d+) errors (\d+)$", re.MULTILINE)
    for index, clock, length, compared, errors in pattern.findall(log):
        results[int(index)] = (clock, int(length), int(compared), int(errors))
    if "scan_tb: done" not in log or sorted(results) != indices:
        check.fail(f"the bench did not report every chain, log in {build / 'shift.log'}")
    compared_total = 0
    failed = []
    for index in indices:
        clock, length, compared, errors = results[index]
        check.say(f"chain {index} {clock}: length {length}, {compared} bits compared, {errors} errors")
        compared_total += compared
        if errors or compared < length + 64:
            failed.append(index)

    # Judge
    if failed:
        check.fail(f"wrong bits at scan_out of chain{'s' if len(failed) > 1 else ''} {', '.join(map(str, failed))}"
                   + (f", and the chain file shows {gatelevel.count(len(problems), 'difference')} from the netlist"
                      if problems else ""))
    if problems:
        check.fail(f"the chains shift, but the chain file shows {gatelevel.count(len(problems), 'difference')} "
                   f"from the netlist")
    check.passed(f"{len(chains)} chains, {flop_count} flops, {compared_total} bits compared, no error "
                 f"({check.elapsed():.0f} s)")


if __name__ == "__main__":
    main()
