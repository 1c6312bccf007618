#!/usr/bin/env python3
"""Release 1.1's functional ECO on release 1.0's synthesized netlist.

The same change as flow/eco_function.tcl makes in the layout, so that the
netlist that sign-off compares the layout with is release 1.0's with the
change: a register start_q (mrx_valid ? mrx_last : start_q, reset by
rx_port_rst_n), word_valid = mrx_valid & (open_q | start_q), and every other
load of mrx_valid moved to word_valid. The netlist has no scan yet, so the
register is a plain flop with asynchronous reset.

    eco_netlist.py BASE.v OUT.v
"""

import re
import sys

FLOP_CELL = "sky130_fd_sc_hd__dfrtp_1"
MUX_CELL = "sky130_fd_sc_hd__mux2_1"
GATE_CELL = "sky130_fd_sc_hd__o21a_2"
OPEN_Q = r"\u_rx/u_rx_port/open_q$_DFFE_PP0P_"
RX_MONITOR = r"\u_clkrst/u_monitor_rx/toggle_q$_DFF_PP0_"
START_Q = r"\u_rx/u_rx_port/start_q"
START_NEXT = r"\u_rx/u_rx_port/start_next"
WORD_VALID = r"\u_rx/u_rx_port/word_valid"
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}

CELL_START = re.compile(r"^  (sky130_\S+) (\\\S+ |\S+) \($")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")


class EcoError(Exception):
    pass


def net_name(text):
    """A connection as written, without the space that ends an escaped name."""
    return text.strip()


def parse(lines):
    cells = {}
    index = 0
    while index < len(lines):
        match = CELL_START.match(lines[index])
        if not match:
            index += 1
            continue
        master, name = match.group(1), match.group(2).strip()
        pins = {}
        start = index
        index += 1
        while lines[index].strip() != ");":
            pin = PIN.match(lines[index])
            if not pin:
                raise EcoError(f"line {index + 1}: pin not understood: {lines[index]!r}")
            pins[pin.group(1)] = (net_name(pin.group(2)), index)
            index += 1
        if name in cells:
            raise EcoError(f"instance {name} twice")
        cells[name] = (master, pins, start)
        index += 1
    return cells


def loads(cells, net):
    return [(name, pin, line) for name, (master, pins, _) in cells.items()
            for pin, (connected, line) in pins.items()
            if connected == net and pin not in OUTPUTS]


def driver(cells, net):
    found = [name for name, (master, pins, _) in cells.items()
             for pin, (connected, _) in pins.items() if connected == net and pin in OUTPUTS]
    if len(found) != 1:
        raise EcoError(f"{len(found)} drivers for {net}")
    return found[0]


def source_net(cells, net):
    while True:
        name = driver(cells, net)
        master, pins, _ = cells[name]
        if not BUFFER.match(master):
            return net
        net = pins["A"][0]


def pin_of(cells, name, pin):
    if name not in cells:
        raise EcoError(f"no instance {name}")
    pins = cells[name][1]
    if pin not in pins:
        raise EcoError(f"{name} has no {pin} connection")
    return pins[pin][0]


def escaped(name):
    return name + " " if name.startswith("\\") else name


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    base, out = sys.argv[1:]
    lines = open(base).read().split("\n")
    try:
        cells = parse(lines)
        for name in (START_Q + "$_DFFE_PP0P_",):
            if name in cells:
                raise EcoError(f"{name} is already in the netlist")
        if not any(re.match(r"^\s*input mrx_valid;$", line) for line in lines):
            raise EcoError("no input mrx_valid")
        valid, last = "mrx_valid", "mrx_last"
        open_q = pin_of(cells, OPEN_Q, "Q")
        clock = pin_of(cells, OPEN_Q, "CLK")
        reset = source_net(cells, pin_of(cells, RX_MONITOR, "RESET_B"))
        moved = loads(cells, valid)
        if not moved:
            raise EcoError("mrx_valid has no loads")
        for _, pin, line in moved:
            lines[line] = lines[line].replace(f".{pin}({valid})", f".{pin}({escaped(WORD_VALID)})")
        added = [
            f"  {FLOP_CELL} {escaped(START_Q + '$_DFFE_PP0P_')} (",
            f"    .CLK({escaped(clock)}),", f"    .D({escaped(START_NEXT)}),", f"    .Q({escaped(START_Q)}),",
            f"    .RESET_B({escaped(reset)})", "  );",
            f"  {MUX_CELL} \\u_rx/u_rx_port/eco_start_mux  (",
            f"    .A0({escaped(START_Q)}),", f"    .A1({last}),", f"    .S({valid}),",
            f"    .X({escaped(START_NEXT)})", "  );",
            f"  {GATE_CELL} \\u_rx/u_rx_port/eco_word_valid  (",
            f"    .A1({escaped(open_q)}),", f"    .A2({escaped(START_Q)}),", f"    .B1({valid}),",
            f"    .X({escaped(WORD_VALID)})", "  );",
        ]
        wires = [f"  wire {escaped(name)};" for name in (START_Q, START_NEXT, WORD_VALID)]
        end = max(i for i, line in enumerate(lines) if line.strip() == "endmodule")
        first_cell = min(start for _, _, start in cells.values())
        lines = lines[:first_cell] + wires + lines[first_cell:end] + added + lines[end:]
    except EcoError as error:
        print(f"eco netlist: {error}")
        return 1
    header = ["/* release 1.0's synthesized netlist with release 1.1's functional ECO,"
              " written by flow/eco_netlist.py */"]
    open(out, "w").write("\n".join(header + lines))
    print(f"eco netlist: 3 cells added ({FLOP_CELL}, {MUX_CELL}, {GATE_CELL}), 3 nets added, "
          f"{len(moved)} loads of mrx_valid moved to word_valid; clock {clock}, reset {reset}, open_q {open_q}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
