#!/usr/bin/env python3
"""Write a damaged copy of a new netlist or of a change that the ECO
derivation or the layout script must refuse."""

# expect netlist cell: statement or cell not understood: 'sky130_fd_sc_hd__nand2_7'
# expect netlist assign: statement or cell not understood: 'assign'
# expect netlist driver: has two drivers
# expect netlist register: changes from sky130_fd_sc_hd__dfxtp to sky130_fd_sc_hd__dfxbp
# expect change swept: cells where the derivation expected

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow"))
import eco_derive  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["cell", "assign", "driver", "register", "swept"])
    parser.add_argument("source", help="the new netlist, or for swept the change")
    parser.add_argument("copy")
    arguments = parser.parse_args()
    with open(arguments.source) as source:
        text = source.read()

    # a cell that the change says will be swept, but that nothing frees
    if arguments.kind == "swept":
        change = json.loads(text)
        change["swept"].append("eco_damage_cell")
        with open(arguments.copy, "w") as target:
            json.dump(change, target, indent=1)
        with open(re.sub(r"\.json$", "", arguments.copy) + ".tcl", "w") as target:
            target.write(f"set change {eco_derive.tcl_word(change)}\n")
        return

    if arguments.kind == "cell":
        text, count = re.subn(r"\bsky130_fd_sc_hd__nand2_1\b", "sky130_fd_sc_hd__nand2_7", text, count=1)
    elif arguments.kind == "assign":
        text, count = re.subn(r"\n(?=\s*endmodule)", "\n  assign _eco_damage_ = scan_en;\n", text, count=1)
    elif arguments.kind == "driver":
        outputs = re.findall(r"sky130_fd_sc_hd__inv_1 \S+ +\(\s*\.A\([^)]*\),\s*\.Y\(([^)]*)\)", text)
        text, count = re.subn(r"(sky130_fd_sc_hd__inv_1 \S+ +\(\s*\.A\([^)]*\),\s*\.Y\()[^)]*\)",
                              lambda match: match.group(1) + outputs[1] + ")", text, count=1)
    else:
        text, count = re.subn(r"\bsky130_fd_sc_hd__dfxtp_1\b", "sky130_fd_sc_hd__dfxbp_1", text, count=1)
    if count != 1:
        raise SystemExit(f"eco derive damage: {arguments.kind} found no place in {arguments.source}")
    with open(arguments.copy, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
