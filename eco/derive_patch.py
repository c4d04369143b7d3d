#!/usr/bin/env python3
"""Functional patch between a routed netlist and the synthesis of changed RTL."""

import argparse
import collections
import fnmatch
import hashlib
import itertools
import json
import os
import re
import subprocess
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
import netlist  # noqa: E402

WORDS = 512
FUNCTIONAL = {"scan_en": 0, "test_mode": 0}
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


class PatchError(Exception):
    pass


# Liberty functions as evaluators
def parse_function(text):
    """A Liberty function as a nested tuple: ('var', name), ('const', v), ('not', x), (op, a, b)."""
    tokens = [token for token in TOKEN.findall(text)]
    if "".join(tokens) != text.replace(" ", ""):
        raise PatchError(f"cannot read the function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                raise PatchError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        raise PatchError(f"cannot read the function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF if tree[1] else 0), dtype=numpy.uint64)
    if kind == "not":
        return ~evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def verilog(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~({verilog(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1], names)} {operator} {verilog(tree[2], names)})"


# One level's netlist, simulated from random register and port values
class Level:
    def __init__(self, path, top, liberty):
        self.path = path
        self.design = netlist.load_design([path], top, liberty)
        self.functions = {}
        self.signatures = {}
        self.cut = {}
        for instance in self.design.module.instances.values():
            if instance.cell not in self.design.cells and instance.cell not in self.design.modules:
                raise PatchError(f"{path}: no Liberty view of {instance.cell}")

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            text = self.design.pin_function(cell, pin)
            tree = None
            if text is not None and not re.search(r"\b(IQN?|int_\w+|CLK)\b", text):
                tree = parse_function(text)
            self.functions[key] = tree
        return self.functions[key]

    def is_register(self, instance):
        pins = self.design.cells.get(instance.cell, {})
        return "CLK" in pins and "Q" in pins

    def is_clock_gate(self, instance):
        pins = self.design.cells.get(instance.cell, {})
        return "GCLK" in pins

    def driver(self, net):
        drivers = self.design.drivers.get(net, [])
        if len(drivers) > 1:
            raise PatchError(f"{self.path}: net {netlist.bit_name(net)} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def cut_key(self, net, driver):
        """The random variable standing for a net that no combinational cell drives."""
        if driver is None:
            if net[0] == netlist.CONSTANT:
                return ("const", net[1])
            return ("floating", netlist.bit_name(net))
        if driver[0] == "port":
            return ("port", netlist.bit_name(driver[1]))
        instance, pin, index = driver
        return ("output", instance.name, pin, index)

    def signature(self, net, seeds):
        """Bit-parallel value of a net over the random patterns, evaluated on demand."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            driver = self.driver(current)
            tree = None
            if driver is not None and driver[0] != "port":
                instance, pin, _ = driver
                if not (self.is_register(instance) or self.is_clock_gate(instance)):
                    tree = self.function(instance.cell, pin)
            if tree is None:
                key = self.cut_key(current, driver)
                self.cut[current] = key
                self.signatures[current] = seeds(key)
                stack.pop()
                continue
            inputs = {name: self.design.net(instance, name) for name in variables(tree)}
            missing = [input_net for input_net in inputs.values() if input_net not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            self.signatures[current] = evaluate(tree, {name: self.signatures[input_net]
                                                       for name, input_net in inputs.items()})
            stack.pop()
        return self.signatures[net]

    def endpoints(self):
        """Register inputs, clock gate enables, macro inputs and output ports, by a name common to both levels."""
        result = {}
        for instance in self.design.module.instances.values():
            if self.is_register(instance):
                pins = ["RESET_B", "SET_B"]
                data = "D"
                result.update({("register", instance.name, pin): self.design.net(instance, pin)
                               for pin in pins if pin in instance.pins})
                result[("register", instance.name, data)] = self.design.net(instance, data)
            elif self.is_clock_gate(instance):
                result[("gate", instance.name, "GATE")] = self.design.net(instance, "GATE")
            elif instance.cell in self.design.modules or re.match(r"^(RM_IHPSG13_|trk_part$)", instance.cell):
                for pin, bits in instance.pins.items():
                    if self.design.pin_direction(instance.cell, pin) == "input":
                        for index in range(len(bits)):
                            result[("macro", instance.name, pin, index)] = self.design.net(instance, pin, index)
        for bit in self.design.module.port_bits("output"):
            result[("port", netlist.bit_name(bit))] = self.design.find(bit)
        return result


def make_seeds(words):
    """Random patterns keyed by a cut point's name, the same in both levels."""
    cache = {}

    def seeds(key):
        if key[0] == "const":
            value = 0xFFFFFFFFFFFFFFFF if key[1] == 1 else 0
            return numpy.full(words, numpy.uint64(value), dtype=numpy.uint64)
        if key[0] == "port" and key[1] in FUNCTIONAL:
            return numpy.full(words, numpy.uint64(0), dtype=numpy.uint64)
        if key[0] == "output" and key[2] == "Q":
            key = ("output", key[1], "Q", 0)
        if key not in cache:
            digest = hashlib.sha256(json.dumps(key).encode()).digest()
            generator = numpy.random.default_rng(int.from_bytes(digest[:8], "little"))
            cache[key] = generator.integers(0, 2 ** 64, size=words, dtype=numpy.uint64)
        return cache[key]

    return seeds

# Rectification: a net of the routed netlist whose new value makes every endpoint right
ALL_ONES = numpy.uint64(0xFFFFFFFFFFFFFFFF)
DEPTH = 10
CONE_LIMIT = 4000
NODE_COST_LIMIT = 6


def combinational_driver(level, net):
    driver = level.driver(net)
    if driver is None or driver[0] == "port":
        return None
    instance, pin, _ = driver
    if level.is_register(instance) or level.is_clock_gate(instance) or instance.cell not in level.design.cells:
        return None
    tree = level.function(instance.cell, pin)
    if tree is None:
        return None
    return instance, pin, tree


def fanout_nets(level, net, cache):
    if net in cache:
        return cache[net]
    result = []
    for load in level.design.loads.get(net, []):
        if load[0] == "port":
            continue
        instance, pin, _ = load
        if level.is_register(instance) or level.is_clock_gate(instance) or instance.cell not in level.design.cells:
            continue
        for output, bits in instance.pins.items():
            if level.design.pin_direction(instance.cell, output) != "output":
                continue
            tree = level.function(instance.cell, output)
            if tree is not None and pin in variables(tree):
                result.append(level.design.net(instance, output))
    cache[net] = result
    return result


def forward_cone(level, start, cache):
    cone = set()
    stack = [start]
    while stack:
        net = stack.pop()
        for load in fanout_nets(level, net, cache):
            if load not in cone:
                cone.add(load)
                if len(cone) > CONE_LIMIT:
                    return None
                stack.append(load)
    return cone


def backward_nets(level, start, depth):
    found = {start: 0}
    queue = [start]
    while queue:
        net = queue.pop(0)
        if found[net] >= depth:
            continue
        driver = combinational_driver(level, net)
        if driver is None:
            continue
        instance, _, tree = driver
        for name in variables(tree):
            input_net = level.design.net(instance, name)
            if input_net not in found:
                found[input_net] = found[net] + 1
                queue.append(input_net)
    return found


def evaluate_forced(level, overrides, cone, seeds):
    """Values of the cone's nets with the given nets forced."""
    values = dict(overrides)
    stack = [net for net in cone if net not in values]
    while stack:
        net = stack[-1]
        if net in values:
            stack.pop()
            continue
        instance, _, tree = combinational_driver(level, net)
        inputs = {name: level.design.net(instance, name) for name in variables(tree)}
        missing = [value for value in inputs.values() if value in cone and value not in values]
        if missing:
            stack.extend(missing)
            continue
        values[net] = evaluate(tree, {name: values[value] if value in values else level.signature(value, seeds)
                                      for name, value in inputs.items()})
        stack.pop()
    return values


def table_of(divisors, care, wanted):
    """Truth table over the divisors that gives the wanted value wherever it is cared for, or None."""
    table = []
    for combination in range(1 << len(divisors)):
        mask = care.copy()
        for position, (_, signature, _) in enumerate(divisors):
            mask &= signature if (combination >> position) & 1 else ~signature
        ones = bool(numpy.any(mask & wanted))
        zeros = bool(numpy.any(mask & ~wanted))
        if ones and zeros:
            return None
        table.append(1 if ones else 0)
    return table


def table_cost(table):
    size = len(table)
    if size == 2:
        return 0 if table == [0, 1] else 1
    return (size.bit_length() - 2) + (0 if size == 4 else 1)


def table_verilog(table, names):
    terms = []
    for combination, value in enumerate(table):
        if value:
            literals = [name if (combination >> position) & 1 else f"~{name}" for position, name in enumerate(names)]
            terms.append("(" + " & ".join(literals) + ")")
    return " | ".join(terms) if terms else "1'b0"


# Proof of a rectification by an SMT solver, the cut points shared by both netlists
class Prover:
    def __init__(self, routed, changed):
        self.routed = routed
        self.changed = changed

    def symbol(self, key):
        return "k" + hashlib.sha256(json.dumps(key).encode()).hexdigest()[:16]

    def define(self, level, prefix, net, overrides, lines, defined, cuts):
        """SMT definitions of a net's cone, with some nets given by expressions instead."""
        stack = [net]
        while stack:
            current = stack[-1]
            name = f"{prefix}{id(level)}_{netlist.bit_name(current)}"
            if name in defined:
                stack.pop()
                continue
            if current in overrides:
                defined[name] = overrides[current]
                lines.append(f"(define-fun |{name}| () Bool {overrides[current]})")
                stack.pop()
                continue
            driver = combinational_driver(level, current)
            if driver is None:
                key = level.cut_key(current, level.driver(current))
                if key[0] == "const":
                    expression = "true" if key[1] == 1 else "false"
                elif key[0] == "port" and key[1] in FUNCTIONAL:
                    expression = "false"
                else:
                    if key[0] == "output" and key[2] == "Q":
                        key = ("output", key[1], "Q", 0)
                    expression = f"|{self.symbol(key)}|"
                    cuts.add(self.symbol(key))
                defined[name] = expression
                lines.append(f"(define-fun |{name}| () Bool {expression})")
                stack.pop()
                continue
            instance, _, tree = driver
            inputs = {pin: level.design.net(instance, pin) for pin in variables(tree)}
            missing = [value for value in inputs.values()
                       if f"{prefix}{id(level)}_{netlist.bit_name(value)}" not in defined]
            if missing:
                stack.extend(missing)
                continue
            expression = smt(tree, {pin: f"|{prefix}{id(level)}_{netlist.bit_name(value)}|" for pin, value in inputs.items()})
            defined[name] = expression
            lines.append(f"(define-fun |{name}| () Bool {expression})")
            stack.pop()
        return f"|{prefix}{id(level)}_{netlist.bit_name(net)}|"

    def equal(self, pairs, point=None, divisors=(), table=None):
        """True when every routed net equals its changed net, the point given by the table of the divisors."""
        lines = []
        defined = {}
        cuts = set()
        body = []
        differences = []
        overrides = {}
        if table is not None:
            names = []
            for (level_name, net), _, _ in divisors:
                if level_name == "routed":
                    names.append(self.define(self.routed, "s", net, {}, body, defined, cuts))
                else:
                    names.append(self.define(self.changed, "c", net, {}, body, defined, cuts))
            terms = []
            for combination, value in enumerate(table):
                if value:
                    literals = [name if (combination >> position) & 1 else f"(not {name})"
                                for position, name in enumerate(names)]
                    terms.append(f"(and true {' '.join(literals)})")
            expression = f"(or false {' '.join(terms)})"
            if point is None:
                pairs = [(expression, changed_net) for _, changed_net in pairs]
            else:
                overrides[point] = expression
        for routed_net, changed_net in pairs:
            if isinstance(routed_net, str):
                right = self.define(self.changed, "c", changed_net, {}, body, defined, cuts)
                differences.append(f"(xor {routed_net} {right})")
                continue
            left = self.define(self.routed, "r", routed_net, overrides, body, defined, cuts)
            right = self.define(self.changed, "c", changed_net, {}, body, defined, cuts)
            differences.append(f"(xor {left} {right})")
        lines += [f"(declare-const |{cut}| Bool)" for cut in sorted(cuts)]
        lines += body
        lines.append(f"(assert (or false {' '.join(differences)}))")
        lines.append("(check-sat)")
        result = subprocess.run(["z3", "-in", "-T:120"], input="\n".join(lines), capture_output=True, text=True)
        verdict = result.stdout.strip().splitlines()[0] if result.stdout.strip() else "error"
        if verdict not in ("sat", "unsat"):
            raise PatchError(f"the solver gave {verdict!r}: {result.stderr.strip()[:200]}")
        return verdict == "unsat"


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {smt(tree[1], names)} {smt(tree[2], names)})"


def behind_port_buffer(level, net):
    """The net after an input port's buffer, which logic must take in place of the port."""
    driver = level.driver(net)
    if driver is None or driver[0] != "port":
        return net
    for load in level.design.loads.get(net, []):
        if load[0] != "port" and re.match(r"sg13g2_buf_", load[0].cell):
            return level.design.net(load[0], "X")
    return net


def search(routed, point, care, wanted, divisors, seeds, largest=3):
    """Cheapest function of a few divisors, one of them the point itself, that gives the wanted value."""
    source = (("routed", point), routed.signature(point, seeds), 0)
    local = [(("routed", behind_port_buffer(routed, net)), routed.signature(net, seeds), 0)
             for net in sorted(backward_nets(routed, point, 3), key=netlist.bit_name)
             if net != point and net[0] != netlist.CONSTANT]
    others = local + divisors
    best = None
    for size in range(1, largest + 1):
        pool = others if size < 4 else local[:10] + divisors[:24]
        trials = [(source,) + rest for rest in itertools.combinations(pool, size - 1)]
        if size < 3:
            trials += list(itertools.combinations(others, size))
        for chosen in trials:
            table = table_of(list(chosen), care, wanted)
            if table is None:
                continue
            price = table_cost(table) + sum(divisor[2] for divisor in chosen)
            if best is None or price < best[0]:
                best = (price, chosen, table)
        if best is not None and best[0] <= size:
            break
    return best


def solve(args, routed, changed, seeds, routed_ends, changed_ends, differing, registers, index):
    fanout_cache = {}
    ends_by_net = collections.defaultdict(list)
    for key, net in routed_ends.items():
        ends_by_net[net].append(key)
    differing_set = set(differing)
    complement = {(~signature).tobytes() for signature in []}

    # Price the changed netlist's nets: reused, a new register, or built from its own gates
    new_q = {changed.design.net(changed.design.module.instances[name], "Q"): name for name in registers}
    cost = {}

    def node_cost(net, depth=0):
        if net in cost:
            return cost[net]
        if net in new_q or changed.signature(net, seeds).tobytes() in index:
            cost[net] = 0
            return 0
        driver = combinational_driver(changed, net)
        if driver is None or depth > 30:
            cost[net] = 1000
            return 1000
        instance, _, tree = driver
        total = 1 + sum(node_cost(changed.design.net(instance, name), depth + 1) for name in variables(tree))
        cost[net] = min(total, 1000)
        return cost[net]

    # Divisors: new registers and the changed netlist's small new nodes near the changed endpoints
    candidates = {}
    for key in differing:
        for net, depth in backward_nets(changed, changed_ends[key], DEPTH).items():
            if node_cost(net) <= NODE_COST_LIMIT:
                candidates[net] = node_cost(net)
    for pins in registers.values():
        for net in pins.values():
            for input_net, depth in backward_nets(changed, net, DEPTH).items():
                if node_cost(input_net) <= NODE_COST_LIMIT:
                    candidates[input_net] = node_cost(input_net)
    divisors = [(("changed", net), changed.signature(net, seeds), node_cost(net)) for net in candidates
                if node_cost(net) > 0 or net in new_q]
    divisors.sort(key=lambda divisor: (divisor[2], netlist.bit_name(divisor[0][1])))
    divisors = divisors[:60]
    print(f"patch: {len(divisors)} divisors from the changed netlist: " +
          ", ".join(f"{netlist.bit_name(net)} ({price})" for (_, net), _, price in divisors[:12]))

    # Try each net behind a changed endpoint as the point to rectify
    points = {}
    for key in differing:
        points.update(backward_nets(routed, routed_ends[key], DEPTH))
    print(f"patch: {len(points)} nets of the routed netlist to try as rectification points")
    options = []
    for point in sorted(points, key=netlist.bit_name):
        if point[0] == netlist.CONSTANT:
            continue
        cone = forward_cone(routed, point, fanout_cache)
        if cone is None:
            continue
        affected = [(key, net) for net in cone | {point} for key in ends_by_net.get(net, [])]
        roots = [key for key, _ in affected if key in differing_set]
        if not roots:
            continue
        zero = evaluate_forced(routed, {point: numpy.zeros(WORDS, dtype=numpy.uint64)}, cone, seeds)
        one = evaluate_forced(routed, {point: numpy.full(WORDS, ALL_ONES, dtype=numpy.uint64)}, cone, seeds)
        care = numpy.zeros(WORDS, dtype=numpy.uint64)
        wanted = numpy.zeros(WORDS, dtype=numpy.uint64)
        feasible = True
        for key, net in affected:
            target = changed.signature(changed_ends[key], seeds) if key in changed_ends else routed.signature(net, seeds)
            low = zero.get(net, zero.get(point)) if net != point else zero[point]
            high = one.get(net, one.get(point)) if net != point else one[point]
            sensitive = low ^ high
            if numpy.any(~sensitive & (low ^ target)):
                feasible = False
                break
            need = sensitive & ~(high ^ target)
            if numpy.any(care & sensitive & (wanted ^ need)):
                feasible = False
                break
            care |= sensitive
            wanted = (wanted & ~sensitive) | need
        if not feasible:
            continue
        best = search(routed, point, care, wanted, divisors, seeds)
        if best is not None:
            pairs = [(routed_ends[key], changed_ends[key]) for key, _ in affected if key in changed_ends]
            options.append((best[0], point, roots, best[1], best[2], "net", pairs))

    # Or rectify a changed endpoint's pin alone
    for key in differing:
        point = routed_ends[key]
        target = changed.signature(changed_ends[key], seeds)
        care = numpy.full(WORDS, ALL_ONES, dtype=numpy.uint64)
        best = search(routed, point, care, target, divisors, seeds, 4)
        if best is not None:
            options.append((best[0] + 0.5, point, [key], best[1], best[2], "pin", [(point, changed_ends[key])]))
    print(f"patch: {len(options)} feasible rectification points")

    # Cover the changed endpoints, cheapest first, each rectification proved before it is taken
    prover = Prover(routed, changed)
    chosen = []
    covered = set()
    for price, point, roots, chosen_divisors, table, kind, pairs in sorted(options, key=lambda option: (
            option[0] / len(option[2]), -len(option[2]), netlist.bit_name(option[1]))):
        if covered & set(roots) or not set(roots) - covered:
            continue
        proved = prover.equal(pairs, point if kind == "net" else None, chosen_divisors, table)
        print(f"patch: rectification of {kind} {netlist.bit_name(point)} for {len(roots)} endpoints "
              f"{'proved' if proved else 'refuted'} over {len(pairs)} endpoints")
        if not proved:
            continue
        chosen.append((price, point, roots, chosen_divisors, table, kind))
        covered |= set(roots)
    missing = differing_set - covered
    if missing:
        raise PatchError(f"no rectification found for {sorted(missing, key=str)}")
    for price, point, roots, chosen_divisors, table, kind in chosen:
        names = [netlist.bit_name(divisor[0][1]) for divisor in chosen_divisors]
        print(f"patch: rectify {kind} {netlist.bit_name(point)} as {table} of {names}, {price} gates, for {roots}")
    return chosen, new_q


def safe(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text)


def write_patch(args, routed, changed, seeds, index, chosen, new_q, registers):
    """The patch as a module of assignments, and where it joins the routed netlist."""
    inputs = {}
    assigns = []
    built = {}
    prover = Prover(routed, changed)

    def routed_signal(net):
        name = "o_" + safe(netlist.bit_name(net))
        inputs[name] = netlist.bit_name(net)
        return name

    def changed_signal(net):
        """A net of the changed netlist, reused from the routed one or built from its gates."""
        if net in built:
            return built[net]
        if net in new_q:
            name = "q_" + safe(new_q[net])
            inputs[name] = None
            built[net] = name
            return name
        match = index.get(changed.signature(net, seeds).tobytes())
        if match is not None:
            proved = prover.equal([(match[0], net)])
            print(f"patch: {netlist.bit_name(net)} of the changed netlist as {netlist.bit_name(match[0])} "
                  f"{'proved' if proved else 'refuted'}")
            if proved:
                built[net] = routed_signal(match[0])
                return built[net]
        driver = combinational_driver(changed, net)
        if driver is None:
            raise PatchError(f"net {netlist.bit_name(net)} of the changed netlist has no proved equal in the routed one")
        instance, _, tree = driver
        names = {pin: changed_signal(changed.design.net(instance, pin)) for pin in variables(tree)}
        name = "n_" + safe(netlist.bit_name(net))
        assigns.append(f"  assign {name} = {verilog(tree, names)};")
        built[net] = name
        return name

    def signal(divisor):
        level, net = divisor[0]
        return routed_signal(net) if level == "routed" else changed_signal(net)

    # Rectified nets and pins
    rectified = []
    outputs = []
    for number, (price, point, roots, divisors, table, kind) in enumerate(chosen):
        names = [signal(divisor) for divisor in divisors]
        output = f"rect_{number}"
        assigns.append(f"  assign {output} = {table_verilog(table, names)};")
        outputs.append(output)
        entry = {"kind": kind, "net": netlist.bit_name(point), "output": output,
                 "endpoints": [list(root) for root in roots]}
        rectified.append(entry)

    # New registers, each on a spare flop
    new_registers = []
    for register, pins in sorted(registers.items()):
        instance = changed.design.module.instances[register]
        connections = {}
        for pin, net in sorted(pins.items()):
            output = f"reg_{safe(register)}_{pin}"
            assigns.append(f"  assign {output} = {changed_signal(net)};")
            outputs.append(output)
            connections[pin] = output
        new_registers.append({"name": register, "cell": instance.cell, "q": "q_" + safe(register),
                              "pins": connections,
                              "clock": netlist.bit_name(changed.design.net(instance, "CLK"))})

    # Write the module
    ports = [f"  input wire {name}" for name in sorted(inputs)] + [f"  output wire {name}" for name in outputs]
    lines = [f"module {args.top}_patch (", ",\n".join(ports), ");"]
    lines += assigns
    lines.append("endmodule")
    with open(args.verilog, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    patch = {"top": args.top, "inputs": inputs, "outputs": outputs, "rectified": rectified,
             "registers": new_registers}
    with open(args.json, "w") as stream:
        json.dump(patch, stream, indent=2)
    print(f"patch: {len(assigns)} assignments, {len(inputs)} inputs, {len(outputs)} outputs; "
          f"wrote {args.verilog} and {args.json}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="final netlist of the released layout")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that layout adds or rewires, not compared")
    parser.add_argument("--verilog", required=True, help="patch logic written as a module of assignments")
    parser.add_argument("--json", required=True, help="patch: its ports, registers and reconnections")
    args = parser.parse_args()

    print(f"patch: reading {args.routed}")
    routed = Level(args.routed, args.top, args.liberty)
    print(f"patch: reading {args.changed}")
    changed = Level(args.changed, args.top, args.liberty)
    seeds = make_seeds(WORDS)

    # Compare every endpoint
    routed_ends = routed.endpoints()
    changed_ends = changed.endpoints()
    differing = []
    added = []
    for key, net in sorted(changed_ends.items(), key=str):
        if key[0] == "port" and any(fnmatch.fnmatch(key[1], pattern) for pattern in args.inserted):
            continue
        if key not in routed_ends:
            added.append(key)
            continue
        if not numpy.array_equal(changed.signature(net, seeds), routed.signature(routed_ends[key], seeds)):
            differing.append(key)
    removed = [key for key in routed_ends if key not in changed_ends and not key[1].startswith("spare_")]
    removed = [key for key in removed if key[0] != "register" or
               any(end[0] == "register" and end[1] == key[1] for end in changed_ends)]
    print(f"patch: {len(changed_ends)} endpoints, {len(differing)} changed, {len(added)} new, {len(removed)} gone")
    for key in differing:
        print(f"patch: changed {key}")
    for key in added:
        print(f"patch: new {key}")
    for key in removed:
        print(f"patch: gone {key}")
    if removed:
        raise PatchError("endpoints of the routed netlist are gone from the changed one")

    # New registers, each implemented by a spare flop
    registers = {}
    for key in added:
        if key[0] != "register":
            raise PatchError(f"new endpoint {key} is not a register's input")
        registers.setdefault(key[1], {})[key[2]] = changed_ends[key]

    # Index the routed netlist's nets by their value
    index = {}
    for net in list(routed.design.drivers):
        signature = routed.signature(net, seeds).tobytes()
        driver = routed.driver(net)
        buffered = driver is None or driver[0] == "port" or \
            re.match(r"sg13g2_(buf|dlygate)", driver[0].cell) is not None
        if signature not in index or (index[signature][1] and not buffered):
            index[signature] = (net, buffered)
    print(f"patch: {len(index)} distinct values among the routed netlist's nets")

    chosen, new_q = solve(args, routed, changed, seeds, routed_ends, changed_ends, differing, registers, index)
    write_patch(args, routed, changed, seeds, index, chosen, new_q, registers)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PatchError, netlist.NetlistError) as error:
        print(f"patch: FAULT: {error}")
        sys.exit(1)
