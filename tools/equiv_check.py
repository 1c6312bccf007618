#!/usr/bin/env python3
"""Prove a layout netlist equal to the RTL with eqcheck, in functional mode.

usage: equiv_check.py NETLIST FILE_LIST STAGES_DIR FOLDER

The reference is written by gatesyn without scan_out from the sources that
synthesis read, the netlist is copied without scan_out, and scan_en is held low.
Copies of a clock gate that the layout made (NAME_copyN beside NAME) are
merged back into their gate, each after its clock, enable and test enable
nets are found to come from the gate's own, through buffers; eqcheck pairs every latch of the
netlist with one of the reference and would leave the copies unpaired.
"""

import os
import re
import shutil
import subprocess
import sys


def settings(names):
    script = "source flow/settings.tcl\n" + "".join(
        f"puts $::env({name})\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True,
                            text=True, check=True)
    values = result.stdout.splitlines()
    if len(values) != len(names):
        sys.exit(f"equiv: settings gave {len(values)} values for {len(names)} names")
    return dict(zip(names, values))


def without_scan_out(source, target):
    """Copy a flat netlist with the scan_out port turned into a wire."""
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv: no module header in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit(f"equiv: {source} has no port scan_out")
    ports.remove("scan_out")
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[7:0\]\s*scan_out\s*;)", r"wire\1", text)
    if count != 1:
        sys.exit(f"equiv: scan_out is declared {count} times in {source}")
    with open(target, "w") as handle:
        handle.write(text)


def merge_gate_copies(path):
    """Fold each layout copy of a clock gate into its gate, in place."""
    with open(path) as handle:
        text = handle.read()
    statement = re.compile(r"^[ \t]*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
    through = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv)_\d+$")
    gates = {}
    driver = {}
    for match in statement.finditer(text):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        pins = {each: net.strip() for each, net in pin.findall(match.group(3))}
        if through.match(cell):
            output = pins.get("X") or pins.get("Y")
            if output and "A" in pins:
                driver[output] = (pins["A"], "inv" in cell)
        if re.match(r"sky130_fd_sc_hd__s?dlclkp_\d+$", cell):
            gates[name] = (match, pins)

    # a net back through buffers and inverter pairs to the net that feeds them
    def source(net):
        inverted = False
        for _ in range(64):
            if net not in driver:
                break
            net, inverts = driver[net]
            inverted ^= inverts
        return net, inverted

    copies = {name: entry for name, entry in gates.items() if re.search(r"_copy\d+$", name)}
    assigns = []
    originals = set()
    for name, (match, pins) in copies.items():
        original = re.sub(r"_copy\d+$", "", name)
        if original not in gates:
            sys.exit(f"equiv: gate copy {name} has no gate {original}")
        original_pins = gates[original][1]
        for each in ("CLK", "GATE", "SCE"):
            if each not in pins or each not in original_pins or source(pins[each]) != source(original_pins[each]):
                sys.exit(f"equiv: gate copy {name} reads {each} from another source than {original}")
        assigns.append(f"  assign {pins['GCLK']} = {original_pins['GCLK']} ;\n")
        originals.add(original)
    spans = sorted((entry[0].span() for entry in copies.values()), reverse=True)
    for start, end in spans:
        text = text[:start] + text[end:]
    end = text.rfind("endmodule")
    if end < 0:
        sys.exit(f"equiv: no endmodule in {path}")
    text = text[:end] + "".join(assigns) + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    return len(copies), len(originals)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    netlist, file_list, stages, folder = sys.argv[1:]
    values = settings(["DESIGN_NAME", "SLOW_LIB_FILES", "SRAM_LIB", "NUM_CORES"])
    top = values["DESIGN_NAME"]
    with open(file_list) as handle:
        sources = [line.strip() for line in handle if line.strip()]

    # eqcheck refuses paths through a link and inputs in its own folder
    folder = os.path.realpath(folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)
    libraries = []
    for library in (values["SLOW_LIB_FILES"], values["SRAM_LIB"]):
        copy = os.path.join(inputs, os.path.basename(library))
        shutil.copyfile(library, copy)
        libraries.append(os.path.relpath(copy, folder))
    shutil.copytree(stages, os.path.join(inputs, "stages"))

    reference = os.path.join(inputs, "reference.v")
    command = ["gatesyn", "ref", "--top", top, "--threads", values["NUM_CORES"],
               "--remove-port", "scan_out", "-o", reference,
               "--findings", os.path.join(inputs, "reference.findings")]
    for library in (values["SLOW_LIB_FILES"], values["SRAM_LIB"]):
        command += ["--lib", library]
    subprocess.run(command + sources, check=True)
    without_scan_out(netlist, os.path.join(inputs, "netlist.v"))
    copies, gates = merge_gate_copies(os.path.join(inputs, "netlist.v"))
    if copies:
        print(f"equiv: {copies} gate copies merged into {gates} gates")

    # An x, undriven net or case pragma in the RTL is free in the reference,
    # and the netlist may hold any value there (gatesyn help ref).
    with open(os.path.join(inputs, "reference.findings")) as handle:
        loose = sorted({line.split()[0] for line in handle
                        if line.split()[:1] in (["x"], ["undriven"], ["full_case"], ["parallel_case"])})
    golden_x = "dont_care" if loose else "free"
    print(f"equiv: golden_x {golden_x}" + (f", since the RTL has {', '.join(loose)}" if loose else ""))

    job = os.path.join(folder, "job.yaml")
    with open(job, "w") as handle:
        handle.write(
            "input_paths:\n"
            "  - ['in/reference.v', 'in/reference.v.boxes']\n"
            "  - ['in/netlist.v', 'in/reference.v.boxes']\n"
            f"verilog_design1_top: '{top}'\n"
            f"verilog_design2_top: '{top}'\n"
            f"liberty_files: [{', '.join(repr(path) for path in libraries)}]\n"
            "mode: replace\n"
            f"golden_x: {golden_x}\n"
            "coarse_cells: true\n"
            "clock: ['clk_sys', 'clk_tx', 'clk_rx', 'scan_clk']\n"
            "control_rule: off\n"
            "constants: {scan_en: 0}\n"
            "hints: ['in/stages']\n"
            f"threads: {values['NUM_CORES']}\n"
            "budget_wall_s: 1800\n"
            "report_json: 'report.json'\n"
            "log_file: 'eqcheck.log'\n")

    # only exit 0 is a proof; 2 is no answer
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    print(f"equiv: eqcheck exit {result.returncode}")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
