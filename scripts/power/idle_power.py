#!/usr/bin/env python3
# Idle against sustained-add power

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "gatelevel"))
import gatelevel  # noqa: E402

ROOT = gatelevel.ROOT
HERE = ROOT / "scripts" / "power"
SCOPE = "dut"
WINDOWS = ("busy", "idle")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def workload_plusargs(check):
    # Take the workload run's plusargs from the bench section of design.json
    bench = gatelevel.DESIGN["bench"]
    runs = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
    if len(runs) != 1:
        check.fail("design.json lists no single +test=workload run")
    return bench, runs[0].split()


def net_activity(check, raw):
    # Read the netlist's nets from the raw file as name: (T1, TC)
    # Deeper scopes, such as the SRAM models' ports, are left out, since every pin takes its net's counts.
    lines = raw.read_text().splitlines()
    if "(TIMESCALE 1ps)" not in lines:
        check.fail(f"{raw} is not in picoseconds")
    entry = re.compile(r"^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
    nets = {}
    depth = None
    for line in lines:
        indent = len(line) - len(line.lstrip())
        if depth is None:
            if line.strip() == "(INSTANCE dut":
                depth = indent
            continue
        if indent <= depth:
            break
        found = entry.match(line)
        if found and indent == depth + 2:
            nets[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    if not nets:
        check.fail(f"{raw} holds no net of the netlist")
    return nets


def pin_saif(check, raw, target, start_ps, end_ps, instances, buses):
    # Write each cell pin with the activity of its net, over the window alone
    # Verilator counts DURATION and T0 from time zero, while T1 and TC start when the file opens. OpenSTA reads
    # activity by pin, so every pin takes its net's counts.
    length = end_ps - start_ps
    nets = net_activity(check, raw)

    def key(net):
        found = re.match(r"^(.*)\[(\d+)\]$", net)
        return f"{found.group(1)}\\[{found.group(2)}\\]" if found and found.group(1) in buses else net

    def record(name, high, toggles):
        if high > length:
            check.fail(f"{raw}: {name} is high for {high} ps in a window of {length} ps")
        return f"({name} (T0 {length - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))"

    text = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "Verilator")',
            "(DIVIDER / )", "(TIMESCALE 1ps)", f"(DURATION {length})", "(INSTANCE dut", " (NET"]
    text += [f"  {record(name, *counts)}" for name, counts in nets.items()]
    text.append(" )")
    pins = 0
    missing = set()
    for cell, name, connections in instances:
        rows = []
        for pin, net in connections.items():
            if re.match(r"^\d+'[bh]", net):
                continue
            counts = nets.get(key(net))
            if counts is None:
                missing.add(net)
                continue
            found = re.match(r"^(\w+)\[(\d+)\]$", pin)
            rows.append(record(f"{found.group(1)}\\[{found.group(2)}\\]" if found else pin, *counts))
        if rows:
            text += [f" (INSTANCE {name}", "  (NET", *[f"   {row}" for row in rows], "  )", " )"]
            pins += len(rows)
    if missing:
        check.fail(f"{raw}: {len(missing)} nets of the netlist have no activity, for example {sorted(missing)[:3]}")
    text += [")", ")"]
    target.write_text("\n".join(text) + "\n")
    return len(nets), pins


def read_power(check, log):
    # Read the group table and the memory instances from the STA log
    text = log.read_text(errors="replace")
    if "power: design report" not in text or "power: macro report" not in text:
        check.fail(f"the power report is incomplete, log in {log}")
    design_part, macro_part = text.split("power: macro report", 1)
    groups = {}
    for line in design_part.split("power: design report", 1)[1].splitlines():
        found = re.match(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$", line)
        if found and found.group(1) in GROUPS:
            groups[found.group(1)] = float(found.group(5))
    if set(groups) != set(GROUPS):
        check.fail(f"the power report lacks groups {sorted(set(GROUPS) - set(groups))}, log in {log}")
    instances = re.findall(r"^\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$", macro_part, re.MULTILINE)
    macro_sum = sum(float(row[3]) for row in instances if re.match(r"^[\d.e+-]+$", row[3]))
    counted = re.search(r"^power: (\d+) macro instances$", text, re.MULTILINE)
    annotated = re.search(r"^saif\s+(\d+)\s*\nunannotated\s+(\d+)$", text, re.MULTILINE)
    wires = re.search(r"^Found (\d+) unannotated drivers\.$", text, re.MULTILINE)
    if not counted or not annotated:
        check.fail(f"the power log lacks the macro count or the activity annotation, log in {log}")
    return {"groups": groups, "macro_sum": macro_sum, "macros": int(counted.group(1)),
            "annotated": int(annotated.group(1)), "unannotated": int(annotated.group(2)),
            "unwired": int(wires.group(1)) if wires else None}


def main():
    parser = argparse.ArgumentParser(description="Idle against sustained-add standard-cell power")
    parser.add_argument("--netlist", default="build/barreleye_rc/6_final.v")
    parser.add_argument("--spef", default="build/barreleye_rc/6_final.spef")
    parser.add_argument("--no-spef", action="store_true", help="development run without parasitics")
    parser.add_argument("--sdc", default="constraints/barreleye_rc.sdc")
    parser.add_argument("--limit", type=float, default=0.15, help="largest idle share of busy power")
    parser.add_argument("--build", default="build/gatesim/power")
    arguments = parser.parse_args()

    # The default limit is the specification's
    check = gatelevel.Check("idle_power", "idle against sustained-add standard-cell power")
    netlist = check.need_file(ROOT / arguments.netlist, "netlist")
    sdc = check.need_file(ROOT / arguments.sdc, "SDC")
    spef = None if arguments.no_spef else check.need_file(ROOT / arguments.spef, "parasitics")
    if arguments.no_spef:
        check.say("development run without parasitics: its figures are not sign-off figures")
    for name in ("power_top.sv", "power_main.cpp", "power.tcl"):
        check.need_file(HERE / name, "script")
    check.need_tool("verilator")
    check.need_tool("sta")
    kit = gatelevel.kit_paths(check)
    bench, plusargs = workload_plusargs(check)
    bench_files = [check.need_file(ROOT / name, "bench file") for name in bench["files"]]
    build = ROOT / arguments.build
    build.mkdir(parents=True, exist_ok=True)
    check.say(f"netlist {arguments.netlist}, parasitics {arguments.spef if spef else 'none'}")

    # Trace the nets of the netlist and not the insides of its cells
    # Names with a leading underscore are traced too, since most nets of the netlist have one. The bench files stay
    # traced, because tracing_off on a module also hides every instance below it.
    models = [*gatelevel.liberty_models(check, kit, build / "models"), *gatelevel.sram_models(kit)]
    config = build / "trace.vlt"
    config.write_text("`verilator_config\n" + "".join(f'tracing_off -file "{path}"\n' for path in models))
    sources = [*models, *bench_files, HERE / "power_top.sv"]
    instances, _, buses = gatelevel.read_instances(netlist)
    srams = sum(1 for cell, _, _ in instances if cell in gatelevel.MACROS)

    # Build the bench on the netlist
    check.say("building the workload bench with Verilator")
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               *gatelevel.VERILATOR_OPTIONS, "--top-module", "power_top", "--Mdir", str(build / "obj"),
               "-o", "power_sim", str(config), *map(str, sources), str(netlist), str(HERE / "power_main.cpp")]
    seconds = check.run(command, build / "build.log", 1800)
    check.say(f"built in {seconds:.0f} s")

    # Run the workload with one activity file per window
    period = gatelevel.period_ns(check, "clk")
    raw = {window: build / f"{window}_raw.saif" for window in WINDOWS}
    for path in raw.values():
        path.unlink(missing_ok=True)
    check.say(f"running {' '.join(plusargs)} at {period} ns")
    seconds = check.run([str(build / "obj" / "power_sim"), *plusargs, f"+period_ns={period}",
                         f"+busy_saif={raw['busy']}", f"+idle_saif={raw['idle']}"],
                        build / "workload.log", 3600, echo=("[", "FIGURE", "power_main", "BENCH"))
    check.say(f"ran in {seconds:.0f} s")
    log = (build / "workload.log").read_text(errors="replace")
    if "BENCH PASS" not in log or "BENCH FAIL" in log:
        check.fail(f"the workload run did not pass on the netlist, log in {build / 'workload.log'}")

    # Match the windows with the bench's figures
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", log, re.MULTILINE)}
    edges = {(window, edge): int(time) for window, edge, time in
             re.findall(r"^power_main: (\w+) window (opens|closes) at (\d+) ps$", log, re.MULTILINE)}
    for window in WINDOWS:
        start_name, end_name = f"{window}_start_ns", f"{window}_end_ns"
        if start_name not in figures or end_name not in figures:
            check.fail(f"the workload run printed no {start_name} or {end_name}")
        if (window, "opens") not in edges or (window, "closes") not in edges:
            check.fail(f"the {window} window was not written")
        start, end = edges[(window, "opens")], edges[(window, "closes")]
        if abs(start - figures[start_name] * 1000) > 1 or abs(end - figures[end_name] * 1000) > 1:
            check.fail(f"the {window} window ran from {start} to {end} ps, the bench gives "
                       f"{figures[start_name]} to {figures[end_name]} ns")
        if end <= start:
            check.fail(f"the {window} window is empty")
        net_count, pins = pin_saif(check, raw[window], build / f"{window}.saif", start, end, instances, buses)
        check.say(f"{window} window {start / 1000:.3f} to {end / 1000:.3f} ns, {net_count} nets, {pins} pins")

    # Report the power of each window in OpenSTA
    results = {}
    for window in WINDOWS:
        environment = {
            "POWER_NETLIST": str(netlist),
            "POWER_LIBERTY": " ".join(map(str, [kit["cell_liberty"], *kit["sram_liberty"]])),
            "POWER_SDC": str(sdc),
            "POWER_SAIF": str(build / f"{window}.saif"),
            "POWER_SCOPE": SCOPE,
            "POWER_SPEF": str(spef) if spef else "",
            "POWER_MACROS": " ".join(gatelevel.MACROS),
        }
        check.say(f"reporting {window} power with OpenSTA")
        seconds = check.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "power.tcl")],
                            build / f"sta_{window}.log", 1800, echo="power:", environment=environment)
        report = read_power(check, build / f"sta_{window}.log")
        groups = report["groups"]
        if report["macros"] != srams:
            check.fail(f"OpenSTA found {report['macros']} SRAM instances, the netlist has {srams}")
        if abs(report["macro_sum"] - groups["Macro"]) > 0.01 * max(groups["Macro"], 1e-9):
            check.fail(f"the macro group reads {groups['Macro']:.4e} W, the SRAMs {report['macro_sum']:.4e} W")
        if report["unannotated"]:
            check.fail(f"{report['unannotated']} pins have no activity from the {window} window, "
                       f"see report_activity_annotation -report_unannotated")
        if spef and (report["unwired"] is None or report["unwired"] > 0.01 * net_count):
            check.fail(f"the parasitics leave {report['unwired']} drivers without wires, see {build}/sta_{window}.log")
        cells = groups["Total"] - groups["Macro"]
        results[window] = cells
        check.say(f"{window}: total {groups['Total'] * 1e3:.4f} mW, SRAMs {groups['Macro'] * 1e3:.4f} mW, "
                  f"standard cells {cells * 1e3:.4f} mW, {report['annotated']} pins annotated, "
                  + (f"{report['unwired']} drivers without wires " if spef else "")
                  + f"({seconds:.0f} s)")

    # Judge
    if results["busy"] <= 0:
        check.fail("busy standard-cell power is not positive")
    ratio = results["idle"] / results["busy"]
    summary = (f"idle {results['idle'] * 1e3:.4f} mW is {100 * ratio:.1f}% of busy {results['busy'] * 1e3:.4f} mW, "
               f"limit {100 * arguments.limit:g}%")
    if spef:
        print(f"FIGURE idle_power_mw {results['idle'] * 1e3:.4f}")
        print(f"FIGURE busy_power_mw {results['busy'] * 1e3:.4f}")
        print(f"FIGURE idle_ratio {ratio:.4f}")
    else:
        summary = f"without parasitics, not a sign-off figure: {summary}"
    if ratio > arguments.limit:
        check.fail(summary)
    check.passed(f"{summary} ({check.elapsed():.0f} s)")


if __name__ == "__main__":
    main()
