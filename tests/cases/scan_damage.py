#!/usr/bin/env python3
"""Write a copy of a layout netlist with one scan fault in it."""

# expect cut: fault: chain 2: open after
# expect loop: fault: loop of 10 elements through
# expect enable: ^chain 5: .* FAIL$

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def written(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def net_text(bit):
    name, _, index = bit.partition("[")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) and index:
        return bit
    return written(bit)


def reconnect(text, instance, pin, expression):
    start = re.search(r"\s" + re.escape(written(instance)) + r"\s*\(", text)
    if not start:
        raise SystemExit(f"scan damage: no instance {instance}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\.%s\s*\([^()]*\)" % re.escape(pin), lambda _: f".{pin}({expression})",
                             statement)
    if count != 1:
        raise SystemExit(f"scan damage: {instance} has no pin {pin}")
    return text[:start.start()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["cut", "loop", "enable"])
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    netlist = scan_chains.Netlist(scan_chains.Parser(text).parse())

    def chain(index):
        flops, _, _ = scan_chains.walk(netlist, index, {})
        return flops

    # chain 2 loses the link into its 300th flop
    if arguments.kind == "cut":
        text = reconnect(text, chain(2)[299], "SCD", "1'b0")

    # Ten flops of chain 4 close on themselves, and the chain skips them.
    elif arguments.kind == "loop":
        flops = chain(4)
        first, last = 200, 209
        text = reconnect(text, flops[first], "SCD", net_text(netlist.net(flops[last], "Q")))
        text = reconnect(text, flops[last + 1], "SCD", net_text(netlist.net(flops[first - 1], "Q")))

    # one flop of chain 5 never sees scan_en
    else:
        text = reconnect(text, chain(5)[99], "SCE", "1'b0")

    with open(arguments.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
