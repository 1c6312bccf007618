#!/usr/bin/env python3
"""Compare two functional ECOs of one routed base, from the three layouts' netlists.

    eco_derive_compare.py --liberty LIB [--liberty LIB ...] BASE.v DERIVED.v REFERENCE.v

Lists the cells that each adds and removes, and for every pin that either
adds or reconnects, what drives it, traced through buffers and inverters to
registers, ports and the base's own cells. It fails if the two layouts
differ at any register or output port on the simulated patterns.
"""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))
import eco_derive  # noqa: E402

SHORT = re.compile(r"^sky130_fd_sc_hd__")


def trace(netlist, base, net, depth=0):
    """What drives a net, through buffers and inverters, as text."""
    inverted = False
    while True:
        if net.startswith("1'b"):
            return f"constant {net[-1]}"
        cell, pin = netlist.driver[net]
        if cell == "port":
            text = f"port {pin}"
            break
        if netlist.is_anchor_cell(cell):
            text = f"{eco_derive.register_name(cell)}/{pin}"
            break
        master, pins = netlist.cells[cell]
        function, names = netlist.masters[master].outputs[pin]
        if len(names) != 1:
            if cell in base.cells and base.cells[cell][0] == master:
                text = f"{cell}/{pin}"
            elif depth < 3:
                inputs = ", ".join(f"{name}={trace(netlist, base, pins[name], depth + 1)}" for name in names)
                text = f"{SHORT.sub('', master)}({inputs})"
            else:
                text = SHORT.sub("", master)
            break
        inverted ^= function(1) & 1 == 0
        net = pins[names[0]]
    return ("not " if inverted else "") + text


def changes(base, layout):
    """Cells added and removed, and the pins that are new or on another net."""
    added = {name for name in layout.cells if name not in base.cells}
    removed = {name for name in base.cells if name not in layout.cells}
    pins = set()
    for name in added:
        pins.update((name, pin) for pin, _ in layout.pins(name, "input"))
    for name, (master, connections) in layout.cells.items():
        if name in base.cells:
            for pin, net in connections.items():
                if layout.masters[master].direction(pin) == "input" and base.cells[name][1].get(pin) != net:
                    pins.add((name, pin))
    return added, removed, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().split("\n")[0])
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("base")
    parser.add_argument("derived")
    parser.add_argument("reference")
    arguments = parser.parse_args()
    try:
        masters = eco_derive.read_liberty(arguments.liberty)
        base, derived, reference = (eco_derive.Netlist(path, masters)
                                    for path in (arguments.base, arguments.derived, arguments.reference))
    except (eco_derive.DeriveError, OSError) as error:
        print(f"eco compare: {error}")
        return 1
    layouts = {"derived": derived, "reference": reference}
    found = {label: changes(base, layout) for label, layout in layouts.items()}

    for label, (added, removed, _) in found.items():
        masters_added = Counter(SHORT.sub("", layouts[label].cells[name][0]) for name in added)
        masters_removed = Counter(SHORT.sub("", base.cells[name][0]) for name in removed)
        print(f"eco compare: {label} adds {len(added)} cells "
              f"({', '.join(f'{count} {master}' for master, count in sorted(masters_added.items()))}), "
              f"removes {len(removed)} ({', '.join(sorted(masters_removed)) or 'none'})")

    # pins by the name of their cell where both have it, else by the cell's master
    values = {label: eco_derive.simulate(layout, 1) for label, layout in layouts.items()}
    pins = sorted(found["derived"][2] | found["reference"][2])
    differ = 0
    print("eco compare: pin | base | derived | reference | same value")
    for cell, pin in pins:
        texts, nets = [], []
        for layout in (base, derived, reference):
            net = layout.cells[cell][1].get(pin) if cell in layout.cells else None
            nets.append(net)
            texts.append(trace(layout, base, net) if net else "-")
        same = "-"
        if nets[1] and nets[2]:
            same = "yes" if values["derived"][nets[1]] == values["reference"][nets[2]] else "no"
            differ += same == "no" and not re.fullmatch(r"SC[DE]", pin)
        owner = derived if cell in derived.cells else reference
        name = cell if cell in base.cells or owner.is_anchor_cell(cell) else f"{cell} ({SHORT.sub('', owner.cells[cell][0])})"
        print(f"eco compare: {name}/{pin} | {texts[0]} | {texts[1]} | {texts[2]} | {same}")

    # every register and output port
    points = {label: layout.endpoints() for label, layout in layouts.items()}
    shared = sorted(set(points["derived"]) & set(points["reference"]))
    only = sorted(set(points["derived"]) ^ set(points["reference"]))
    unequal = [key for key in shared if not re.search(r"/SC[DE]$|scan_out", key)
               and values["derived"][derived.endpoint_net(points["derived"][key])]
               != values["reference"][reference.endpoint_net(points["reference"][key])]]
    print(f"eco compare: {len(shared)} register pins and output ports in both, {len(unequal)} unequal "
          f"apart from scan connections; {len(only)} in one layout only")
    for key in unequal[:20]:
        print(f"eco compare: unequal {key}")
    for key in only[:20]:
        print(f"eco compare: only in one layout: {key}")
    return 1 if unequal or differ or only else 0


if __name__ == "__main__":
    sys.exit(main())
