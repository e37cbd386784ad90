# barreleye_rc ECO patch

import argparse
import fnmatch
import json
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

start = time.time()
sys.setrecursionlimit(100000)


def progress(message):
    print(f"eco_patch: {message} ({time.time() - start:.0f} s)", flush=True)


def fail(message):
    print(f"eco_patch: FAIL {message}", flush=True)
    sys.exit(1)


# Read arguments
parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="connectivity of the routed database")
parser.add_argument("--revised", required=True, help="connectivity of the revised synthesized netlist")
parser.add_argument("--liberty", required=True)
parser.add_argument("--chains", required=True, help="scan chains of the base")
parser.add_argument("--chains-out", required=True, help="scan chains with the new flops")
parser.add_argument("--out", required=True, help="patch for eco.tcl")
parser.add_argument("--work", required=True, help="folder for the patch logic and its synthesis")
parser.add_argument("--dont-use", default="", help="cells kept out of mapping")
parser.add_argument("--ignore-ports", default="scan_out*", help="output ports left out of the comparison")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--max-fanout", type=int, default=8)
parser.add_argument("--buffer", default="sg13g2_buf_2", help="buffer for base nets at the fanout limit")
parser.add_argument("--patterns", type=int, default=8192)
parser.add_argument("--prove-seconds", type=int, default=60)
arguments = parser.parse_args()
for path in (arguments.base, arguments.revised, arguments.liberty, arguments.chains):
    if not os.path.isfile(path):
        fail(f"{path} not found")
os.makedirs(arguments.work, exist_ok=True)

# Parse cell functions from Liberty
# Groups under test_cell describe a scan flop's functional view again and are skipped.
cells = {}
with open(arguments.liberty) as lines:
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    skip_depth = None
    for line in lines:
        text = line.strip()
        match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if match and cell is None:
            cell = {"name": match.group(1), "functions": {}, "sequential": False}
            cells[cell["name"]] = cell
            cell_depth = depth
        elif cell is not None and skip_depth is None:
            if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text):
                cell["sequential"] = True
            if re.match(r"test_cell\s*\(", text):
                skip_depth = depth
            match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
            if match:
                pin = match.group(1)
                pin_depth = depth
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
            if match and pin is not None:
                cell["functions"][pin] = match.group(1)
        depth += text.count("{") - text.count("}")
        if skip_depth is not None and depth <= skip_depth:
            skip_depth = None
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
if not cells:
    fail(f"no cells in {arguments.liberty}")


# Turn a Liberty function into a tree
# Operators by precedence: ! and postfix ', then ^, then * & or a space, then + |.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'^*&+|()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    return disjunction()


def function_inputs(tree, found):
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_inputs(child, found)
    return found


def python_code(tree):
    kind = tree[0]
    if kind == "pin":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_code(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_code(tree[1])} {operator} {python_code(tree[2])})"


def smt_code(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_code(tree[1], names)})"
    return f"({kind} {smt_code(tree[1], names)} {smt_code(tree[2], names)})"


def verilog_code(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_code(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_code(tree[1], names)} {operator} {verilog_code(tree[2], names)})"


# Classify the masters
# A combinational master has one output function, and a buffer's function is its input alone.
library = {}
for name, cell in cells.items():
    entry = {"kind": "other"}
    if cell["sequential"]:
        entry = {"kind": "stop"}
    elif len(cell["functions"]) == 1:
        output, text = next(iter(cell["functions"].items()))
        tree = parse_function(text)
        inputs = sorted(function_inputs(tree, set()))
        if tree[0] == "const":
            entry = {"kind": "tie", "output": output, "value": tree[1]}
        else:
            entry = {"kind": "logic", "output": output, "inputs": inputs, "tree": tree,
                     "code": compile(python_code(tree), name, "eval"), "buffer": tree == ("pin", inputs[0])}
    library[name] = entry


def kind_of(master):
    if master.startswith("RM_"):
        return "stop"
    return library.get(master, {"kind": "other"})["kind"]


# Read a connectivity dump
class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        current = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if words[0] == "inst":
                    current = {"name": words[1], "master": words[2], "x": int(words[3]), "y": int(words[4]),
                               "status": words[5], "pins": {}, "directions": {}}
                    self.instances[words[1]] = current
                elif words[0] == "pin":
                    pin, direction, net = words[1], words[2], words[3]
                    current["pins"][pin] = net
                    current["directions"][pin] = direction
                    if direction == "OUTPUT":
                        self.driver[net] = ("inst", current["name"], pin)
                    else:
                        self.loads[net].append(("inst", current["name"], pin))
                elif words[0] == "port":
                    name, direction, net = words[1], words[2], words[3]
                    self.ports[name] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = ("port", name, None)
                    else:
                        self.loads[net].append(("port", name, None))

        # Key stop points by name
        # A flop keeps its register name through the flow. The few that synthesis leaves with numbered names are
        # keyed by the net on their output instead, since the numbers change from one synthesis to the next.
        self.key = {}
        for name, instance in self.instances.items():
            key = name
            if re.fullmatch(r"_\d+_", name):
                outputs = [net for pin, net in instance["pins"].items() if instance["directions"][pin] == "OUTPUT"]
                key = "net:" + ",".join(sorted(outputs))
            self.key[name] = key
        self.by_key = {key: name for name, key in self.key.items()}

    def kind(self, name):
        return kind_of(self.instances[name]["master"])

    def stop_key(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return "undriven:" + net
        if driver[0] == "port":
            return "port:" + driver[1]
        return f"out:{self.key[driver[1]]}/{driver[2]}"

    def logic_driver(self, net):
        driver = self.driver.get(net)
        if driver is None or driver[0] != "inst":
            return None
        instance = self.instances[driver[1]]
        if kind_of(instance["master"]) in ("logic", "tie"):
            return instance
        return None


progress("reading the connectivity")
base = Netlist(arguments.base)
revised = Netlist(arguments.revised)
progress(f"base {len(base.instances)} instances, revised {len(revised.instances)} instances")

# Simulate both netlists on random words
# Stop points (ports and the outputs of flops, latches, clock gates and macros) take the same random word in
# both netlists when their names match. The words are seeded by name, so the patch is the same on every run.
width = arguments.patterns
mask = (1 << width) - 1


def random_word(key):
    return random.Random(key).getrandbits(width)


def topological(netlist, roots, stop):
    order = []
    state = {}
    for root in roots:
        stack = [root]
        while stack:
            net = stack[-1]
            if state.get(net) == 2:
                stack.pop()
                continue
            instance = None if stop(net) else netlist.logic_driver(net)
            if instance is None:
                state[net] = 2
                stack.pop()
                continue
            entry = library[instance["master"]]
            sources = [instance["pins"][pin] for pin in entry.get("inputs", []) if pin in instance["pins"]]
            pending = [source for source in sources if state.get(source) != 2]
            if state.get(net) == 1 or not pending:
                state[net] = 2
                order.append(net)
                stack.pop()
                continue
            state[net] = 1
            stack.extend(pending)
    return order


def evaluate(netlist, order, values, width_mask):
    for net in order:
        instance = netlist.logic_driver(net)
        entry = library[instance["master"]]
        if entry["kind"] == "tie":
            values[net] = width_mask if entry["value"] else 0
            continue
        inputs = {pin: values.get(instance["pins"].get(pin), 0) for pin in entry["inputs"]}
        values[net] = eval(entry["code"], {"M": width_mask, "v": inputs})


def simulate(netlist):
    values = {}
    for net in list(netlist.driver) + list(netlist.loads):
        if net not in values and netlist.logic_driver(net) is None:
            values[net] = random_word(netlist.stop_key(net))
    evaluate(netlist, topological(netlist, list(netlist.driver), lambda net: False), values, mask)
    return values


base_values = simulate(base)
revised_values = simulate(revised)
progress(f"simulated both netlists on {width} patterns")


# List endpoints
# Inputs of stop points and output ports, each keyed by the stop point's name and pin.
def endpoints(netlist):
    found = {}
    for name, instance in netlist.instances.items():
        if netlist.kind(name) != "stop":
            continue
        for pin, net in instance["pins"].items():
            if instance["directions"][pin] != "OUTPUT":
                found[(netlist.key[name], pin)] = net
    for name, (direction, net) in netlist.ports.items():
        if direction != "INPUT" and not any(fnmatch.fnmatchcase(name, pattern)
                                            for pattern in arguments.ignore_ports.split()):
            found[("port", name)] = net
    return found


base_endpoints = endpoints(base)
revised_endpoints = endpoints(revised)
new_stops = sorted(key for key, name in revised.by_key.items() if key not in base.by_key and revised.kind(name) == "stop")
lost_stops = sorted(key for key, name in base.by_key.items() if key not in revised.by_key and base.kind(name) == "stop")
changed = []
for endpoint, net in sorted(revised_endpoints.items()):
    if endpoint[0] in new_stops:
        continue
    if endpoint not in base_endpoints:
        fail(f"endpoint {endpoint[0]}/{endpoint[1]} of the revised netlist is not in the base")
    if base_values[base_endpoints[endpoint]] != revised_values[net]:
        changed.append(endpoint)
progress(f"{len(new_stops)} new flops, {len(lost_stops)} base flops gone, {len(changed)} changed endpoints")
for key in new_stops:
    progress(f"  new {key} ({revised.instances[revised.by_key[key]]['master']})")
for endpoint in changed:
    progress(f"  changed {endpoint[0]}/{endpoint[1]}")
if lost_stops:
    fail(f"the revision removes flops ({' '.join(lost_stops[:5])}), which this patch does not handle")
for endpoint in changed:
    if endpoint[0] == "port":
        fail(f"output port {endpoint[1]} changed, which this patch does not handle")


# Group base nets by function
# Nets joined by buffers share a root, and any of them can feed a new load.
base_root = {}


def root_of(net):
    seen = []
    while net not in base_root:
        seen.append(net)
        instance = base.logic_driver(net)
        if instance is None or not library[instance["master"]].get("buffer"):
            break
        source = instance["pins"].get(library[instance["master"]]["inputs"][0])
        if source is None:
            break
        net = source
    root = base_root.get(net, net)
    for item in seen:
        base_root[item] = root
    return root


family = defaultdict(list)
by_value = defaultdict(set)
for net, value in base_values.items():
    root = root_of(net)
    family[root].append(net)
    if value not in (0, mask):
        by_value[value].add(root)


# Prove with z3
# Cones are written back to stop points, which share one variable per name across both netlists. Nets
# named in cuts are taken as free variables too. The answer is sat (with a model), unsat or unknown.
class Query:
    def __init__(self):
        self.lines = []
        self.variables = {}
        self.names = {}

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = f"s{len(self.variables)}"
            self.lines.append(f"(declare-const {self.variables[key]} Bool)")
        return self.variables[key]

    def net(self, netlist, prefix, net, substitute=None, cut=None):
        substitute = substitute or {}
        cut = cut or {}
        names = self.names.setdefault(prefix, {})
        stack = [net]
        while stack:
            current = stack.pop()
            if current in names:
                continue
            if current in substitute:
                names[current] = "true" if substitute[current] else "false"
                continue
            if current in cut:
                names[current] = self.variable(cut[current])
                continue
            instance = netlist.logic_driver(current)
            if instance is None:
                names[current] = self.variable(netlist.stop_key(current))
                continue
            entry = library[instance["master"]]
            if entry["kind"] == "tie":
                names[current] = "true" if entry["value"] else "false"
                continue
            sources = [instance["pins"][pin] for pin in entry["inputs"] if pin in instance["pins"]]
            missing = [source for source in sources if source not in names]
            if missing:
                stack.append(current)
                stack.extend(missing)
                continue
            pins = {pin: names.get(instance["pins"].get(pin), "false") for pin in entry["inputs"]}
            name = f"{prefix}{len(names)}"
            names[current] = name
            self.lines.append(f"(define-fun {name} () Bool {smt_code(entry['tree'], pins)})")
        return names[net]

    def check(self, assertion, terms=()):
        text = "\n".join(self.lines + [f"(assert {assertion})", "(check-sat)"])
        if terms:
            text += f"\n(get-value ({' '.join(terms)}))"
        try:
            result = subprocess.run(["z3", "-in", f"-T:{arguments.prove_seconds}"], input=text + "\n",
                                    capture_output=True, text=True, timeout=arguments.prove_seconds + 30)
        except (subprocess.TimeoutExpired, FileNotFoundError):
            return "unknown", {}
        output = result.stdout.split("\n", 1)
        answer = output[0].strip()
        model = {}
        if answer == "sat" and len(output) > 1:
            found = dict(re.findall(r"\(([\w]+) (true|false)\)", output[1]))
            model = {term: found.get(term) == "true" for term in terms}
        return answer if answer in ("sat", "unsat") else "unknown", model


proof_count = {"unsat": 0, "sat": 0, "unknown": 0}


def prove(query, assertion, terms=()):
    answer, model = query.check(assertion, terms)
    proof_count[answer] += 1
    return answer, model


# Match revised nets to base nets
# A revised net is taken from the base where a base net has the same random word and z3 proves the two equal.
match_cache = {}


def base_match(net):
    if net in match_cache:
        return match_cache[net]
    match_cache[net] = None
    for root in sorted(by_value.get(revised_values[net], ())):
        query = Query()
        left = query.net(revised, "r", net)
        right = query.net(base, "b", root)
        if prove(query, f"(distinct {left} {right})")[0] == "unsat":
            match_cache[net] = root
            break
    return match_cache[net]


# Cut the revised cone of an endpoint
# The cone stops at stop points and constants, and with reuse also at nets that the base already has.
# These are its leaves. With root, the endpoint's own net may be a base net too: a new flop's input that the
# base already computes, such as its reset, is taken from the base. Run 17's revision built the threshold
# register's reset again, a copy of the base's test-mode reset multiplexer on the synchronizer's output
# (eco_cell_100), which loaded that output with a third pin and 30 fF more and left recovery at -0.048 ns
# on the reset pins of u_registers.counter[1] at slow (base +0.304 ns).
def revised_cone(net, reuse, root=False):
    leaves = {}
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        instance = revised.logic_driver(current)
        if instance is None:
            key = revised.stop_key(current)
            leaves[current] = ("new", key) if key.split(":", 1)[1].rsplit("/", 1)[0] in new_stops else ("stop", key)
            continue
        entry = library[instance["master"]]
        if entry["kind"] == "tie":
            continue
        if reuse and (current != net or root) and not entry["buffer"]:
            root = base_match(current)
            if root is not None:
                leaves[current] = ("base", root)
                continue
        stack.extend(instance["pins"][pin] for pin in entry["inputs"] if pin in instance["pins"])
    return leaves


# Pick the form of each change
# A changed endpoint keeps its base net f where the new function is f AND h or f OR h, and only h is built.
# Leaves of h that the change does not need are tied to a constant, one at a time, while h still equals
# the new function wherever f does not decide it. Random words screen each step, and z3 confirms the result;
# a counterexample joins the words and the search runs again.
def cone_value(order, leaf_words, substitute, width_mask):
    values = dict(leaf_words)
    for net, value in substitute.items():
        values[net] = width_mask if value else 0
    evaluate(revised, [net for net in order if net not in substitute], values, width_mask)
    return values


def reduce_leaves(net, old, form, leaves):
    order = topological(revised, [net], lambda item: item in leaves)
    leaf_words = {leaf: revised_values[leaf] for leaf in leaves}
    old_word = base_values[old]
    new_word = revised_values[net]
    extra_leaves = {leaf: 0 for leaf in leaves}
    extra_old = 0
    extra_new = 0
    extra_width = 0
    candidates = sorted(leaf for leaf, (kind, key) in leaves.items() if kind != "new")
    while True:
        substitute = {}
        for leaf in candidates:
            for constant in (1, 0):
                trial = dict(substitute)
                trial[leaf] = constant
                word = cone_value(order, leaf_words, trial, mask)[net]
                care = old_word if form == "and" else mask ^ old_word
                if (word ^ new_word) & care:
                    continue
                if extra_width:
                    extra_mask = (1 << extra_width) - 1
                    word = cone_value(order, extra_leaves, trial, extra_mask)[net]
                    care = extra_old if form == "and" else extra_mask ^ extra_old
                    if (word ^ extra_new) & care:
                        continue
                substitute = trial
                break
        query = Query()
        cut = {leaf: "base:" + key if kind == "base" else revised.stop_key(leaf) for leaf, (kind, key) in leaves.items()}
        reduced = query.net(revised, "h", net, substitute=substitute, cut=cut)
        full = query.net(revised, "r", net)
        old_term = query.net(base, "b", old)
        for leaf, (kind, key) in leaves.items():
            if kind == "base":
                query.lines.append(f"(assert (= {query.variable(cut[leaf])} {query.net(base, 'b', key)}))")
        guard = old_term if form == "and" else f"(not {old_term})"
        leaf_terms = {leaf: query.variable(cut[leaf]) for leaf in leaves}
        answer, model = prove(query, f"(and {guard} (distinct {reduced} {full}))",
                              [old_term, full] + sorted(set(leaf_terms.values())))
        if answer == "unsat":
            return substitute
        if answer == "unknown" or extra_width >= 64:
            return {}

        # Add the counterexample to the words
        bit = 1 << extra_width
        for leaf, term in leaf_terms.items():
            if model.get(term):
                extra_leaves[leaf] |= bit
        if model.get(old_term):
            extra_old |= bit
        if model.get(full):
            extra_new |= bit
        extra_width += 1


# Cut each cone twice
# Once at base nets of the same function and once at stop points alone. The cut that keeps fewer leaves
# is taken: a base net reused as a leaf saves its logic, but hides from mapping how it relates to the others.
# New flops are clocked from a leaf of the base tree, chosen later, so their clock pins are left out here.
plans = []
for endpoint in changed + [(key, pin) for key in new_stops for pin in revised.instances[revised.by_key[key]]["pins"]
                           if revised.instances[revised.by_key[key]]["directions"][pin] != "OUTPUT" and pin != "CLK"]:
    net = revised_endpoints[endpoint]
    leaves = revised_cone(net, True, root=endpoint[0] in new_stops)
    plan = {"endpoint": endpoint, "net": net, "leaves": leaves, "form": "replace", "substitute": {}}
    plans.append(plan)
    if endpoint[0] in new_stops:
        continue
    old = base_endpoints[endpoint]
    query = Query()
    new_term = query.net(revised, "r", net)
    old_term = query.net(base, "b", old)
    if prove(query, f"(and {new_term} (not {old_term}))")[0] == "unsat":
        plan["form"] = "and"
    else:
        query = Query()
        new_term = query.net(revised, "r", net)
        old_term = query.net(base, "b", old)
        if prove(query, f"(and {old_term} (not {new_term}))")[0] == "unsat":
            plan["form"] = "or"
    if plan["form"] == "replace":
        continue
    plan["substitute"] = reduce_leaves(net, old, plan["form"], leaves)
    stop_leaves = revised_cone(net, False)
    stop_substitute = reduce_leaves(net, old, plan["form"], stop_leaves)
    if len(stop_leaves) - len(stop_substitute) <= len(leaves) - len(plan["substitute"]):
        plan["leaves"] = stop_leaves
        plan["substitute"] = stop_substitute
    kept = len(plan["leaves"]) - len(plan["substitute"])
    progress(f"  {endpoint[0]}/{endpoint[1]}: {plan['form']}, {kept} of {len(plan['leaves'])} leaves kept")
progress(f"z3: {proof_count['unsat']} proved, {proof_count['sat']} refuted, {proof_count['unknown']} undecided")

# Write the patch logic
# Every h goes into one module, so that logic mapping shares what the endpoints have in common.
inputs = {}
lines = []
outputs = []
for index, plan in enumerate(plans):
    net = plan["net"]
    names = {}
    for leaf, (kind, key) in plan["leaves"].items():
        if leaf in plan["substitute"]:
            names[leaf] = f"1'b{plan['substitute'][leaf]}"
        else:
            source = ("base", key) if kind == "base" else (kind, key)
            if source not in inputs:
                inputs[source] = f"leaf_{len(inputs)}"
            names[leaf] = inputs[source]
    order = topological(revised, [net], lambda item: item in plan["leaves"])
    for current in order:
        instance = revised.logic_driver(current)
        entry = library[instance["master"]]
        if entry["kind"] == "tie":
            names[current] = f"1'b{entry['value']}"
            continue
        names[current] = f"n{index}_{len(names)}"
        pins = {pin: names.get(instance["pins"].get(pin), "1'b0") for pin in entry["inputs"]}
        lines.append(f"  wire {names[current]} = {verilog_code(entry['tree'], pins)};")
    output = f"out_{index}"
    outputs.append(output)
    if plan["form"] == "replace":
        lines.append(f"  assign {output} = {names.get(net, '1bx')};")
    else:
        old = f"old_{index}"
        inputs[("old", index)] = old
        operator = "&" if plan["form"] == "and" else "|"
        lines.append(f"  assign {output} = {old} {operator} {names[net]};")
source_file = os.path.join(arguments.work, "eco_logic.v")
with open(source_file, "w") as channel:
    channel.write("// Generated by flow/barreleye_rc/eco_patch.py\n")
    ports = list(inputs.values()) + outputs
    channel.write(f"module eco_logic ({', '.join(ports)});\n")
    for name in inputs.values():
        channel.write(f"  input {name};\n")
    for name in outputs:
        channel.write(f"  output {name};\n")
    channel.write("\n".join(lines) + "\n")
    channel.write("endmodule\n")
progress(f"patch logic: {len(inputs)} inputs, {len(outputs)} outputs, {len(lines)} lines in {source_file}")

# Map the patch logic
# An area script maps the patch logic of the protection-reserve revision to 115 cells, where the default
# script of logic mapping gives 137.
mapped_file = os.path.join(arguments.work, "eco_logic.json")
dont_use = " ".join(f"-dont_use {cell}" for cell in arguments.dont_use.split())
script = "; ".join([
    f"read_liberty -lib {arguments.liberty}",
    f"read_verilog {source_file}",
    "synth -top eco_logic -flatten",
    f"abc -liberty {arguments.liberty} {dont_use} -script +strash;dc2;rewrite;refactor;balance;rewrite,-z;"
    "refactor,-z;rewrite,-z;balance;&get,-n;&dch,-f;&nf,-a,-R,1000;&put",
    "opt_clean -purge",
    f"hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO",
    "opt_clean -purge",
    f"tee -o {os.path.join(arguments.work, 'eco_logic_stat.txt')} stat",
    f"write_json {mapped_file}",
])
result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
if result.returncode != 0:
    print(result.stdout[-3000:], result.stderr[-3000:])
    fail("synthesis of the patch logic failed")
with open(mapped_file) as channel:
    mapped = json.load(channel)["modules"]["eco_logic"]
progress(f"patch logic mapped to {len(mapped['cells'])} cells")
foreign = sorted({cell["type"] for cell in mapped["cells"].values() if cell["type"] not in library})
if foreign:
    fail(f"the mapped patch logic holds cells outside the library: {' '.join(foreign)}")

# Name the nets of the mapped logic
# Input bits take the base nets (or the new flops' outputs), output bits go to their endpoints, and the
# remaining bits become new nets.
new_nets = []
new_flops = {}
for key in new_stops:
    name = revised.by_key[key]
    instance = revised.instances[name]
    master = re.sub(r"^sg13g2_", "sg13g2_s", instance["master"])
    if master not in library:
        fail(f"no scan flop for {instance['master']}")
    flop = {"name": name, "master": master, "pins": {}, "outputs": {}}
    for pin, net in instance["pins"].items():
        if instance["directions"][pin] == "OUTPUT":
            output = net if not re.fullmatch(r"_\d+_", net) and net not in base.driver else f"eco_{len(new_nets)}_q"
            new_nets.append(output)
            flop["outputs"][pin] = output
    new_flops[key] = flop


def source_net(source):
    kind, key = source
    if kind == "base":
        return key
    stop, pin = key.split(":", 1)[1].rsplit("/", 1) if key.startswith("out:") else (None, None)
    if kind == "new":
        return new_flops[stop]["outputs"][pin]
    if key.startswith("port:"):
        return base.ports[key[5:]][1]
    if key.startswith("out:"):
        return base.instances[base.by_key[stop]]["pins"][pin]
    fail(f"leaf {key} has no base net")


bit_net = {}
leaf_of = {name: source for source, name in inputs.items()}
for name, port in mapped["ports"].items():
    if port["direction"] == "input":
        source = leaf_of[name]
        if source[0] == "old":
            bit_net[port["bits"][0]] = ("old", base_endpoints[plans[source[1]]["endpoint"]])
        else:
            bit_net[port["bits"][0]] = ("new" if source[0] == "new" else "leaf", source_net(source))
for cell in mapped["cells"].values():
    for pin, bits in cell["connections"].items():
        if cell["port_directions"][pin] == "output" and bits[0] not in bit_net:
            bit_net[bits[0]] = ("new", f"eco_{len(new_nets)}")
            new_nets.append(bit_net[bits[0]][1])

# List the new cells and their loads
new_cells = {}
loads_on = defaultdict(list)
for index, (name, cell) in enumerate(sorted(mapped["cells"].items())):
    cell_name = f"eco_cell_{index}"
    pins = {}
    for pin, bits in cell["connections"].items():
        if isinstance(bits[0], str):
            fail(f"mapped cell {name} has a constant on {pin}")
        pins[pin] = bit_net[bits[0]]
    new_cells[cell_name] = {"master": cell["type"], "pins": pins,
                            "directions": {pin: cell["port_directions"][pin] for pin in pins}}
endpoint_net = {}
for index, plan in enumerate(plans):
    bit = mapped["ports"][f"out_{index}"]["bits"][0]
    if isinstance(bit, str):
        fail(f"{plan['endpoint'][0]}/{plan['endpoint'][1]} is constant, which needs a tie cell")
    endpoint_net[plan["endpoint"]] = bit_net[bit]
progress(f"{len(new_cells)} logic cells and {len(new_flops)} flops to add")

# Sweep the dead base logic
# An endpoint that takes a replaced function leaves its old net one load short. Logic whose outputs have no
# loads left is removed, back through its inputs, except where the new logic reads the same function.
load_count = {net: len(loads) for net, loads in base.loads.items()}
kept = set()
for cell in new_cells.values():
    for pin, (kind, net) in cell["pins"].items():
        if kind == "old":
            load_count[net] += 1
        elif kind == "leaf":
            kept.update(family[root_of(net)])
for plan in plans:
    kind, net = endpoint_net[plan["endpoint"]]
    if kind == "leaf":
        kept.update(family[root_of(net)])
removed = set()
work = []
for plan in plans:
    if plan["endpoint"][0] not in new_stops:
        old = base_endpoints[plan["endpoint"]]
        load_count[old] -= 1
        work.append(old)
while work:
    net = work.pop()
    if load_count.get(net, 0) > 0 or net in kept or any(port_net == net for direction, port_net in base.ports.values()):
        continue
    instance = base.logic_driver(net)
    if instance is None or instance["name"] in removed:
        continue
    removed.add(instance["name"])
    for pin, source in instance["pins"].items():
        if instance["directions"][pin] != "OUTPUT":
            load_count[source] -= 1
            work.append(source)
progress(f"{len(removed)} base cells left without loads")


# Place the new cells
# Each new cell goes to the mean of the points that it connects to: the pins of base instances on its new
# nets, and the nearest pin of each base net that it reads, repeated until the points settle.
extra_points = {}


def net_points(net):
    if net in extra_points:
        return extra_points[net]
    points = [(base.instances[name]["x"], base.instances[name]["y"]) for kind, name, pin in base.loads.get(net, [])
              if kind == "inst"]
    driver = base.driver.get(net)
    if driver is not None and driver[0] == "inst":
        points.append((base.instances[driver[1]]["x"], base.instances[driver[1]]["y"]))
    return points


def nearest(points, point):
    return min(points, key=lambda item: abs(item[0] - point[0]) + abs(item[1] - point[1]))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


family_points = {}


def family_point(net, point):
    root = root_of(net)
    if root not in family_points:
        family_points[root] = [item for member in family[root] for item in net_points(member)] or [(0, 0)]
    points = family_points[root]
    if point is None:
        return points[len(points) // 2]
    return nearest(points, point)


movable = {name: dict(cell["pins"]) for name, cell in new_cells.items()}
for key, flop in new_flops.items():
    pins = {pin: ("new", net) for pin, net in flop["outputs"].items()}
    for plan in plans:
        if plan["endpoint"][0] == key:
            pins[plan["endpoint"][1]] = endpoint_net[plan["endpoint"]]
    movable[flop["name"]] = pins
fixed_on = defaultdict(list)
for plan in plans:
    if plan["endpoint"][0] not in new_stops:
        instance = base.instances[base.by_key[plan["endpoint"][0]]]
        fixed_on[endpoint_net[plan["endpoint"]][1]].append((instance["x"], instance["y"]))
position = {name: None for name in movable}
members = defaultdict(list)
for name, pins in movable.items():
    for pin, (kind, net) in pins.items():
        if kind == "new":
            members[net].append(name)


def settle(names):
    for round_index in range(40):
        for name in names:
            points = []
            for pin, (kind, net) in movable[name].items():
                if kind == "leaf":
                    points.append(family_point(net, position[name]))
                elif kind == "old":
                    points.append(nearest(net_points(net) or [(0, 0)], position[name] or (0, 0)))
                else:
                    others = [position[other] for other in members[net] if other != name and position[other] is not None]
                    others += fixed_on.get(net, [])
                    if others:
                        points.append((sum(item[0] for item in others) / len(others),
                                       sum(item[1] for item in others) / len(others)))
            if points:
                position[name] = (sum(item[0] for item in points) / len(points),
                                  sum(item[1] for item in points) / len(points))
    unplaced = [name for name in names if position[name] is None]
    if unplaced:
        fail(f"no position for {' '.join(unplaced[:5])}")


settle(sorted(movable))


# Clock the new flops from leaves of the base tree
# A leaf is a net of the flop's clock that drives only flops: no clock gate, latch or macro. The nearest leaf
# below the fanout limit is taken, and the flop moves beside that leaf's loads, so that its clock stub stays
# short and the new logic settles around it. Run 16's revision took nets that drive clock gates too, and its
# new u_registers.threshold_pending landed on delaynet_49_clk, a net of the tree that drives three clock
# gates 0.8 ns ahead of the flops' mean arrival: core skew rose from 0.639 to 1.204 ns at slow, and its scan
# path missed hold by 0.044 ns at fast (eco/README.rst).
connections = []


def is_flop(name):
    master = base.instances[name]["master"]
    return base.kind(name) == "stop" and not master.startswith("RM_") and "lgcp" not in master and \
        "dll" not in master and "dlh" not in master


def clock_port(net):
    root = root_of(net)
    driver = base.driver.get(root)
    while driver is not None and driver[0] == "inst":
        instance = base.instances[driver[1]]
        if "CLK" not in instance["pins"]:
            return None
        root = root_of(instance["pins"]["CLK"])
        driver = base.driver.get(root)
    return driver[1] if driver is not None else None


for key, flop in sorted(new_flops.items()):
    clock_value = revised_values[revised.instances[revised.by_key[key]]["pins"]["CLK"]]
    leaves = []
    for net, value in base_values.items():
        if value != clock_value or not base.loads.get(net) or load_count.get(net, 0) >= arguments.max_fanout:
            continue
        if all(kind == "inst" and is_flop(name) for kind, name, pin in base.loads[net]):
            leaves.append((distance(nearest(net_points(net), position[flop["name"]]), position[flop["name"]]), net))
    if not leaves:
        fail(f"no clock leaf with a free load for {flop['name']}")
    away, leaf = min(leaves)
    load_count[leaf] = load_count.get(leaf, 0) + 1
    connections.append((flop["name"], "CLK", leaf))
    flop["clock"] = clock_port(leaf)
    sinks = [(base.instances[name]["x"], base.instances[name]["y"]) for kind, name, pin in base.loads[leaf]]
    position[flop["name"]] = (sum(item[0] for item in sinks) / len(sinks), sum(item[1] for item in sinks) / len(sinks))
    progress(f"  {flop['name']} on clock leaf {leaf} of {flop['clock']}, {away / 1000:.0f} um from its first place")
settle(sorted(new_cells))


# Pick the base net for each new load
# A base function may stand on several nets joined by buffers. Each new load takes the nearest of them that is
# below the fanout limit. Where all are full, a new buffer takes over the nearest base load of the nearest
# net, so that the base net keeps its load count, and the new loads join the buffer.
buffers = {}


def pick(net, point):
    root = root_of(net)
    choices = [(load_count.get(member, 0) >= arguments.max_fanout,
                distance(nearest(net_points(member) or [(0, 0)], point), point), member) for member in family[root]]
    if not choices:
        fail(f"no base net for {net}")
    full, away, member = min(choices)
    if full:
        candidates = [(distance((base.instances[name]["x"], base.instances[name]["y"]), point), name, pin)
                      for kind, name, pin in base.loads.get(member, []) if kind == "inst"]
        away, moved, pin = min(candidates)
        buffer = f"eco_buffer_{len(buffers)}"
        output = f"eco_{len(new_nets)}"
        new_nets.append(output)
        moved_point = (base.instances[moved]["x"], base.instances[moved]["y"])
        buffers[buffer] = ((moved_point[0] + point[0]) / 2, (moved_point[1] + point[1]) / 2)
        connections.append((buffer, library[arguments.buffer]["inputs"][0], member))
        connections.append((buffer, library[arguments.buffer]["output"], output))
        connections.append((moved, pin, output))
        extra_points[output] = [buffers[buffer], moved_point]
        family[root].append(output)
        family_points.pop(root, None)
        load_count[output] = 1
        member = output
        progress(f"  {member} buffered by {buffer}: {net} is at the fanout limit")
    load_count[member] = load_count.get(member, 0) + 1
    return member


for name in sorted(movable):
    for pin, (kind, net) in sorted(movable[name].items()):
        if kind == "leaf":
            connections.append((name, pin, pick(net, position[name])))
        else:
            connections.append((name, pin, net))
for plan in plans:
    if plan["endpoint"][0] not in new_stops:
        instance = base.instances[base.by_key[plan["endpoint"][0]]]
        kind, net = endpoint_net[plan["endpoint"]]
        if kind == "leaf":
            net = pick(net, (instance["x"], instance["y"]))
        connections.append((instance["name"], plan["endpoint"][1], net))

# Stitch the new flops into the scan chains
# Each new flop goes in after the nearest chain flop of its clock: it takes over that flop's place as the
# source of the next scan input, or of the chain's scan output.
chains = []
with open(arguments.chains) as lines:
    for line in lines:
        words = line.split()
        if words and words[0] == "chain":
            chains.append({"header": words, "clock": words[2], "flops": []})
        elif words:
            chains[-1]["flops"].append(words[0])
scan_enable_net = base.ports[arguments.scan_enable][1]
scan_input = {}
for chain in chains:
    for name in chain["flops"]:
        scan_input[name] = base.instances[name]["pins"]["SCD"]
port_moves = []
for key, flop in sorted(new_flops.items()):
    best = None
    for chain in chains:
        if chain["clock"] != flop["clock"]:
            continue
        for index, name in enumerate(chain["flops"]):
            if name not in base.instances:
                continue
            away = distance((base.instances[name]["x"], base.instances[name]["y"]), position[flop["name"]])
            if best is None or away < best[0]:
                best = (away, chain, index)
    if best is None:
        fail(f"no scan chain in {flop['clock']} for {flop['name']}")
    away, chain, index = best
    output = flop["outputs"]["Q"]
    if index + 1 < len(chain["flops"]):
        following = chain["flops"][index + 1]
        scan_input[flop["name"]] = scan_input[following]
        scan_input[following] = output
        connections.append((following, "SCD", output))
    else:
        scan_out = chain["header"][5]
        scan_input[flop["name"]] = base.ports[scan_out][1]
        port_moves.append((scan_out, output))
    connections.append((flop["name"], "SCD", scan_input[flop["name"]]))
    connections.append((flop["name"], "SCE", pick(scan_enable_net, position[flop["name"]])))
    chain["flops"].insert(index + 1, flop["name"])
    progress(f"  {flop['name']} in chain {chain['header'][1]} after {chain['flops'][index]}")
with open(arguments.chains_out + ".tmp", "w") as channel:
    for chain in chains:
        header = list(chain["header"])
        header[3] = str(len(chain["flops"]))
        channel.write(" ".join(header) + "\n")
        for name in chain["flops"]:
            channel.write(f"  {name}\n")
os.replace(arguments.chains_out + ".tmp", arguments.chains_out)

# Write the patch
with open(arguments.out + ".tmp", "w") as channel:
    for net in new_nets:
        channel.write(f"net {net}\n")
    for name, cell in sorted(new_cells.items()):
        x, y = position[name]
        channel.write(f"cell {name} {cell['master']} {round(x)} {round(y)}\n")
    for name, (x, y) in sorted(buffers.items()):
        channel.write(f"cell {name} {arguments.buffer} {round(x)} {round(y)}\n")
    for key, flop in sorted(new_flops.items()):
        x, y = position[flop["name"]]
        channel.write(f"cell {flop['name']} {flop['master']} {round(x)} {round(y)}\n")
    for inst, pin, net in connections:
        channel.write(f"connect {inst} {pin} {net}\n")
    for port, net in port_moves:
        channel.write(f"port {port} {net}\n")
    for name in sorted(removed):
        channel.write(f"remove {name}\n")
os.replace(arguments.out + ".tmp", arguments.out)
progress(f"wrote {arguments.out}: {len(new_cells) + len(buffers) + len(new_flops)} cells added, {len(removed)} removed, "
         f"{sum(1 for plan in plans if plan['endpoint'][0] not in new_stops)} endpoints reconnected")
