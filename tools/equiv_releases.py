#!/usr/bin/env python3
"""Prove a release's RTL equal to an earlier one's with eqcheck, unit by unit
(release 2.0 against 1.2, release 3.0 and 2.1 against 2.0).

usage: equiv_releases.py OLD_DESIGN NEW_DESIGN FOLDER [UNIT..]

OLD_DESIGN and NEW_DESIGN are the releases' design.json files. Both sides read
tools/sram_model.v in place of the macro, so that a clock gate at a macro pin
is judged by what the macro stores and returns, not by the pin. The units are
those of UNITS, by default every one but the whole design.
"""

import json
import os
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from equiv_check import settings, without_scan_out  # noqa: E402

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sram_model.v")

# units with SRAMs and their clocks
UNITS = {
    "frm_sram": ["clk_write", "clk_read"],
    "frm_tx_buffer": ["clk_sys", "clk_tx"],
    "frm_rx_buffer": ["clk_rx", "clk_sys"],
    "frm_pkt_buffer": ["clk_sys"],
    "eyrie_frm": ["clk_sys", "clk_tx", "clk_rx", "scan_clk"],
    # units that release 3.0 restructures for the 91 MHz grade
    "frm_regs": ["clk_cfg", "clk_sys"],
    "frm_rx_reasm": ["clk_sys"],
    "frm_rx_egress": ["clk_sys"],
    # units whose banks release 2.1 gates in front of their holds
    "frm_tx_ingress": ["clk_sys"],
    "frm_tx_encap": ["clk_sys"],
    "frm_tx_mapper": ["clk_sys"],
}
DEFAULT_UNITS = ["frm_sram", "frm_tx_buffer", "frm_rx_buffer", "frm_pkt_buffer"]

SYNTHESIS = """\
lassign $argv top file_list netlist stages_dir
source flow/settings.tcl
set_thread_count $env(NUM_CORES)
read_liberty $env(SLOW_LIB_FILES)
read_lef $env(TECH_LEF) $env(SC_LEF)
set_dont_use $env(SYNTH_DONT_USE_CELLS)
set_tie_cells -high "$env(TIE_CELL) HI" -low "$env(TIE_CELL) LO" -per_port

# The model's array of 16,384 bits is over the default limit of 4,096, and
# has to become registers for the check to see into it.
set_memory_limit 16384

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

set sources [split [string trim [read [set channel [open $file_list]]]] \\n]
close $channel
read_rtl -top $top {*}$sources
synthesize -effort $env(SYNTH_EFFORT) -stages $stages_dir
report_results
write_netlist $netlist
"""


def sources(design):
    with open(design) as handle:
        files = json.load(handle)["files"]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit(f"equiv: {design} lists missing files: {' '.join(missing)}")
    return files + [MODEL]


def ports(top, files, folder, threads):
    target = os.path.join(folder, f"{top}.ports.json")
    subprocess.run(["gatesyn", "ports", "--top", top, "--threads", threads, "-o", target] + files,
                   check=True, stdout=subprocess.DEVNULL)
    with open(target) as handle:
        return json.load(handle)["modules"][top]["ports"]


def wrapper(top, old_ports, new_ports, target, unit_ports):
    """Write a shell with the earlier release's ports around a unit, the added
    inputs unread and the added outputs left inside, unit_ports being those of
    the unit that the shell holds."""
    added = [name for name in new_ports if name not in old_ports]
    if [name for name in old_ports if name not in new_ports] or \
            any(len(new_ports[name]["bits"]) != 1 for name in added):
        sys.exit(f"equiv: the ports of {top} differ beyond added one-bit ports: {' '.join(added)}")
    declarations = []
    for name, port in new_ports.items():
        width = len(port["bits"])
        if port["direction"] == "input" or name in old_ports:
            declarations.append(f"  {port['direction']} logic {f'[{width - 1}:0] ' if width > 1 else ''}{name}")
    inside = "".join(f"  logic {name};\n" for name in unit_ports
                     if name in added and unit_ports[name]["direction"] == "output")
    with open(target, "w") as handle:
        handle.write(f"module {top}_ports (\n" + ",\n".join(declarations) + "\n);\n"
                     f"{inside}  {top} u_unit (.*);\nendmodule\n")
    return f"{top}_ports"


def reference(top, files, library, target, threads):
    command = ["gatesyn", "ref", "--top", top, "--threads", threads, "--lib", library,
               "-o", target, "--findings", target + ".findings"]
    if top == "eyrie_frm":
        command += ["--remove-port", "scan_out"]
    subprocess.run(command + files, check=True)
    # an x, undriven net or case pragma is free in the reference (gatesyn help ref)
    with open(target + ".findings") as handle:
        return {line.split()[0] for line in handle
                if line.split()[:1] in (["x"], ["undriven"], ["full_case"], ["parallel_case"])}


def prove(work, golden, candidate, top, library, stages, clocks, threads, golden_x, constants):
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    for source, target in ((golden, "golden.v"), (golden + ".boxes", "golden.v.boxes"),
                           (candidate, "candidate.v"), (library, os.path.basename(library))):
        shutil.copyfile(source, os.path.join(inputs, target))
    shutil.copytree(stages, os.path.join(inputs, "stages"))

    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(
            "input_paths:\n"
            "  - ['in/golden.v', 'in/golden.v.boxes']\n"
            "  - ['in/candidate.v', 'in/golden.v.boxes']\n"
            f"verilog_design1_top: '{top}'\n"
            f"verilog_design2_top: '{top}'\n"
            f"liberty_files: ['in/{os.path.basename(library)}']\n"
            "mode: replace\n"
            f"golden_x: {golden_x}\n"
            "coarse_cells: true\n"
            f"clock: [{', '.join(repr(clock) for clock in clocks)}]\n"
            "control_rule: off\n"
            f"constants: {{{constants}}}\n"
            "hints: ['in/stages']\n"
            f"threads: {threads}\n"
            "budget_wall_s: 1800\n"
            "report_json: 'report.json'\n"
            "log_file: 'eqcheck.log'\n")

    start = time.monotonic()
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    name = os.path.relpath(work, os.path.dirname(os.path.dirname(work)))
    print(f"equiv: {name} eqcheck exit {result.returncode} after {time.monotonic() - start:.0f} s",
          flush=True)
    return result.returncode


def check_unit(top, old_files, new_files, folder, values):
    library, threads = values["SLOW_LIB_FILES"], values["NUM_CORES"]
    os.makedirs(folder)

    # Where a release added ports, both releases' units go into a shell
    # with the earlier release's ports. A shell on one side alone names the
    # golden's registers apart from the netlist's, and the rx buffer then
    # took 742 s against 196 s. An added output (the egress's load of the
    # packet buffer's output stage in release 2.1) stays inside the shell,
    # unjudged, and the unit that reads it has to be checked with it.
    old_ports = ports(top, old_files, folder, threads)
    new_ports = ports(top, new_files, folder, threads)
    unit = top
    if old_ports != new_ports:
        old_shell = os.path.join(folder, "old_ports.sv")
        new_shell = os.path.join(folder, "new_ports.sv")
        unit = wrapper(top, old_ports, new_ports, old_shell, old_ports)
        wrapper(top, old_ports, new_ports, new_shell, new_ports)
        old_files = old_files + [old_shell]
        new_files = new_files + [new_shell]

    # both RTLs as references, and release 2.0's unit synthesized with the model
    loose = reference(unit, old_files, library, os.path.join(folder, "old.v"), threads)
    loose |= reference(unit, new_files, library, os.path.join(folder, "new.v"), threads)
    golden_x = "dont_care" if loose else "free"
    print(f"equiv: {top} golden_x {golden_x}" + (f", since the RTL has {', '.join(sorted(loose))}" if loose else ""))

    file_list = os.path.join(folder, "files.txt")
    with open(file_list, "w") as handle:
        handle.write("\n".join(new_files) + "\n")
    script = os.path.join(folder, "synth.tcl")
    with open(script, "w") as handle:
        handle.write(SYNTHESIS)
    netlist = os.path.join(folder, "synth.v")
    stages = os.path.join(folder, "stages")
    subprocess.run(["gatesyn", script, unit, file_list, netlist, stages], check=True,
                   stdout=subprocess.DEVNULL)
    candidate = os.path.join(folder, "netlist.v")
    if top == "eyrie_frm":
        without_scan_out(netlist, candidate)
    else:
        shutil.copyfile(netlist, candidate)

    # The tool takes only a netlist as the candidate, so release 2.0's
    # netlist is proved against its own RTL and then against release 1.2's.
    for name, golden in (("new_rtl", "new.v"), ("old_rtl", "old.v")):
        # scan_en is held off where the unit has it
        constants = "scan_en: 0" if "scan_en" in new_ports else ""
        code = prove(os.path.join(folder, name), os.path.join(folder, golden), candidate, unit,
                     library, stages, UNITS[top], threads, golden_x, constants)
        if code != 0:
            return code
    return 0


def main():
    if len(sys.argv) < 4 or any(unit not in UNITS for unit in sys.argv[4:]):
        sys.exit(__doc__)
    old_design, new_design, folder = sys.argv[1:4]
    units = sys.argv[4:] or DEFAULT_UNITS
    values = settings(["SLOW_LIB_FILES", "NUM_CORES"])
    old_files, new_files = sources(old_design), sources(new_design)

    # eqcheck refuses paths through a link and inputs in its own folder
    folder = os.path.realpath(folder)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    results = {unit: check_unit(unit, old_files, new_files, os.path.join(folder, unit), values)
               for unit in units}
    for unit, code in results.items():
        print(f"equiv: {unit} {'EQUIVALENT' if code == 0 else 'not proved'} (exit {code})")
    sys.exit(next((code for code in results.values() if code != 0), 0))


if __name__ == "__main__":
    main()
