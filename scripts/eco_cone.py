#!/usr/bin/env python3
"""ECO cone: the edits that turn a routed netlist into the logic of a resynthesized RTL copy.

Synthesis restructures logic far from a change, so nets of the two synthesized netlists and the routed one are
compared by logic, not by name. All three are simulated on the same random values of every register, macro output
and port, which nominates pairs of nets that may be equal, and z3 decides each pair. A register whose input differs,
or reads a new register, is a changed register. The script first replaces shared nets near the changed registers by
new ones, alone or joined to the old net by one gate, and checks in the routed netlist that every register, clock
gate and port that such a net reaches gets the new logic. New logic is copied from the new netlist until it meets a
net of the routed netlist proven equal. The edits are written for the layout stage to apply, and the equivalence
proof of the result has the last word.
"""

import argparse
import gzip
import random
import subprocess
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeregfile)")
BUFFER = re.compile(r"^(BUF|HB\d)")
BASE = re.compile(r"^(.*?)(x\d+(p\d+)?|xp\d+)_ASAP7_75t_(L|SL|R)$")


def fail(message):
    print(f"eco cone: FAIL ({message})")
    sys.exit(1)


def base_type(master):
    found = BASE.match(master)
    return found.group(1) if found else master


# Read the pin directions of every master from the LEFs
def read_lefs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


RAW_FUNCTIONS = {}


# Read the output functions of the combinational cells from Liberty
def read_functions(paths):
    functions = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell ", cell_match.end())
            end = len(text) if end < 0 else end
            body = text[cell_match.end():end]
            if re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\b", body):
                continue
            for pin, function in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?"
                                            r"\bfunction\s*:\s*\"([^\"]*)\"", body, re.S):
                RAW_FUNCTIONS.setdefault(cell, {})[pin] = function
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"value['\1']", expression)
                functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Netlist:
    """A flat structural netlist: instances with named pin connections."""

    def __init__(self, path, outputs):
        self.path = path
        self.masters = {}
        self.pins = {}
        self.inputs = set()
        self.outputs_ports = set()
        self.driver = {}
        self.loads = defaultdict(list)
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split()
            if words[0] in ("input", "output", "wire", "inout"):
                self.declare(words[0], statement)
                continue
            if words[0] == "assign":
                fail(f"{path} has an assign statement, which this script does not read: {statement[:80]}")
            found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not found:
                fail(f"unparsed statement in {path}: {statement[:80]}")
            master, name, connections = found.groups()
            name = name[1:] if name.startswith("\\") else name
            self.masters[name] = master
            self.pins[name] = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
                net = net.strip()
                if not net:
                    continue
                net = net[1:] if net.startswith("\\") else net
                if net.startswith("1'b"):
                    fail(f"constant {net} on {name}/{pin} in {path}, which this script does not read")
                self.pins[name][pin] = net
                if pin in outputs.get(master, ()):
                    if net in self.driver:
                        fail(f"net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if master not in outputs:
                fail(f"master {master} of {name} is in no LEF")
        for port in self.inputs:
            self.driver[port] = ("port", port)

    def declare(self, kind, statement):
        found = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        names = [word.strip() for word in found.group(4).split(",")]
        for name in names:
            name = name[1:] if name.startswith("\\") else name
            bits = [name]
            if found.group(1):
                high, low = int(found.group(2)), int(found.group(3))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs_ports.update(bits)

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.masters[name]))


class Simulation:
    """Net values of a netlist on random values of its registers, macros and ports, as bit vectors."""

    def __init__(self, width, functions):
        self.width = width - width % 3
        self.mask = (1 << self.width) - 1
        self.functions = functions

    # Leaves take uniform random bits in one third of the values, mostly 0 in the next and mostly 1 in the last,
    # so that wide comparisons and conjunctions, such as an index that matches a table entry, come true too
    def leaf(self, key):
        generator = random.Random(key)
        third = self.width // 3
        uniform = generator.getrandbits(third)
        sparse = generator.getrandbits(third) & generator.getrandbits(third) & generator.getrandbits(third)
        dense = generator.getrandbits(third) | generator.getrandbits(third) | generator.getrandbits(third)
        return uniform | (sparse << third) | (dense << (2 * third))

    def compute(self, netlist, outputs):
        values = {}
        for net in list(netlist.driver) + list(netlist.loads):
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                driver = netlist.driver.get(current)
                if driver is None:
                    values[current] = 0
                    stack.pop()
                    continue
                name, pin = driver
                if name == "port":
                    values[current] = self.leaf(f"port {current}")
                    stack.pop()
                    continue
                master = netlist.masters[name]
                if netlist.sequential(name):
                    values[current] = self.leaf(f"register {name} {pin}")
                    stack.pop()
                    continue
                if master not in self.functions or pin not in self.functions[master]:
                    fail(f"{master}/{pin} has no function in the Liberty files")
                inputs = {p: n for p, n in netlist.pins[name].items() if p not in outputs[master]}
                waiting = [n for n in inputs.values() if n not in values]
                if waiting:
                    if len(stack) > 200000:
                        fail("the logic is too deep, or has a loop")
                    stack.extend(waiting)
                    continue
                value = {p: values[n] for p, n in inputs.items()}
                values[current] = eval(self.functions[master][pin], {}, {"value": value}) & self.mask
                stack.pop()
        return values


# A Liberty function as an SMT-LIB term over the terms of its pins
def smt_term(function, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def parse_and():
        terms = [parse_not()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def parse_not():
        if peek() == "!":
            take()
            return f"(not {parse_not()})"
        token = take()
        if token == "(":
            term = parse_or()
            take()
        else:
            term = pins[token]
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    term = parse_or()
    if position != len(tokens):
        fail(f"unparsed Liberty function '{function}'")
    return term


class Prover:
    """Decides with z3 whether two nets carry the same logic, with registers, macros and ports as free inputs."""

    def __init__(self, outputs, seconds):
        self.outputs = outputs
        self.defined = set()
        self.checks = 0
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.send(f"(set-option :timeout {int(seconds * 1000)})")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def symbol(self, prefix, net):
        return "|" + prefix + ":" + net.replace("|", "/") + "|"

    def define(self, netlist, prefix, net, replaced=None):
        stack = [net]
        while stack:
            current = stack[-1]
            name = self.symbol(prefix, current)
            if name in self.defined:
                stack.pop()
                continue
            if replaced and current in replaced:
                self.send(f"(define-fun {name} () Bool {replaced[current]})")
                self.defined.add(name)
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.send(f"(define-fun {name} () Bool false)")
            elif driver[0] == "port" or netlist.sequential(driver[0]):
                key = self.symbol("leaf", f"port {current}" if driver[0] == "port" else f"{driver[0]} {driver[1]}")
                if key not in self.defined:
                    self.send(f"(declare-const {key} Bool)")
                    self.defined.add(key)
                self.send(f"(define-fun {name} () Bool {key})")
            else:
                gate, pin = driver
                master = netlist.masters[gate]
                inputs = {p: n for p, n in netlist.pins[gate].items() if p not in self.outputs[master]}
                waiting = [n for n in inputs.values() if self.symbol(prefix, n) not in self.defined]
                if waiting:
                    stack.extend(waiting)
                    continue
                term = smt_term(RAW_FUNCTIONS[master][pin], {p: self.symbol(prefix, n) for p, n in inputs.items()})
                self.send(f"(define-fun {name} () Bool {term})")
            self.defined.add(name)
            stack.pop()
        return self.symbol(prefix, net)

    # True only on a proof; an unknown answer or a time-out counts as different
    def equal(self, first, second):
        self.checks += 1
        self.send(f"(push 1)(assert (not (= {first} {second})))(check-sat)(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            fail(f"z3 answered '{answer}'")
        return answer == "unsat"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_SL", help="gate that joins new logic to an old net")
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_SL", help="gate that joins new logic to an old net")
    parser.add_argument("--prove-seconds", type=float, default=20, help="time for each proof that two nets are equal")
    parser.add_argument("--avoid", help="file of layout nets that new logic must not be taken from")
    parser.add_argument("--reuse", action="store_true", help="take layout nets of equal random value for new logic")
    parser.add_argument("--substitute", action="store_true", help="try one new net in place of a lost base net")
    parser.add_argument("--leaf-rewire", action="store_true",
                        help="put a named term of the new netlist in place of one old register on the loads that need it")
    parser.add_argument("--inverter-cell", default="INVx1_ASAP7_75t_SL", help="inverter for a term of the other sense")
    parser.add_argument("--register-glue", action="store_true",
                        help="join a register's old input to a term of its own by a gate at the register")
    parser.add_argument("--shared-cut", action="store_true", help="try first one net that every changed input reads")
    parser.add_argument("--width", type=int, default=24576, help="random values per net")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cells and nets")
    parser.add_argument("--edits", required=True, help="edit list for the layout stage")
    parser.add_argument("--report", required=True, help="summary of the cone")
    arguments = parser.parse_args()

    outputs = read_lefs(arguments.lef)
    avoid = set(open(arguments.avoid).read().split()) if arguments.avoid else set()
    print("eco cone: reading the netlists")
    base = Netlist(arguments.base, outputs)
    new = Netlist(arguments.new, outputs)
    layout = Netlist(arguments.layout, outputs)
    simulation = Simulation(arguments.width, read_functions(arguments.liberty))
    print(f"eco cone: simulating the three netlists on {arguments.width} random values")
    base_signature = simulation.compute(base, outputs)
    new_signature = simulation.compute(new, outputs)
    layout_signature = simulation.compute(layout, outputs)
    prover = Prover(outputs, arguments.prove_seconds)
    constant = {0, simulation.mask}

    by_signature = defaultdict(list)
    for net, value in layout_signature.items():
        if value not in constant and net in layout.driver:
            by_signature[value].append(net)
    print(f"eco cone: {len(base.masters)} base cells, {len(new.masters)} new cells, {len(layout.masters)} layout cells")

    # Find the changed and new registers
    changed = {}
    added = []
    for name in sorted(new.masters):
        if not new.sequential(name):
            continue
        if name not in base.masters:
            added.append(name)
            continue
        differing = [pin for pin, net in new.pins[name].items()
                     if pin not in outputs[new.masters[name]] and
                     new_signature[net] != base_signature.get(base.pins[name].get(pin))]
        if differing:
            changed[name] = differing
    # An input that reads a new register is changed too, though random values may never show it
    reading = {}
    added_names = set(added)
    for net in new.driver:
        if net in reading:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reading:
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None or driver[0] == "port":
                reading[current] = False
            elif new.sequential(driver[0]):
                reading[current] = driver[0] in added_names
            else:
                inputs = [n for p, n in new.pins[driver[0]].items() if p not in outputs[new.masters[driver[0]]]]
                waiting = [n for n in inputs if n not in reading]
                if waiting:
                    stack.extend(waiting)
                    continue
                reading[current] = any(reading[n] for n in inputs)
            stack.pop()
    for name in sorted(new.masters):
        if not new.sequential(name) or name not in base.masters:
            continue
        for pin, net in new.pins[name].items():
            if pin in outputs[new.masters[name]] or not reading.get(net):
                continue
            if pin not in changed.setdefault(name, []):
                changed[name].append(pin)
    changed = {name: pins for name, pins in changed.items() if pins}
    removed = [name for name in base.masters if base.sequential(name) and name not in new.masters]
    if removed:
        fail(f"{len(removed)} registers of the base are gone, such as {removed[0]}; this script only adds and changes")
    for name in list(changed) + added:
        if not re.match(r"^(DFFHQN|SDFH)", new.masters[name]):
            fail(f"{name} is a {new.masters[name]}; only flops are changed or added by this script")
    for name in changed:
        if name not in layout.masters:
            fail(f"changed register {name} is not in the layout")
    print(f"eco cone: {len(changed)} changed registers, {len(added)} new registers")

    # A layout net that carries a base net's logic: the same name, or behind buffers. Layout repairs rebuild a
    # net's driver but keep what the net carries, since its other loads still read it.
    def layout_carries(layout_net, base_net):
        seen = 0
        while layout_net is not None and seen < 64:
            if layout_net == base_net:
                return layout.driver.get(layout_net) is not None
            driver = layout.driver.get(layout_net)
            if driver is None or driver[0] == "port" or not BUFFER.match(layout.masters[driver[0]]):
                return False
            inputs = [n for p, n in layout.pins[driver[0]].items() if p not in outputs[layout.masters[driver[0]]]]
            layout_net = inputs[0] if len(inputs) == 1 else None
            seen += 1
        return False

    def port_net(port):
        net = port
        loads = layout.loads.get(net, [])
        if loads and all(BUFFER.match(layout.masters[name]) for name, _ in loads):
            name = loads[0][0]
            net = next(n for p, n in layout.pins[name].items() if p in outputs[layout.masters[name]])
        return net

    # Logic that reads a new register can't be in the layout, whatever the random values say: the new term of
    # a change is often true on none of them, since it needs a command that random values don't spell
    added_set = set(added)
    reads_memo = {}

    def reads_added(net):
        if net in reads_memo:
            return reads_memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reads_memo:
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None or driver[0] == "port":
                reads_memo[current] = False
            elif new.sequential(driver[0]):
                reads_memo[current] = driver[0] in added_set
            else:
                inputs = [n for p, n in new.pins[driver[0]].items() if p not in outputs[new.masters[driver[0]]]]
                waiting = [n for n in inputs if n not in reads_memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                reads_memo[current] = any(reads_memo[n] for n in inputs)
            stack.pop()
        return reads_memo[net]

    # Equal random values only nominate a pair of nets: z3 decides
    def same_logic(new_net, base_net):
        if reads_added(new_net) or base_net is None or new_signature[new_net] != base_signature.get(base_net):
            return False
        return prover.equal(prover.define(new, "N", new_net), prover.define(base, "B", base_net))

    new_cells = {}
    new_nets = []
    connections = []
    rewires = []
    kept_gates = []
    built = {}

    def scan_master(master):
        found = re.match(r"^(DFFHQN|SDFH)x(\d)_ASAP7_75t_(L|SL)$", master)
        return f"SDFHx{found.group(2)}_ASAP7_75t_{found.group(3)}"

    # The layout net for a net of the new netlist, copying logic where the layout has none
    def build(net):
        if net in built:
            return built[net]
        value = new_signature[net]
        for candidate in (by_signature.get(value, []) if arguments.reuse and not reads_added(net) else [])[:12]:
            if candidate in avoid:
                continue
            if prover.equal(prover.define(new, "N", net), prover.define(layout, "L", candidate)):
                built[net] = candidate
                return candidate
        driver = new.driver.get(net)
        if driver is None:
            fail(f"net {net} of the new netlist has no driver")
        name, pin = driver
        if name == "port":
            built[net] = port_net(net)
            return built[net]
        if new.sequential(name):
            if name in layout.masters:
                built[net] = layout.pins[name][pin]
                return built[net]
            if name not in added:
                fail(f"register {name} drives {net} but is neither in the layout nor new")
            created = arguments.prefix + net
            new_nets.append(created)
            built[net] = created
            return created
        created = arguments.prefix + net
        built[net] = created
        new_nets.append(created)
        cell = arguments.prefix + name
        new_cells[cell] = new.masters[name]
        for cell_pin, cell_net in sorted(new.pins[name].items()):
            if cell_pin in outputs[new.masters[name]]:
                connections.append((cell, cell_pin, created if cell_net == net else None, cell_net))
            else:
                connections.append((cell, cell_pin, build(cell_net), cell_net))
        return created

    # Mend a layout pin that reads a base net so that it reads the new net's logic
    def mend(new_net, base_net, load):
        if not arguments.reuse:
            rewires.append((load[0], load[1], build(new_net)))
            return
        if base_net not in avoid and same_logic(new_net, base_net):
            return
        new_driver = new.driver.get(new_net)
        base_driver = base.driver.get(base_net)
        if (new_driver and base_driver and new_driver[0] != "port" and base_driver[0] != "port"
                and not new.sequential(new_driver[0]) and not base.sequential(base_driver[0])):
            new_gate, new_pin = new_driver
            base_gate, base_pin = base_driver
            new_inputs = {p: n for p, n in new.pins[new_gate].items() if p not in outputs[new.masters[new_gate]]}
            base_inputs = {p: n for p, n in base.pins[base_gate].items() if p not in outputs[base.masters[base_gate]]}
            layout_master = layout.masters.get(base_gate)
            if (base_type(new.masters[new_gate]) == base_type(base.masters[base_gate]) and new_pin == base_pin
                    and set(new_inputs) == set(base_inputs) and len(base.loads[base_net]) == 1
                    and len(new.loads[new_net]) == 1 and layout_master is not None
                    and base_type(layout_master) == base_type(base.masters[base_gate])
                    and not BUFFER.match(new.masters[new_gate])
                    and base_net not in avoid
                    and all(not same_logic(new_inputs[p], base_inputs[p])
                            or layout_carries(layout.pins[base_gate].get(p), base_inputs[p]) for p in base_inputs)):
                kept_gates.append(base_gate)
                for p in sorted(base_inputs):
                    mend(new_inputs[p], base_inputs[p], (base_gate, p))
                return
        rewires.append((load[0], load[1], build(new_net)))

    # Find the base nets whose logic is gone from the new netlist while their inputs' logic is not, and try for
    # each the new net that, put in its place, gives every changed register the new netlist's value
    present_new = set(new_signature.values())
    present_base = set(base_signature.values())

    def combinational_inputs(netlist, net):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or netlist.sequential(driver[0]):
            return None
        return {p: n for p, n in netlist.pins[driver[0]].items() if p not in outputs[netlist.masters[driver[0]]]}

    def cone(netlist, values, roots, present):
        nets = set()
        frontier = []
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            if values[net] in present:
                continue
            inputs = combinational_inputs(netlist, net)
            if inputs is None:
                continue
            if all(values[n] in present for n in inputs.values()):
                frontier.append(net)
            stack.extend(inputs.values())
        return nets, frontier

    data_pins = [(name, pin) for name in sorted(changed) for pin in changed[name]]
    _, gone = cone(base, base_signature, [base.pins[name][pin] for name, pin in data_pins], present_new)
    new_cone, _ = cone(new, new_signature, [new.pins[name][pin] for name, pin in data_pins] +
                       [new.pins[name]["D"] for name in added], present_base)
    candidates = sorted(net for net in new_cone if new_signature[net] not in present_base
                        and new_signature[net] not in constant)

    def fanout_order(net):
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            for load, _ in base.loads.get(current, []):
                if base.sequential(load):
                    continue
                for p, n in base.pins[load].items():
                    if p in outputs[base.masters[load]]:
                        stack.append((n, False))
        return list(reversed(order))[1:]

    layout_values = set(layout_signature.values())

    def new_cells_for(net, seen):
        if net in seen or new_signature[net] in layout_values:
            return 0
        seen.add(net)
        inputs = combinational_inputs(new, net)
        if inputs is None:
            return 0
        return 1 + sum(new_cells_for(n, seen) for n in inputs.values())

    # A net of the layout put in place must leave every register, clock gate and port that it reaches in the
    # layout with the new netlist's value there, not only the changed registers
    def holds_in_layout(net, value, skip=()):
        order = []
        seen = set()
        stack = [(net, False)]
        endpoints = []
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            if current in layout.outputs_ports:
                endpoints.append(("port", current))
            for load, pin in layout.loads.get(current, []):
                if layout.sequential(load):
                    endpoints.append((load, pin))
                    continue
                for p, n in layout.pins[load].items():
                    if p in outputs[layout.masters[load]]:
                        stack.append((n, False))
        values = {net: value}
        for current in list(reversed(order))[1:]:
            gate, pin = layout.driver[current]
            inputs = {p: n for p, n in layout.pins[gate].items() if p not in outputs[layout.masters[gate]]}
            known = {p: values.get(n, layout_signature[n]) for p, n in inputs.items()}
            values[current] = eval(simulation.functions[layout.masters[gate]][pin], {}, {"value": known}) & simulation.mask
        for name, pin in endpoints:
            if name == "port":
                if values.get(pin, layout_signature[pin]) != new_signature.get(pin):
                    return False
                continue
            if pin in ("CLK", "SE", "SI") or name in skip:
                continue
            layout_net = layout.pins[name][pin]
            if name not in new.pins or pin not in new.pins[name]:
                if values.get(layout_net, layout_signature[layout_net]) != layout_signature[layout_net]:
                    return False
                continue
            if values.get(layout_net, layout_signature[layout_net]) != new_signature[new.pins[name][pin]]:
                return False
        holds_in_layout.endpoints = endpoints
        holds_in_layout.order = order
        return True

    # The same with z3: each register, clock gate and port that the net reaches, with the new net in its place
    trials = [0]

    def joined(old, value, glue):
        if glue == "or":
            return old | value
        if glue == "and":
            return old & value
        return value

    def proven_in_layout(net, candidate, glue=None):
        value = joined(layout_signature[net], new_signature[candidate], glue)
        if not holds_in_layout(net, value):
            return False
        trials[0] += 1
        prefix = f"T{trials[0]}"
        term = prover.define(new, "N", candidate)
        if glue:
            term = f"({glue} {prover.define(layout, 'L', net)} {term})"
        replaced = {net: term}
        for name, pin in holds_in_layout.endpoints:
            if name == "port":
                substituted = prover.define(layout, prefix, pin, replaced)
                if not prover.equal(substituted, prover.define(new, "N", pin)):
                    return False
                continue
            if pin in ("CLK", "SE", "SI"):
                continue
            layout_net = layout.pins[name][pin]
            substituted = prover.define(layout, prefix, layout_net, replaced)
            if name in new.pins and pin in new.pins[name]:
                reference = prover.define(new, "N", new.pins[name][pin])
            else:
                reference = prover.define(layout, "L", layout_net)
            if not prover.equal(substituted, reference):
                return False
        return True

    substitutions = []
    settled = set()
    base_cone, _ = cone(base, base_signature, [base.pins[name][pin] for name, pin in data_pins], set())

    # Gate levels from the registers back, so that the nets nearest the registers are tried first
    def levels(netlist, pins):
        level = {}
        frontier = [netlist.pins[name][pin] for name, pin in pins]
        depth = 0
        while frontier:
            following = []
            for net in frontier:
                if net in level:
                    continue
                level[net] = depth
                inputs = combinational_inputs(netlist, net)
                if inputs:
                    following.extend(inputs.values())
            frontier = following
            depth += 1
        return level

    # Registers and ports that a net reads. A net put in another's place must read all that the other read, and
    # every new register that the changed inputs read, so that random values that miss a case can't pass it.
    def reads(netlist, net, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                memo[current] = frozenset()
            elif driver[0] == "port":
                memo[current] = frozenset([("port", current)])
            elif netlist.sequential(driver[0]):
                memo[current] = frozenset([("register", driver[0])])
            else:
                inputs = [n for p, n in netlist.pins[driver[0]].items() if p not in outputs[netlist.masters[driver[0]]]]
                waiting = [n for n in inputs if n not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                memo[current] = frozenset().union(*(memo[n] for n in inputs))
            stack.pop()
        return memo[net]

    base_reads = {}
    new_reads = {}
    added_read = frozenset().union(*(reads(new, new.pins[name][pin], new_reads) for name, pin in data_pins)) & \
        frozenset(("register", name) for name in added)

    base_level = levels(base, data_pins)
    # Which changed registers each net reaches, in the base and in the new netlist
    def reached_registers(netlist, pins):
        reach = defaultdict(set)
        for index, (name, pin) in enumerate(pins):
            stack = [netlist.pins[name][pin]]
            while stack:
                net = stack.pop()
                if index in reach[net]:
                    continue
                reach[net].add(index)
                inputs = combinational_inputs(netlist, net)
                if inputs:
                    stack.extend(inputs.values())
        return reach

    base_reach = reached_registers(base, data_pins)
    new_reach = reached_registers(new, data_pins)
    shared_new_all = [net for net in new_reach if len(new_reach[net]) >= 2 and new_signature[net] not in constant
                      and combinational_inputs(new, net) is not None]

    unsettled = set(range(len(data_pins)))

    # Change a table's data where it leaves the entry: a named term of the new netlist that reads one old register
    # and new ones takes that register's place on those of its layout loads that lead to the changed registers.
    # Random values choose the loads (a load that leads elsewhere changes a register that must not change), and z3
    # proves all of them together.
    leaf_rewires = []
    if arguments.leaf_rewire:
        terms = []
        for net in sorted(new.driver):
            if net.startswith("_") or combinational_inputs(new, net) is None or not reads_added(net):
                continue
            read = [name for kind, name in reads(new, net, new_reads) if kind == "register" and name not in added_set]
            if len(read) == 1 and read[0] in layout.masters:
                terms.append((net, read[0]))
        print(f"eco cone: {len(terms)} named terms that change one old register's value")
        trial_pins = []
        for term, register in terms:
            old_net = next(n for p, n in layout.pins[register].items() if p in outputs[layout.masters[register]])
            # The layout's loads read the register's output; the term stands in with the same sense
            value = new_signature[term]
            inverted = simulation.mask & ~value
            if bin(inverted ^ layout_signature[old_net]).count("1") < bin(value ^ layout_signature[old_net]).count("1"):
                value, sense = inverted, "not"
            else:
                sense = None
            for load, pin in layout.loads.get(old_net, []):
                if layout.sequential(load) or layout.masters[load].startswith("ICG"):
                    continue
                output_pins = [p for p in layout.pins[load] if p in outputs[layout.masters[load]]]
                if len(output_pins) != 1:
                    continue
                inputs = {p: n for p, n in layout.pins[load].items() if p not in outputs[layout.masters[load]]}
                known = {p: (value if p == pin else layout_signature[n]) for p, n in inputs.items()}
                output = layout.pins[load][output_pins[0]]
                changed_value = eval(simulation.functions[layout.masters[load]][output_pins[0]], {},
                                     {"value": known}) & simulation.mask
                # One pin alone gives the changed registers their new value only for its own entry, so they are
                # left to the joint proof; every other register must keep its value
                # A load that leads to a shift input, such as a hold buffer on a scan chain, stays on the register
                if holds_in_layout(output, changed_value, skip=changed) and \
                        not any(p in ("CLK", "SE", "SI") for _, p in holds_in_layout.endpoints):
                    trial_pins.append((load, pin, term, sense, list(holds_in_layout.endpoints)))
        print(f"eco cone: {len(trial_pins)} layout pins on which a term may stand")

        # Prove all together on a copy of the layout's connections with the terms in place
        class Patched:
            pass
        patched = Patched()
        patched.driver = layout.driver
        patched.masters = layout.masters
        patched.sequential = layout.sequential
        patched.pins = dict(layout.pins)
        replaced = {}
        for index, (load, pin, term, sense, _) in enumerate(trial_pins):
            patched.pins[load] = dict(patched.pins[load])
            stand_in = f"leaf {index}"
            patched.pins[load][pin] = stand_in
            body = prover.define(new, "N", term)
            replaced[stand_in] = f"(not {body})" if sense else body
        endpoints = sorted({(name, pin) for *_, found in trial_pins for name, pin in found if name != "port"})
        proven = bool(trial_pins)
        for name, pin in endpoints:
            if pin in ("CLK", "SE", "SI"):
                continue
            substituted = prover.define(patched, "P", layout.pins[name][pin], replaced)
            if name in new.pins and pin in new.pins[name]:
                reference = prover.define(new, "N", new.pins[name][pin])
            else:
                reference = prover.define(layout, "L", layout.pins[name][pin])
            if not prover.equal(substituted, reference):
                print(f"eco cone: the terms in place leave {name}/{pin} unequal; no pin is taken")
                proven = False
                break
        if proven:
            for load, pin, term, sense, _ in trial_pins:
                leaf_rewires.append((load, pin, term, sense))
            reached = {name for name, _ in endpoints}
            done = {index for index in unsettled if data_pins[index][0] in reached}
            unsettled -= done
            settled.update(data_pins[index] for index in done)
        print(f"eco cone: {len(leaf_rewires)} layout pins take a term, settling {len(settled)} of {len(data_pins)} "
              f"register inputs")

    # Cover the changed registers greedily: a net that several of them read, the widest first, replaced
    # by a new net, alone or joined to the old net by an OR gate. Synthesis may copy a net, so the new net need not
    # reach the same registers; random values choose it and z3 proves it.
    choices = sorted((net for net in base_reach if len(base_reach[net]) >= 2
                      and combinational_inputs(base, net) is not None and layout_carries(net, net)),
                     key=lambda net: (-len(base_reach[net]), base_level.get(net, 0), net))
    fresh = sorted((net for net in shared_new_all if new_signature[net] not in present_base),
                   key=lambda net: (new_cells_for(net, set()), net))
    # A net that keeps a name of the RTL, such as a term held apart by a keep attribute, is the only one tried when
    # there is one: trying every new net against every shared base net takes hours at this size
    # A command that random values never spell leaves such a term at zero on all of them, so it is taken whatever its
    # values, and z3 decides.
    named = sorted(net for net in new_reach if len(new_reach[net]) >= 2 and not net.lstrip("\\").startswith("_")
                   and combinational_inputs(new, net) is not None and reads_added(net))
    if named:
        fresh = named
    print(f"eco cone: {len(choices)} shared base nets to replace, {len(fresh)} new shared nets to try")
    covers = []
    for net in choices if arguments.shared_cut else []:
        if not unsettled:
            break
        group = base_reach[net]
        if not group <= unsettled:
            continue
        order = [current for current in fanout_order(net) if current in base_cone]
        group_pins = [data_pins[index] for index in sorted(group)]
        first_name, first_pin = group_pins[0]
        first_cone, _ = cone(base, base_signature, [base.pins[first_name][first_pin]], set())
        first_order = [current for current in order if current in first_cone]
        found = None
        for candidate in fresh:
            for glue in ("or", "and", None):
                # one register first, then all of them
                values = {net: joined(base_signature[net], new_signature[candidate], glue)}
                for current in first_order:
                    gate, pin = base.driver[current]
                    inputs = {p: n for p, n in base.pins[gate].items() if p not in outputs[base.masters[gate]]}
                    value = {p: values.get(n, base_signature[n]) for p, n in inputs.items()}
                    values[current] = eval(simulation.functions[base.masters[gate]][pin], {}, {"value": value}) & simulation.mask
                if values.get(base.pins[first_name][first_pin], base_signature[base.pins[first_name][first_pin]]) != \
                        new_signature[new.pins[first_name][first_pin]]:
                    continue
                values = {net: joined(base_signature[net], new_signature[candidate], glue)}
                for current in order:
                    gate, pin = base.driver[current]
                    inputs = {p: n for p, n in base.pins[gate].items() if p not in outputs[base.masters[gate]]}
                    value = {p: values.get(n, base_signature[n]) for p, n in inputs.items()}
                    values[current] = eval(simulation.functions[base.masters[gate]][pin], {}, {"value": value}) & simulation.mask
                if all(values.get(base.pins[name][pin]) == new_signature[new.pins[name][pin]] for name, pin in group_pins) \
                        and proven_in_layout(net, candidate, glue):
                    found = (candidate, glue)
                    break
            if found:
                break
        if found:
            # Only the registers that the net reaches in the layout are settled. The layout may feed others of the
            # group through copies of the net, which take the same replacement.
            copies = [net] + [other for other in by_signature.get(layout_signature[net], []) if other != net]
            for copy in copies:
                if copy != net and not proven_in_layout(copy, found[0], found[1]):
                    continue
                if copy != net:
                    holds_in_layout(copy, joined(layout_signature[copy], new_signature[found[0]], found[1]))
                else:
                    holds_in_layout(net, joined(layout_signature[net], new_signature[found[0]], found[1]))
                reached_names = {name for name, _ in holds_in_layout.endpoints}
                done = {index for index in unsettled if data_pins[index][0] in reached_names}
                if not done:
                    continue
                covers.append((copy, found[0], found[1]))
                unsettled -= done
                settled.update(data_pins[index] for index in done)
    print(f"eco cone: {len(covers)} shared nets replaced, settling {len(data_pins) - len(unsettled)} of {len(data_pins)} "
          f"register inputs")
    # Join each register's old input to a term of its own by a gate at the register, where the new netlist has
    # such a term near the register: the old logic then keeps its cells and gains only the joining gate
    register_glue = []
    for name, pin in [data_pins[index] for index in sorted(unsettled)] if arguments.register_glue else []:
        layout_net = layout.pins[name].get(pin)
        new_net = new.pins[name][pin]
        if layout_net is None or layout_net not in layout_signature:
            continue
        near = []
        frontier = [new_net]
        for depth in range(3):
            following = []
            for net in frontier:
                inputs = combinational_inputs(new, net)
                if not inputs:
                    continue
                for input_net in inputs.values():
                    if input_net not in near and new_signature[input_net] not in constant:
                        near.append(input_net)
                        following.append(input_net)
            frontier = following
        near.sort(key=lambda net: (new_cells_for(net, set()), net))
        found = None
        for candidate in near:
            for glue in ("or", "and"):
                if joined(layout_signature[layout_net], new_signature[candidate], glue) != new_signature[new_net]:
                    continue
                term = f"({glue} {prover.define(layout, 'L', layout_net)} {prover.define(new, 'N', candidate)})"
                if prover.equal(term, prover.define(new, "N", new_net)):
                    found = (candidate, glue)
                    break
            if found:
                break
        if found:
            register_glue.append((name, pin, layout_net, found[0], found[1]))
            unsettled.discard(data_pins.index((name, pin)))
            settled.add((name, pin))
    if arguments.register_glue:
        print(f"eco cone: {len(register_glue)} register inputs joined to a term of their own at the register")

    glued = [(net, candidate, glue) for net, candidate, glue in covers if glue]
    substitutions.extend((net, candidate) for net, candidate, glue in covers if not glue)
    if not unsettled:
        gone = []
    for net in sorted(gone) if arguments.substitute else []:
        if net in avoid or not layout_carries(net, net):
            continue
        order = fanout_order(net)
        reached = [(name, pin) for name, pin in data_pins if base.pins[name][pin] in set(order) | {net}]
        for candidate in candidates:
            values = {net: new_signature[candidate]}
            for current in order:
                gate, pin = base.driver[current]
                inputs = {p: n for p, n in base.pins[gate].items() if p not in outputs[base.masters[gate]]}
                value = {p: values.get(n, base_signature[n]) for p, n in inputs.items()}
                values[current] = eval(simulation.functions[base.masters[gate]][pin], {}, {"value": value}) & simulation.mask
            if all(values.get(base.pins[name][pin]) == new_signature[new.pins[name][pin]] for name, pin in reached) \
                    and proven_in_layout(net, candidate):
                substitutions.append((net, candidate))
                settled.update(reached)
                break
    print(f"eco cone: {prover.checks} proofs so far")
    print(f"eco cone: {len(gone)} base nets lost their logic, {len(substitutions)} replaced by one new net each, "
          f"settling {len(settled)} of {len(data_pins)} register inputs")

    # Replace each substituted net by the new logic, then mend the register inputs that are still wrong
    moves = []
    for net, candidate in substitutions:
        moves.append((net, build(candidate)))
    glue_cells = []
    for net, candidate, glue in glued:
        cell = f"{arguments.prefix}glue_{len(glue_cells)}"
        output = f"{cell}_Y"
        new_nets.append(output)
        new_cells[cell] = arguments.or_cell if glue == "or" else arguments.and_cell
        glue_cells.append((cell, net, build(candidate), output))
        moves.append((net, output))
    inverted_terms = {}
    for load, pin, term, sense in leaf_rewires:
        net = build(term)
        if sense:
            if term not in inverted_terms:
                cell = f"{arguments.prefix}leaf_{len(inverted_terms)}"
                output = f"{cell}_Y"
                new_nets.append(output)
                new_cells[cell] = arguments.inverter_cell
                connections.append((cell, "A", net, term))
                connections.append((cell, "Y", output, None))
                inverted_terms[term] = output
            net = inverted_terms[term]
        rewires.append((load, pin, net))
    for name, pin, layout_net, candidate, glue in register_glue:
        cell = f"{arguments.prefix}glue_{len(glue_cells)}"
        output = f"{cell}_Y"
        new_nets.append(output)
        new_cells[cell] = arguments.or_cell if glue == "or" else arguments.and_cell
        glue_cells.append((cell, layout_net, build(candidate), output))
        rewires.append((name, pin, output))
    for name, pin in data_pins:
        if (name, pin) not in settled:
            mend(new.pins[name][pin], base.pins[name].get(pin), (name, pin))

    # New registers: scan flops, clocked like a register of the layout on the same clock, stitched in before it
    new_flops = []
    for name in added:
        clock = new.pins[name]["CLK"]
        sibling = next((load for load, pin in new.loads[clock] if pin == "CLK" and load in layout.masters
                        and re.match(r"^SDFH", layout.masters[load])), None)
        if sibling is None:
            fail(f"new register {name} has no scan flop of the layout on its clock")
        output = build(new.pins[name]["QN"]) if new.loads.get(new.pins[name]["QN"]) else None
        data = build(new.pins[name]["D"])
        new_flops.append((name, scan_master(new.masters[name]), sibling, data, output))

    with open(arguments.edits, "w") as edits:
        edits.write("# ECO edits, written by scripts/eco_cone.py\n")
        for net in new_nets:
            edits.write(f"net {net}\n")
        for cell, master in sorted(new_cells.items()):
            edits.write(f"cell {cell} {master}\n")
        for cell, pin, net, _ in connections:
            if net is not None:
                edits.write(f"connect {cell} {pin} {net}\n")
        for name, master, sibling, data, output in new_flops:
            edits.write(f"flop {name} {master} {sibling} {data} {output or '-'}\n")
        for cell, pin, net in rewires:
            edits.write(f"rewire {cell} {pin} {net}\n")
        for net, replacement in moves:
            edits.write(f"move {net} {replacement}\n")
        for cell, net, term, output in glue_cells:
            edits.write(f"connect {cell} A {net}\n")
            edits.write(f"connect {cell} B {term}\n")
            edits.write(f"connect {cell} Y {output}\n")

    with open(arguments.report, "w") as report:
        report.write(f"changed registers: {len(changed)}\n")
        groups = defaultdict(int)
        new_groups = set()
        for name in list(changed) + added:
            group = re.sub(r"\[\d+\]", "[*]", name)
            groups[group] += 1
            if name in added:
                new_groups.add(group)
        for group, count in sorted(groups.items()):
            label = "  (new)" if group in new_groups else ""
            report.write(f"  {count:5d}  {group}{label}\n")
        report.write(f"new registers: {len(added)}\n")
        report.write(f"new logic cells: {len(new_cells)}\n")
        types = defaultdict(int)
        for master in new_cells.values():
            types[base_type(master)] += 1
        report.write("  " + ", ".join(f"{t} {c}" for t, c in sorted(types.items())) + "\n")
        report.write(f"layout pins given a new term: {len(leaf_rewires)}\n")
        report.write(f"register inputs joined at the register: {len(register_glue)}\n")
        report.write(f"nets replaced: {len(moves)}, {len(glued)} of them through a gate that joins the old net\n")
        for net, replacement in moves:
            report.write(f"  {net} -> {replacement}\n")
        report.write(f"kept gates rewired: {len(kept_gates)}\n")
        report.write(f"pins rewired: {len(rewires)}\n")
        report.write(f"new nets: {len(new_nets)}\n")
    print(open(arguments.report).read(), end="")
    print(f"eco cone: {prover.checks} proofs of equal logic by z3")
    print(f"eco cone: edits in {arguments.edits}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
