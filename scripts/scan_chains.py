#!/usr/bin/env python3
"""Walk the scan chains of a flat sky130hd netlist and report their lengths."""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}
PASS_CELL = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|probe_p)_\d+$")
INVERT_CELL = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
LOCKUP_CELL = re.compile(r"sky130_fd_sc_hd__dlxt[np]_\d+$")
SKIP_WORDS = {"wire", "supply0", "supply1", "tri", "reg"}


class NetlistError(Exception):
    pass


def tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise NetlistError(f"line {line}: unexpected character {value!r}")
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []

    def peek(self):
        if self.index >= len(self.items):
            raise NetlistError("the netlist ends early")
        return self.items[self.index]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if expected is not None and value != expected:
            raise NetlistError(f"line {line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def identifier(self):
        kind, value, line = self.peek()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"line {line}: expected a name, found {value!r}")
        self.index += 1
        return value[1:] if kind == "escaped" else value

    def bit_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits_of(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    # An expression becomes a list of bit names, most significant first;
    # constants are kept as their text, one entry a bit.
    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.index += 1
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [f"const:{value}"] * width
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits_of(name)

    def declaration(self, direction):
        width = self.bit_range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if width is not None:
                self.widths[name] = width
            if direction:
                for bit in self.bits_of(name):
                    self.ports[bit] = direction
            if self.take() == ";":
                return

    def instance(self, cell):
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError(f"instance {name} is declared twice")
        self.instances[name] = (cell, pins)

    def parse(self):
        while self.peek()[1] != "module":
            self.take()
        self.take("module")
        self.skip_statement()
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout"):
                self.take()
                self.declaration(value)
            elif value in SKIP_WORDS:
                self.take()
                self.declaration(None)
            elif value == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"line {line}: assign of unequal widths")
                self.aliases += zip(source, target)
            elif kind in ("name", "escaped"):
                cell = self.identifier()
                if self.peek()[1] == "#":
                    raise NetlistError(f"line {line}: parameters on instance of {cell}")
                self.instance(cell)
            else:
                raise NetlistError(f"line {line}: cannot read {value!r}")
        return self


class Netlist:
    def __init__(self, parser):
        self.instances = parser.instances
        self.ports = parser.ports
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                for bit in bits:
                    self.loads.setdefault(bit, []).append((name, pin))
        for source, target in parser.aliases:
            self.loads.setdefault(source, []).append(("assign", target))

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        bits = self.instances[name][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def is_scan_flop(self, name):
        pins = self.instances[name][1]
        return "SCD" in pins and "Q" in pins

    # The ends that a net reaches through buffers, inverters and assigns:
    # a flop's scan data pin, a lockup latch or a scan output, with the
    # inversion on the way.
    def ends(self, net, inverted=False, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        if self.ports.get(net) == "output" and net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for name, pin in self.loads.get(net, []):
            if name == "assign":
                found += self.ends(pin, inverted, seen)
                continue
            cell = self.cell(name)
            if pin == "SCD" and self.is_scan_flop(name):
                found.append(("flop", name, inverted))
            elif pin == "D" and LOCKUP_CELL.match(cell):
                found.append(("lockup", name, inverted))
            elif pin == "A" and PASS_CELL.match(cell):
                output = self.net(name, "X")
                if output:
                    found += self.ends(output, inverted, seen)
            elif pin == "A" and INVERT_CELL.match(cell):
                output = self.net(name, "Y")
                if output:
                    found += self.ends(output, not inverted, seen)
        return found


def walk(netlist, index, claimed):
    start = f"scan_in[{index}]"
    if netlist.ports.get(start) != "input":
        raise NetlistError(f"chain {index}: the netlist has no input {start}")
    net = start
    here = start
    flops = []
    lockups = 0
    inverted = False
    while True:
        ends = netlist.ends(net)
        if not ends:
            raise NetlistError(f"chain {index}: open after {here} ({len(flops)} flops so far)")
        if len(ends) > 1:
            names = ", ".join(end[1] for end in ends[:4])
            raise NetlistError(f"chain {index}: forks after {here} into {names}")
        kind, name, flipped = ends[0]
        inverted ^= flipped
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise NetlistError(f"chain {index}: ends on {name}, not scan_out[{index}]")
            if not flops:
                raise NetlistError(f"chain {index}: has no flops")
            return flops, lockups, inverted
        if name in claimed:
            owner = claimed[name]
            if owner == index:
                raise NetlistError(f"chain {index}: loops back to {name} after {len(flops)} flops")
            raise NetlistError(f"chain {index}: runs into chain {owner} at {name}")
        claimed[name] = index
        if kind == "lockup":
            lockups += 1
        else:
            if "CLK" not in netlist.instances[name][1]:
                raise NetlistError(f"chain {index}: {name} is clocked on the falling edge, "
                                   "which the shift latency does not count")
            flops.append(name)
        here = name
        net = netlist.net(name, "Q")
        if net is None:
            raise NetlistError(f"chain {index}: {name} has no Q net")


# Scan flops that no chain reached, followed from each one, tell a loop
# from a piece cut off a chain.
def strays(netlist, claimed):
    stray = [name for name in netlist.instances
             if netlist.is_scan_flop(name) and name not in claimed]
    faults = []
    followed = set()
    for name in stray:
        if name in followed:
            continue
        path = [name]
        seen = {name}
        here = name
        while True:
            net = netlist.net(here, "Q")
            ends = netlist.ends(net) if net else []
            if len(ends) != 1 or ends[0][0] == "port":
                break
            here = ends[0][1]
            if here in seen:
                loop = path[path.index(here):]
                faults.append(f"loop of {len(loop)} elements through {here}")
                break
            if here in claimed:
                break
            seen.add(here)
            path.append(here)
        followed.update(path)
    if stray and not faults:
        faults.append(f"{len(stray)} scan flops on no chain, the first {stray[0]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="file for the shift testbench's chain lengths")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as source:
            netlist = Netlist(Parser(source.read()).parse())
    except (OSError, NetlistError, ValueError) as error:
        print(f"scan chains: cannot read {arguments.netlist}: {error}")
        return 1

    claimed = {}
    faults = []
    found = []
    for index in range(arguments.chains):
        try:
            flops, lockups, inverted = walk(netlist, index, claimed)
        except NetlistError as error:
            faults.append(str(error))
            continue
        found.append((index, len(flops), int(inverted)))
        print(f"chain {index}: {len(flops)} flops, {lockups} lockup latch{'' if lockups == 1 else 'es'}, "
              f"{'inverting' if inverted else 'not inverting'}, from {flops[0]} to {flops[-1]}")
    if not faults:
        faults += strays(netlist, claimed)
    for fault in faults:
        print(f"fault: {fault}")

    if faults:
        print(f"scan chains: {len(faults)} faults")
        return 1
    total = sum(length for _, length, _ in found)
    print(f"scan chains: {arguments.chains} chains, {total} flops")
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as plusargs:
            for index, length, inverted in found:
                plusargs.write(f"+chain_length_{index}={length} +chain_inverted_{index}={inverted}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
