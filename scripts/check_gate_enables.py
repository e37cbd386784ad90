#!/usr/bin/env python3
# Clock-gate enable check

import argparse
import os
import re
import sys

# Gates that keep a same-cycle enable, each with its reason
KEPT = {
    "u_intake.u_beat_gate.u_cell": "stores a destination beat in its handshake cycle",
    "u_intake.g_slot[*].u_header_gate.u_cell": "stores a header in its handshake cycle",
    "u_intake.g_slot[*].u_progress_gate.u_cell": "loads a header's first values in its handshake cycle",
    "u_apb_bridge.hold_gate.u_cell": "takes the APB command in its setup phase",
    "u_apb_bridge.response_gate.u_cell": "answers at once a setup phase that the core can't take",
}

GATE_CELL = "sg13g2_slgcp_1"
FLOP_CELL = re.compile(r"^sg13g2_s?df\w*$")
TIE_CELL = re.compile(r"^sg13g2_tie\w*$")


def verdict(passed, message):
    print(f"check_gate_enables: {message}")
    print(f"check_gate_enables: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


def matches(pattern, name):
    """Match an instance name against a pattern whose * stands for one index."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", r"[^.\]]*"), name) is not None


def net_name(text):
    """Return a net reference without escapes and blanks."""
    return text.replace("\\", "").replace(" ", "")


def read_pin_directions(liberty):
    """Return the output pins of every cell in a Liberty file."""
    outputs = {}
    cell = None
    pin = None
    with open(liberty) as library:
        for line in library:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs[cell] = set()
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    """Return the cell instances and the single-bit assigns of a flat netlist."""
    with open(path) as netlist:
        text = netlist.read()
    if "endmodule" not in text:
        raise ValueError(f"{path} has no complete module")

    # Collect instances with their pin connections
    cells = []
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", match.group(3)):
            pins[pin.group(1)] = net_name(pin.group(2))
        cells.append((match.group(1), net_name(match.group(2)), pins))

    # Collect plain renames
    aliases = {}
    for match in re.finditer(r"^\s*assign\s+([^=;]+?)\s*=\s*([^;]+?)\s*;", text, re.M):
        left = net_name(match.group(1))
        right = net_name(match.group(2))
        if "{" not in left and "{" not in right:
            aliases[left] = right
    return cells, aliases


parser = argparse.ArgumentParser(description="Check that every clock gate's enable comes straight from a flop")
parser.add_argument("netlist", nargs="?", default="build/barreleye_rc/1_synth.v")
parser.add_argument("--liberty", default=os.path.join(
    os.environ.get("PDK_ROOT", "/nonexistent"),
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
arguments = parser.parse_args()

try:
    # Read the kit's pin directions and the netlist
    print(f"check_gate_enables: reading {arguments.liberty}")
    outputs = read_pin_directions(arguments.liberty)
    if GATE_CELL not in outputs or not outputs[GATE_CELL]:
        verdict(False, f"{GATE_CELL} not found in {arguments.liberty}")
    print(f"check_gate_enables: reading {arguments.netlist}")
    cells, aliases = read_netlist(arguments.netlist)
except (OSError, ValueError) as error:
    verdict(False, f"can't read the inputs: {error}")

# Index the driver of every net
drivers = {}
for kind, name, pins in cells:
    for pin, net in pins.items():
        if pin in outputs.get(kind, ()):
            drivers[net] = (kind, name, pin, pins)


def driver_of(net):
    """Follow renames to the cell output that drives a net."""
    seen = set()
    while net not in drivers and net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return drivers.get(net)


# Find the clocks below each gate
gates = [(name, pins) for kind, name, pins in cells if kind == GATE_CELL]
if not gates:
    verdict(False, f"no {GATE_CELL} in {arguments.netlist}")
gate_by_clock = {}
for name, pins in gates:
    gate_by_clock.setdefault(pins.get("CLK"), []).append(name)
below = {}
for name, pins in gates:
    clocks = set()
    pending = [pins.get("GCLK")]
    while pending:
        clock = pending.pop()
        if clock in clocks:
            continue
        clocks.add(clock)
        for other in gate_by_clock.get(clock, []):
            pending.append(dict(gates)[other].get("GCLK"))
    below[name] = clocks

# Judge each gate's enable
failures = []
kept = []
registered = 0
unreset = []
kept_used = {pattern: 0 for pattern in KEPT}
for name, pins in sorted(gates):
    pattern = next((pattern for pattern in KEPT if matches(pattern, name)), None)
    if pattern:
        kept_used[pattern] += 1
        kept.append(f"{name} ({KEPT[pattern]})")
        continue
    enable = pins.get("GATE")
    if pins.get("SCE") != "test_mode":
        failures.append(f"{name}: SCE is {pins.get('SCE')}, not test_mode")
    source = driver_of(enable) if enable else None
    if source is None:
        failures.append(f"{name}: GATE net {enable} has no cell driver")
        continue
    kind, driver, pin, driver_pins = source
    if not FLOP_CELL.match(kind) or pin != "Q":
        failures.append(f"{name}: GATE driven by {kind} {driver}.{pin}, not a flop's Q")
        continue
    if driver_pins.get("CLK") in below[name]:
        failures.append(f"{name}: enable flop {driver} runs on the gate's own clock {driver_pins.get('CLK')}")
        continue
    reset = driver_of(driver_pins.get("RESET_B", ""))
    if reset is None or TIE_CELL.match(reset[0]):
        unreset.append(driver)
    registered += 1

# Report
for line in kept:
    print(f"check_gate_enables: kept {line}")
for line in failures:
    print(f"check_gate_enables: fail {line}")
for pattern, count in kept_used.items():
    if count == 0:
        failures.append(f"kept pattern {pattern} matches no gate")
        print(f"check_gate_enables: fail kept pattern {pattern} matches no gate")
print(f"check_gate_enables: {len(unreset)} enable flops without a reset: {' '.join(sorted(unreset)) or 'none'}")
verdict(not failures, f"{len(gates)} gates, {registered} driven by a flop, {len(kept)} kept, {len(failures)} failing")
