#!/usr/bin/env python3
"""Derive a functional ECO from two synthesized netlists and the routed base.

    eco_derive.py --liberty LIB [--liberty LIB ...] BASE_SYNTH NEW_SYNTH BASE_LAYOUT.v CHANGE.json
"""

import argparse
import hashlib
import json
import random
import re
import sys
from collections import Counter, defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# Registers and ports draw random values, a quarter of the patterns with a
# bias to 0 and a quarter to 1, so that wide AND and OR terms toggle too.
# Nets that still toggle on fewer patterns are matched by structure only.
RARE = 24
INVERTER = "sky130_fd_sc_hd__inv_2"
CANDIDATES_PER_ROUND = 400


class DeriveError(Exception):
    pass


# Liberty

class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.buses = set()
        self.sequential = False

    def direction(self, pin):
        base = pin.split("[")[0]
        if base in self.inputs:
            return "input"
        if base in self.outputs:
            return "output"
        return None


def compile_function(text, inputs):
    if text in ("0", "1"):
        return (lambda: MASK) if text == "1" else (lambda: 0), ()
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    if not set(names) <= inputs:
        return None
    body = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(f"lambda {', '.join(names)}: {body}"), tuple(names)


def read_liberty(paths):
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\",)]*)")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    masters = {}
    for path in paths:
        stack = []
        master = pin = None
        functions = {}
        with open(path) as handle:
            for line in handle:
                opened = group.match(line) if "{" in line else None
                for index in range(line.count("{")):
                    kind, name = opened.groups() if opened and index == 0 else ("", "")
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        master = masters[name] = Master(name)
                        functions = {}
                    elif master and len(stack) == 3 and kind in ("pin", "bus"):
                        pin = name.split("[")[0]
                        if kind == "bus":
                            master.buses.add(pin)
                    elif master and len(stack) == 3 and kind in ("ff", "latch", "statetable"):
                        master.sequential = True
                found = attribute.match(line)
                if found and master and len(stack) == 2 and found.group(1) == "clock_gating_integrated_cell":
                    master.sequential = True
                if found and pin and len(stack) == 3:
                    key, value = found.groups()
                    if key == "direction" and value.strip() == "input":
                        master.inputs.add(pin)
                    elif key == "direction" and value.strip() == "output":
                        master.outputs.setdefault(pin, None)
                    elif key == "function":
                        functions[pin] = value.strip()
                for _ in range(line.count("}")):
                    kind = stack.pop()
                    if kind in ("pin", "bus") and len(stack) == 2:
                        pin = None
                    elif kind == "cell" and len(stack) == 1:
                        if not master.sequential:
                            for name, text in functions.items():
                                if name in master.outputs:
                                    master.outputs[name] = compile_function(text, master.inputs)
                        master.anchor = master.sequential or None in master.outputs.values()
                        master = None
        if stack:
            raise DeriveError(f"{path}: {len(stack)} groups not closed")
    return masters


# Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01]|\d+|\S")


def register_name(instance):
    """A register's RTL name: synthesis appends the flop type after a $."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def odb_name(name):
    """The layout's spelling of a Verilog name."""
    if name.startswith("\\"):
        return re.sub(r"([/\[\]])", r"\\\1", name[1:])
    return name


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.parse(open(path).read())
        self.connect()

    def fail(self, message):
        raise DeriveError(f"{self.path}: {message}")

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        vectors = {}
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                self.fail("unexpected end")
            token = tokens[position]
            if expected is not None and token != expected:
                self.fail(f"expected {expected!r}, found {token!r} after {' '.join(tokens[max(0, position - 8):position])}")
            position += 1
            return token

        def bits(name):
            if position < len(tokens) - 2 and tokens[position] == "[" and tokens[position + 2] == "]":
                take("[")
                index = take()
                take("]")
                return [f"{name}[{index}]"]
            if name in vectors:
                high, low = vectors[name]
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            return [name]

        def expression():
            if tokens[position] == "{":
                take("{")
                nets = []
                while True:
                    nets += expression()
                    if take() == "}":
                        return nets
            if tokens[position] == ")":
                return []
            token = take()
            if re.fullmatch(r"\d+'[bB][01]", token):
                return [f"1'b{token[-1]}"]
            if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", token):
                self.fail(f"connection not understood: {token!r}")
            return bits(token)

        take("module")
        take()
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "wire"):
                width = None
                if tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    name = take()
                    if width:
                        vectors[name] = width
                    if token != "wire":
                        for bit in bits(name):
                            self.ports[bit] = token
                    if take() == ";":
                        break
                continue
            name = take()
            if token not in self.masters:
                # taps and fill have no Liberty view and no signal pins
                if tokens[position:position + 3] == ["(", ")", ";"]:
                    position += 3
                    continue
                self.fail(f"statement or cell not understood: {token!r}")
            master = self.masters[token]
            if name in self.cells:
                self.fail(f"instance {name} twice")
            pins = {}
            take("(")
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                nets = expression()
                take(")")
                if tokens[position] == ",":
                    take(",")
                if pin in master.buses:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                elif len(nets) == 1:
                    pins[pin] = nets[0]
                elif nets:
                    self.fail(f"{name}.{pin} takes {len(nets)} nets")
            take(")")
            take(";")
            for pin in pins:
                if master.direction(pin) is None:
                    self.fail(f"{master.name} has no pin {pin} ({name})")
            self.cells[name] = [token, pins]

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.masters[master].direction(pin) == "output":
                    if net in self.driver:
                        self.fail(f"net {net} has two drivers, {name} and {self.driver[net][0]}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for net in list(self.loads):
            if net not in self.driver and not net.startswith("1'b"):
                self.fail(f"net {net} has loads but no driver, the first {self.loads[net][0]}")

    def is_anchor_cell(self, name):
        return self.masters[self.cells[name][0]].anchor

    def anchor(self, net):
        """The name of a net that both netlists and the layout share, if any."""
        if net.startswith("1'b"):
            return f"constant {net[-1]}"
        cell, pin = self.driver[net]
        if cell == "port":
            return f"port {pin}"
        if self.is_anchor_cell(cell):
            return f"{register_name(cell)}/{pin}"
        master = self.masters[self.cells[cell][0]]
        function = master.outputs[pin]
        if not function[1]:
            return f"constant {function[0]() & 1}"
        return None

    def endpoints(self):
        """Each register, macro and clock gate input and output port, by name."""
        found = {}
        for port, direction in self.ports.items():
            if direction == "output":
                found[f"port {port}"] = ("port", port)
        for name, (master, pins) in self.cells.items():
            if self.is_anchor_cell(name):
                for pin in pins:
                    if self.masters[master].direction(pin) == "input":
                        found[f"{register_name(name)}/{pin}"] = (name, pin)
        return found

    def pins(self, name, direction):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in pins.items() if self.masters[master].direction(pin) == direction]

    def endpoint_net(self, endpoint):
        cell, pin = endpoint
        return pin if cell == "port" else self.cells[cell][1][pin]

    def order(self):
        """Combinational cells, each after the cells that drive it."""
        pending = {}
        ready = []
        for name, (master, pins) in self.cells.items():
            if self.is_anchor_cell(name):
                continue
            inputs = [net for pin, net in pins.items() if self.masters[master].direction(pin) == "input"]
            waiting = {net for net in inputs if self.anchor(net) is None and net in self.driver}
            pending[name] = len(waiting)
            if not waiting:
                ready.append(name)
        users = defaultdict(list)
        for name in pending:
            master, pins = self.cells[name]
            for net in {net for pin, net in pins.items() if self.masters[master].direction(pin) == "input"}:
                if self.anchor(net) is None and net in self.driver:
                    users[net].append(name)
        result = []
        while ready:
            name = ready.pop()
            result.append(name)
            master, pins = self.cells[name]
            for pin, net in pins.items():
                if self.masters[master].direction(pin) == "output":
                    for user in users[net]:
                        pending[user] -= 1
                        if pending[user] == 0:
                            ready.append(user)
        if len(result) != len(pending):
            stuck = sorted(name for name, count in pending.items() if count)
            self.fail(f"combinational loop through {len(stuck)} cells, such as {stuck[0]}")
        return result


# simulation and structure

def anchor_value(key, seed):
    generator = random.Random(hashlib.sha256(f"{seed} {key}".encode()).digest())
    if key.startswith("constant "):
        return MASK if key.endswith("1") else 0
    half, quarter = WIDTH // 2, WIDTH // 4
    value = generator.getrandbits(half)
    low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    return value | low << half | high << (half + quarter)


def evaluate(netlist, name, values, forced=None):
    master, pins = netlist.cells[name]
    outputs = {}
    for pin, (function, names) in ((p, f) for p, f in netlist.masters[master].outputs.items() if p in pins):
        arguments = []
        for input_pin in names:
            net = pins.get(input_pin)
            if net is None:
                raise DeriveError(f"{netlist.path}: {name}.{input_pin} is open")
            arguments.append(forced[net] if forced and net in forced else values[net])
        outputs[pins[pin]] = function(*arguments) & MASK
    return outputs


def simulate(netlist, seed, order=None):
    values = {}
    for net in set(netlist.driver) | set(netlist.loads):
        key = netlist.anchor(net)
        if key is not None:
            values[net] = anchor_value(key, seed)
    for name in order or netlist.order():
        values.update(evaluate(netlist, name, values))
    return values


def structure(netlist, order, table):
    """A number for each net that two netlists share exactly when the nets are
    built alike from the same anchors; buffers are looked through."""
    ids = {}
    for net in set(netlist.driver) | set(netlist.loads):
        key = netlist.anchor(net)
        if key is not None:
            ids[net] = table.setdefault(("anchor", key), len(table))
    for name in order:
        master, pins = netlist.cells[name]
        for pin, (function, names) in netlist.masters[master].outputs.items():
            if pin not in pins:
                continue
            inputs = tuple(ids[pins[input_pin]] for input_pin in names)
            if function is not None and len(names) == 1 and function(5) == 5:
                ids[pins[pin]] = inputs[0]
            else:
                text = master_function(netlist.masters[master], pin)
                ids[pins[pin]] = table.setdefault((text, inputs), len(table))
    return ids


FUNCTION_TEXT = {}


def master_function(master, pin):
    """The output's behaviour on a truth table of its inputs, which names it
    whatever the drive strength or cell family."""
    key = (master.name, pin)
    if key not in FUNCTION_TEXT:
        function, names = master.outputs[pin]
        patterns = [sum(1 << row for row in range(1 << len(names)) if row >> bit & 1) for bit in range(len(names))]
        FUNCTION_TEXT[key] = (len(names), function(*patterns) & ((1 << (1 << len(names))) - 1))
    return FUNCTION_TEXT[key]


def rare(value):
    ones = bin(value).count("1")
    return ones < RARE or ones > WIDTH - RARE


def cone_registers(netlist, net, names):
    """The registers among names that a net reads through logic."""
    found, seen, stack = set(), set(), [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        key = netlist.anchor(net)
        if key is not None:
            if key.rsplit("/", 1)[0] in names:
                found.add(key.rsplit("/", 1)[0])
            continue
        stack += [net for _, net in netlist.pins(netlist.driver[net][0], "input")]
    return sorted(found)


# the layout, changed step by step

LOCKUP = re.compile(r"sky130_fd_sc_hd__dlxt")
CHAIN_BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")
CLOCK_PINS = {"CLK", "CLK_N", "clk0", "clk1"}
KEPT = re.compile(r"sky130_fd_sc_hd__(conb|tapvpwrvgnd|fill|decap|sdlclkp|dlclkp)")
DIODE = re.compile(r"sky130_fd_sc_hd__diode")


class Patch:
    def __init__(self, layout, new, new_values, seed):
        self.layout = layout
        self.new = new
        self.new_values = new_values
        self.seed = seed
        self.cells = []
        self.registers = []
        self.nets = []
        self.moves = []
        self.copied = {}
        self.refresh()

    def refresh(self):
        layout = self.layout
        layout.connect()
        self.order = layout.order()
        self.position = {name: index for index, name in enumerate(self.order)}
        self.values = simulate(layout, self.seed, self.order)
        self.anchors = {}
        self.available = {}
        for net, value in self.values.items():
            key = layout.anchor(net)
            if key is not None:
                # the first net by name, whatever order the simulation gave
                if key not in self.anchors or net < self.anchors[key]:
                    self.anchors[key] = net
            elif not rare(value):
                rank = (self.buffer_depth(net), net)
                if value not in self.available or rank < self.available[value][0]:
                    self.available[value] = (rank, net)

    def buffer_depth(self, net):
        """Buffers and inverters between a net and the cell that makes its
        value: the copy of a value nearest its source is taken."""
        depth = 0
        while True:
            cell, pin = self.layout.driver[net]
            if cell == "port" or self.layout.is_anchor_cell(cell):
                return depth
            function, names = self.layout.masters[self.layout.cells[cell][0]].outputs[pin]
            if len(names) != 1:
                return depth
            net = self.layout.cells[cell][1][names[0]]
            depth += 1

    def fanout(self, net):
        """The combinational cells behind a net, in order, the register and
        port pins that it reaches, and every net on the way."""
        cells, endpoints, seen, stack = set(), set(), set(), [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in self.layout.loads.get(net, []):
                if cell == "port" or self.layout.is_anchor_cell(cell):
                    endpoints.add((cell, pin))
                elif cell not in cells:
                    cells.add(cell)
                    stack += [net for _, net in self.layout.pins(cell, "output")]
        return sorted(cells, key=self.position.get), endpoints, seen

    def lookup(self, new_net, excluded):
        """The layout's net for a net of the new netlist, if it has one."""
        key = self.new.anchor(new_net)
        choices = [self.copied.get(new_net)]
        # An input port is taken behind its input buffer, as every other load.
        if key is None or key.startswith("port "):
            choices.append(self.available.get(self.new_values[new_net], (None, None))[1])
        if key is not None:
            choices.append(self.anchors.get(key))
        return next((net for net in choices if net is not None and net not in excluded), None)

    def cost(self, new_net, excluded, limit=100):
        """The cells that a copy of a net's cone takes, or None."""
        needed, stack = set(), [new_net]
        while stack:
            net = stack.pop()
            if self.lookup(net, excluded) is not None:
                continue
            cell, _ = self.new.driver.get(net, ("port", None))
            if cell == "port" or self.new.is_anchor_cell(cell):
                return None
            if cell not in needed:
                needed.add(cell)
                if len(needed) > limit:
                    return None
                stack += [net for _, net in self.new.pins(cell, "input")]
        return len(needed)

    def build(self, new_net, excluded):
        """The layout's net for a net of the new netlist, copying its cone where needed."""
        found = self.lookup(new_net, excluded)
        if found is not None:
            return found
        cell, _ = self.new.driver[new_net]
        master, pins = self.new.cells[cell]
        copy = {}
        for pin, net in self.new.pins(cell, "output"):
            copy[pin] = self.copied[net] = self.fresh(net, self.layout.driver, self.nets)
        for pin, net in self.new.pins(cell, "input"):
            copy[pin] = self.build(net, excluded)
        self.layout.cells[self.fresh(cell, self.layout.cells, self.cells)] = [master, copy]
        return self.copied[new_net]

    def fresh(self, name, taken, made):
        escaped = name.startswith("\\")
        name = ("\\eco_" if escaped else "eco_") + name.lstrip("\\")
        while name in taken or name in self.layout.loads or name in made:
            name += "_"
        made.append(name)
        return name

    def describe(self, net):
        """What an existing net carries, traced back through buffers and inverters."""
        inverted = False
        while self.layout.anchor(net) is None:
            cell, pin = self.layout.driver[net]
            function, names = self.layout.masters[self.layout.cells[cell][0]].outputs[pin]
            if len(names) != 1:
                return f"logic of the base at {cell}/{pin}"
            inverted ^= function(1) & 1 == 0
            net = self.layout.cells[cell][1][names[0]]
        return ("inverted " if inverted else "") + self.layout.anchor(net)

    def move(self, pins, net):
        for cell, pin in pins:
            self.moves.append((cell, pin, self.layout.cells[cell][1][pin], net))
            self.layout.cells[cell][1][pin] = net


def endpoint_key(cell, pin):
    return f"port {pin}" if cell == "port" else f"{register_name(cell)}/{pin}"


def scan_pin(layout, cell, pin, scan_out):
    """A pin of the scan chains: a scan input or enable, a lockup latch, a
    scan output, or a cell that drives one."""
    if cell == "port":
        return bool(scan_out.fullmatch(f"port {pin}"))
    if pin in ("SCD", "SCE") or LOCKUP.match(layout.cells[cell][0]):
        return True
    return any(scan_out.fullmatch(endpoint_key(*end)) for _, out in layout.pins(cell, "output")
               for end in layout.loads.get(out, []))


def chain_buffer(layout, cell, scan_out):
    """A repair buffer that drives scan pins alone, such as one between a
    flop and the next scan input; bridging a removed flop takes it away."""
    if cell == "port" or not CHAIN_BUFFER.match(layout.cells[cell][0]):
        return False
    loads = [end for _, out in layout.pins(cell, "output") for end in layout.loads.get(out, [])]
    return bool(loads) and all(load != "port" and pin != "SCE" and
                               (scan_pin(layout, load, pin, scan_out) or chain_buffer(layout, load, scan_out))
                               for load, pin in loads)


def functional_loads(patch, net, targets):
    """The loads of a net through which it reaches an endpoint of the new
    netlist; those that reach only removed registers stay where they are."""
    layout = patch.layout
    found = []
    for cell, pin in layout.loads.get(net, []):
        if cell == "port" or layout.is_anchor_cell(cell):
            ends = [(cell, pin)]
        else:
            ends = [end for _, out in layout.pins(cell, "output") for end in patch.fanout(out)[1]]
        if any(endpoint_key(*end) in targets for end in ends):
            found.append((cell, pin))
    return found


def mend(patch, targets, limit, scan_out):
    """Finds the layout net whose loads, moved to a copy of some net of the new
    netlist, mend the most endpoints with the fewest new cells."""
    layout, new_values = patch.layout, patch.new_values
    points = {key: point for key, point in layout.endpoints().items() if key in targets}
    wrong = {key for key, point in points.items()
             if patch.values[layout.endpoint_net(point)] != new_values[targets[key]]}
    if not wrong:
        return None, wrong
    reach = Counter()
    for key in wrong:
        seen, stack = set(), [layout.endpoint_net(points[key])]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            cell, _ = layout.driver.get(net, ("port", None))
            if cell == "port" or (layout.anchor(net) or "").startswith("constant"):
                continue
            if net not in patch.clocks:
                reach[net] += 1
            if not layout.is_anchor_cell(cell):
                stack += [net for _, net in layout.pins(cell, "input")]
    by_value = defaultdict(list)
    for net, value in new_values.items():
        by_value[value].append(net)
    best = None
    for net, bound in sorted(reach.items(), key=lambda item: (-item[1], item[0]))[:limit]:
        if best and bound < best[0][0]:
            break
        cells, endpoints, excluded = patch.fanout(net)
        if any(scan_pin(layout, cell, pin, scan_out) for cell, pin in endpoints):
            continue
        ends = {endpoint_key(*end): layout.endpoint_net(end) for end in endpoints if endpoint_key(*end) in targets}
        right = []
        for forced_value in (0, MASK):
            forced = {net: forced_value}
            for cell in cells:
                forced.update(evaluate(layout, cell, patch.values, forced))
            good = MASK
            for key, end in ends.items():
                good &= ~(forced.get(end, patch.values[end]) ^ new_values[targets[key]])
            right.append(good & MASK)
        if right[0] | right[1] != MASK:
            continue
        care, need = right[0] ^ right[1], right[1] & ~right[0]
        if bin(care).count("1") < RARE:
            continue
        if care == MASK:
            matches = [(w, False) for w in by_value.get(need, [])] + [(w, True) for w in by_value.get(~need & MASK, [])]
        else:
            matches = [(w, inverted) for w, value in new_values.items() for inverted in (False, True)
                       if ((~value if inverted else value) & care) == need]
        gain = len(wrong & set(ends))
        loads = functional_loads(patch, net, targets)
        for candidate, inverted in matches[:50]:
            cost = patch.cost(candidate, excluded)
            if cost is not None:
                score = (gain, -cost - inverted, -len(loads), net)
                if best is None or score > best[0]:
                    best = (score, net, candidate, inverted, excluded, loads)
    return best, wrong


def derive(arguments):
    masters = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, masters)
    new = Netlist(arguments.new, masters)
    layout = Netlist(arguments.layout, masters)
    clocks = set()
    if arguments.clock_nets:
        with open(arguments.clock_nets) as handle:
            clocks = {line.strip() for line in handle if line.strip()}
        layout_names = {odb_name(net): net for net in set(layout.driver) | set(layout.loads)}
        if not clocks <= set(layout_names):
            raise DeriveError(f"clock net {sorted(clocks - set(layout_names))[0]} is not in the layout's netlist")
        clocks = {layout_names[name] for name in clocks}
    scan_out = re.compile(arguments.scan_out)
    report = []

    # registers by name
    def registers(netlist):
        return {register_name(name): name for name in netlist.cells if netlist.is_anchor_cell(name)}

    base_registers, new_registers, layout_registers = registers(base), registers(new), registers(layout)
    missing = sorted(set(base_registers) - set(layout_registers))
    if missing:
        raise DeriveError(f"{len(missing)} registers of the base netlist are not in the layout, such as {missing[0]}")
    added = sorted(set(new_registers) - set(base_registers))
    removed = sorted(set(base_registers) - set(new_registers))
    for name in sorted(set(new_registers) & set(base_registers)):
        kinds = [re.sub(r"_\d+$", "", netlist.cells[found[name]][0])
                 for netlist, found in ((base, base_registers), (new, new_registers))]
        if kinds[0] != kinds[1]:
            raise DeriveError(f"register {name} changes from {kinds[0]} to {kinds[1]}")
    for name in added + removed:
        master = (new.cells[new_registers[name]] if name in added else base.cells[base_registers[name]])[0]
        if not re.match(r"sky130_fd_sc_hd__df", master):
            raise DeriveError(f"{name} ({master}) is {'added' if name in added else 'removed'}, and only flops can be")

    # endpoints of the base netlist against the new one
    base_order, new_order = base.order(), new.order()
    table = {}
    base_ids, new_ids = structure(base, base_order, table), structure(new, new_order, table)
    base_values, new_values = simulate(base, arguments.seed, base_order), simulate(new, arguments.seed, new_order)
    base_points, new_points = base.endpoints(), new.endpoints()
    reasons = Counter()
    changed = {}
    for key, point in sorted(new_points.items()):
        if scan_out.fullmatch(key) or key.rsplit("/", 1)[0] in added:
            continue
        if key not in base_points:
            raise DeriveError(f"endpoint {key} is new, but its register is not")
        new_net, base_net = new.endpoint_net(point), base.endpoint_net(base_points[key])
        if new_ids[new_net] == base_ids[base_net]:
            reasons["the same cells from the same registers and ports"] += 1
        elif new_values[new_net] == base_values[base_net]:
            reasons["other cells, equal on every pattern" + (", which seldom toggle" if rare(new_values[new_net]) else "")] += 1
        elif key.endswith(tuple("/" + pin for pin in CLOCK_PINS)):
            raise DeriveError(f"the clock of {key} changes, and the derivation does not build clocks")
        else:
            reads = cone_registers(new, new_net, added) + cone_registers(base, base_net, removed)
            if reads:
                changed[key] = f"reads {reads[0]}, {'added' if reads[0] in added else 'removed'}"
                reasons[f"changed, reading a register that is {'added' if reads[0] in added else 'removed'}"] += 1
            else:
                changed[key] = "differs on some pattern, with no register added or removed in its cone"
                reasons["changed, " + changed[key]] += 1
    for key in base_points:
        if key not in new_points and key.rsplit("/", 1)[0] not in removed:
            raise DeriveError(f"endpoint {key} is gone, but its register is not")

    # the layout must do what the base netlist does
    layout_points = layout.endpoints()
    layout_values = simulate(layout, arguments.seed)
    for key, point in base_points.items():
        if scan_out.fullmatch(key):
            continue
        if key not in layout_points:
            raise DeriveError(f"endpoint {key} of the base netlist is not in the layout")
        if layout_values[layout.endpoint_net(layout_points[key])] != base_values[base.endpoint_net(point)]:
            raise DeriveError(f"the layout differs from the base netlist at {key}")

    # added registers first, so that the mending can read them
    patch = Patch(layout, new, new_values, arguments.seed)
    patch.clocks = clocks
    for name in added:
        cell = new_registers[name]
        outputs = {}
        for pin, net in new.pins(cell, "output"):
            if net in layout.driver or net in layout.loads:
                outputs[pin] = patch.fresh(net, layout.driver, patch.nets)
            else:
                outputs[pin] = net
                patch.nets.append(net)
        layout.cells[cell] = [new.cells[cell][0], outputs]
        patch.registers.append(cell)
    patch.refresh()

    # mending, net by net, then endpoint by endpoint
    targets = {key: new.endpoint_net(point) for key, point in new_points.items()
               if key.rsplit("/", 1)[0] not in added and not scan_out.fullmatch(key)}
    mended = []
    while True:
        best, wrong = mend(patch, targets, arguments.candidates, scan_out)
        if best is None:
            break
        _, net, candidate, inverted, excluded, loads = best
        source = patch.build(candidate, excluded)
        if inverted:
            inverter = patch.fresh(candidate + "_inverted", layout.cells, patch.cells)
            output = patch.fresh(candidate + "_inverted", layout.driver, patch.nets)
            layout.cells[inverter] = [arguments.inverter, {"A": source, "Y": output}]
            source = output
        patch.move(loads, source)
        mended.append(f"net {net}: {len(loads)} loads to {source}, {best[0][0]} endpoints mended, "
                      f"{-best[0][1]} cells")
        patch.refresh()
    points = layout.endpoints()
    for key in sorted(wrong):
        cell, pin = points[key]
        if cell == "port":
            raise DeriveError(f"output port {key} cannot be mended")
        patch.move([(cell, pin)], patch.build(targets[key], set()))
        mended.append(f"pin {key}: alone")
    patch.refresh()

    # inputs of the added registers, clocks apart
    peers = {}
    for cell in patch.registers:
        pins = dict(new.pins(cell, "input"))
        clock = new_values[pins.pop("CLK")]
        peers[cell] = sorted(name for key, name in layout_registers.items()
                             if key not in removed and "SCD" in layout.cells[name][1]
                             and patch.values.get(layout.cells[name][1].get("CLK")) == clock)
        if not peers[cell]:
            raise DeriveError(f"no scan flop of the layout shares the clock of {cell}")
        for pin, net in pins.items():
            layout.cells[cell][1][pin] = patch.build(net, set())
    patch.refresh()

    # A new cell leaves open an output that nothing reads; a flop's Q always
    # feeds its scan chain.
    for cell in patch.cells + patch.registers:
        for pin, net in layout.pins(cell, "output"):
            if not layout.loads.get(net) and not (cell in patch.registers and pin == "Q"):
                del layout.cells[cell][1][pin]
                patch.nets.remove(net)
    patch.refresh()

    # the whole changed layout on fresh patterns
    fresh_new = simulate(new, arguments.seed + 1, new_order)
    fresh_layout = simulate(layout, arguments.seed + 1, patch.order)
    points = layout.endpoints()
    for cell in patch.registers:
        for pin, net in new.pins(cell, "input"):
            if pin != "CLK":
                targets[f"{register_name(cell)}/{pin}"] = net
    for key, net in targets.items():
        if fresh_layout[layout.endpoint_net(points[key])] != fresh_new[net]:
            raise DeriveError(f"the changed layout differs from the new netlist at {key}")

    # Cells left without loads, as the layout script will find them; the
    # removed flops' outputs must then reach their scan chains alone.
    dead = {layout_registers[name] for name in removed}
    stack = [old for _, _, old, _ in patch.moves]
    stack += [net for cell in dead for pin, net in layout.pins(cell, "input") if pin not in ("CLK", "SCD")]
    while stack:
        net = stack.pop()
        cell, _ = layout.driver.get(net, ("port", None))
        if cell == "port" or cell in dead or layout.is_anchor_cell(cell) or KEPT.match(layout.cells[cell][0]):
            continue
        outputs = [out for _, out in layout.pins(cell, "output")]
        if clocks & set(outputs):
            continue
        if any(load == "port" or (load not in dead and not DIODE.match(layout.cells[load][0]))
               for out in outputs for load, _ in layout.loads.get(out, [])):
            continue
        dead.add(cell)
        dead.update(load for out in outputs for load, _ in layout.loads.get(out, []))
        stack += [net for _, net in layout.pins(cell, "input")]
    for name in removed:
        cell = layout_registers[name]
        stack = [layout.cells[cell][1]["Q"]]
        while stack:
            for load, _ in layout.loads.get(stack.pop(), []):
                if load != "port" and load not in dead and chain_buffer(layout, load, scan_out):
                    dead.add(load)
                    stack += [out for _, out in layout.pins(load, "output")]
    for name in removed:
        cell = layout_registers[name]
        for load, pin in layout.loads.get(layout.cells[cell][1]["Q"], []):
            if not (load in dead or scan_pin(layout, load, pin, scan_out)):
                raise DeriveError(f"removed register {name} still drives {endpoint_key(load, pin)}")

    report.append(f"eco derive: {sum(reasons.values())} endpoints compared, {len(changed)} changed; "
                  f"{len(added)} registers added, {len(removed)} removed")
    for why, count in sorted(reasons.items(), key=lambda item: -item[1]):
        report.append(f"eco derive: {count} endpoints: {why}")
    for key, why in sorted(changed.items()):
        report.append(f"eco derive: changed {key}: {why}")
    for line in mended:
        report.append(f"eco derive: mended {line}")
    report.append(f"eco derive: {len(patch.cells)} cells and {len(patch.registers)} registers added, "
                  f"{len(removed)} registers removed, {len(patch.moves)} pins reconnected, "
                  f"{len(dead) - len(removed)} further cells left without loads")
    made = set(patch.nets)
    existing = {net for cell in patch.cells + patch.registers for net in layout.cells[cell][1].values() if net not in made}
    existing |= {net for _, _, _, net in patch.moves if net not in made}
    change = {
        "registers": [{"name": odb_name(cell), "master": layout.cells[cell][0],
                       "pins": {pin: odb_name(net) for pin, net in layout.cells[cell][1].items()},
                       "peers": [odb_name(name) for name in peers[cell]]} for cell in patch.registers],
        "cells": [{"name": odb_name(cell), "master": layout.cells[cell][0],
                   "pins": {pin: odb_name(net) for pin, net in layout.cells[cell][1].items()}} for cell in patch.cells],
        "nets": [odb_name(net) for net in patch.nets],
        "reconnect": [{"instance": odb_name(cell), "pin": pin, "from": odb_name(old), "to": odb_name(net)}
                      for cell, pin, old, net in patch.moves],
        "existing": {odb_name(net): patch.describe(net) for net in sorted(existing)},
        "removed": [odb_name(layout_registers[name]) for name in removed],
        "swept": sorted(odb_name(cell) for cell in dead if register_name(cell) not in removed),
        "changed": changed,
        "report": report,
    }
    return change


def tcl_word(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_word(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    text = str(value)
    if re.search(r"[{}]|\\$", text):
        raise DeriveError(f"name {text!r} cannot be written for the layout script")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().split("\n")[0])
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--candidates", type=int, default=CANDIDATES_PER_ROUND)
    parser.add_argument("--inverter", default=INVERTER)
    parser.add_argument("--scan-out", default=r"port scan_out\[\d+\]")
    parser.add_argument("--clock-nets")
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("layout")
    parser.add_argument("change")
    arguments = parser.parse_args()
    try:
        change = derive(arguments)
    except (DeriveError, OSError) as error:
        print(f"eco derive: {error}", file=sys.stderr)
        return 1
    with open(arguments.change, "w") as handle:
        json.dump(change, handle, indent=1)
    # The router's Tcl has no JSON reader, so the layout script reads the
    # same change as a Tcl dict beside it.
    with open(re.sub(r"\.json$", "", arguments.change) + ".tcl", "w") as handle:
        handle.write(f"set change {tcl_word(change)}\n")
    print("\n".join(change["report"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
