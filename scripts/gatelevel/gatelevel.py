# Gate-level simulation helpers

import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DESIGN = json.loads((ROOT / "design.json").read_text())
MACROS = DESIGN["macros"]
MAX_THREADS = 4

# Verilator settings for a flat netlist
# Its DFG pass and large C++ files cost most of the build at 60,000 cells and gain nothing in run time here.
VERILATOR_OPTIONS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
                     "-j", str(MAX_THREADS), "-fno-dfg", "--output-split", "4000", "--output-split-cfuncs", "4000",
                     "-MAKEFLAGS", "OPT_FAST=-O1"]


# Progress, timing and the verdict line of one check
class Check:

    def __init__(self, name, title):
        self.name = name
        self.start = time.monotonic()
        print(f"{name}: {title}", flush=True)

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def fail(self, text):
        print(f"{self.name}: FAIL {text}", flush=True)
        sys.exit(1)

    def passed(self, text):
        print(f"{self.name}: PASS {text}", flush=True)
        sys.exit(0)

    def elapsed(self):
        return time.monotonic() - self.start

    def need_file(self, path, what):
        if not Path(path).is_file():
            self.fail(f"{what} {path} not found")
        return Path(path)

    def need_tool(self, tool):
        if shutil.which(tool) is None:
            self.fail(f"{tool} is not installed")

    def run(self, command, log, timeout, echo=None, environment=None):
        # Run a tool into its log, show the lines that start with echo, and stop on an error or a time-out
        started = time.monotonic()
        with open(log, "w") as output:
            process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       errors="replace", env={**os.environ, **(environment or {})})
            timer = threading.Timer(timeout, process.kill)
            timer.start()
            for line in process.stdout:
                output.write(line)
                if echo and line.startswith(echo):
                    print(f"  {line.rstrip()}", flush=True)
            process.wait()
            timer.cancel()
        seconds = time.monotonic() - started
        if seconds >= timeout:
            self.fail(f"{Path(command[0]).name} ran past {timeout} s, log in {log}")
        if process.returncode != 0:
            tail = Path(log).read_text(errors="replace").splitlines()[-15:]
            for line in tail:
                print(f"  {line}")
            self.fail(f"{Path(command[0]).name} exited with {process.returncode}, log in {log}")
        return seconds


def count(number, noun):
    # Spell a count with its noun, as in 1 sample or 2 samples
    return f"{number} {noun}" + ("" if number == 1 else "s")


def kit_paths(check):
    # Find the standard cells and SRAM views of the kit
    if "PDK_ROOT" not in os.environ:
        check.fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    paths = {
        "cell_liberty": kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
        "cell_verilog": kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        "cell_primitives": kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        "sram_core": kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "sram_verilog": [kit / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in MACROS],
        "sram_liberty": [kit / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in MACROS],
    }
    for key, value in paths.items():
        for path in value if isinstance(value, list) else [value]:
            check.need_file(path, f"kit file ({key})")
    return paths


def liberty_models(check, kit, folder):
    # Write two-state cell models from the typical Liberty
    # Yosys leaves out the clock gates, which have no function attribute, so clock_gate.v stands in for them.
    check.need_tool("yosys")
    folder.mkdir(parents=True, exist_ok=True)
    models = folder / "cells.v"
    check.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {kit['cell_liberty']}; "
               f"write_verilog -noattr {models}"], folder / "cells.log", 120)
    if not models.is_file() or "module sg13g2_sdfrbpq_1" not in models.read_text():
        check.fail(f"yosys wrote no scan flop model into {models}")
    return [models, ROOT / "scripts" / "gatelevel" / "clock_gate.v"]


def sram_models(kit):
    return [kit["sram_core"], *kit["sram_verilog"]]


def read_chains(check, path):
    # Read the chain file: a header line per chain, then its flops from scan_in
    chains = []
    header = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s*$")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        found = header.match(line)
        if found:
            index, clock, length, scan_in, scan_out = found.groups()
            if not (int(index) == int(scan_in) == int(scan_out)):
                check.fail(f"{path}:{number}: chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
            chains.append({"index": int(index), "clock": clock, "length": int(length), "flops": []})
        elif line.startswith((" ", "\t")) and chains:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        else:
            check.fail(f"{path}:{number}: unreadable line: {line.strip()}")
    if not chains:
        check.fail(f"{path} holds no chain")
    return chains


def read_instances(path):
    # Read cell instances of a flat netlist as (cell, name, {pin: net}), bus pins bit by bit
    text = Path(path).read_text()
    buses = {}
    declaration = re.compile(r"^\s*(?:input|output|wire)\s+\[(\d+):(\d+)\]\s+(\S+)\s*;", re.MULTILINE)
    for high, low, name in declaration.findall(text):
        buses[name] = (int(high), int(low))
    instances = []
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    scalar = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")
    concatenation = re.compile(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", re.DOTALL)
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in scalar.findall(body):
            net = net.strip().lstrip("\\")
            if net in buses:
                high, low = buses[net]
                for offset, bit in enumerate(range(high, low - 1, -1) if high >= low else range(high, low + 1)):
                    pins[f"{pin}[{abs(high - low) - offset}]"] = f"{net}[{bit}]"
            else:
                pins[pin] = net
        for pin, members in concatenation.findall(body):
            nets = [member.strip().lstrip("\\") for member in members.split(",")]
            for offset, net in enumerate(nets):
                pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
        instances.append((cell, name.lstrip("\\"), pins))
    aliases = {}
    for target, source in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", text, re.MULTILINE):
        aliases[target.strip().lstrip("\\")] = source.strip().lstrip("\\")
    return instances, aliases, buses


def period_ns(check, clock):
    # Read a clock's period from design.json
    for entry in DESIGN["clocks"]:
        if entry["port"] == clock:
            return float(entry["period_ns"])
    check.fail(f"design.json gives no period for {clock}")
