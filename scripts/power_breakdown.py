#!/usr/bin/env python3
"""Power by group from the sign-off power report of one run.

power_breakdown.py SIGNOFF_RUN NETLIST [REPORT]

SIGNOFF_RUN is a sign-off run's folder (build/signoff/NAME). Its power step
gives each instance's power (power/instances.tsv), its activity step each
pin's toggle rate and duty (activity/activity.tcl), and report.json the
power figures. NETLIST is the layout netlist that the run read.

Groups:
  sram/NAME/clk0, sram/NAME/clk1  the macro's own Liberty power, split
      between its two clock pins by their edges (the view gives both pins the
      same energy per edge and no other pin internal power)
  sram/added  what the configuration adds to each macro (power.macro_mw)
  clock/ROOT/PART  cells that carry a clock, from each clock mux's output:
      gates (clock gates), delay (the trunk's delay stages, clock_delay_N)
      and buffers (every other buffer and inverter of the tree)
  registers/UNIT/gated, registers/UNIT/free  flops and latches, by the unit
      their name gives, behind a clock gate or on a free clock
  logic/UNIT  the rest, each cell with the unit of the nearest register
      whose inputs it drives (found backwards from every register at once)

It also counts, for each macro port, the cycles in which the port was
selected (csb low), from the duty of csb and the run's length.
Every instance must fall in one group and the groups must add up to the
run's power figure within 0.01 mW; otherwise it exits 1.
"""
import collections
import json
import re
import sys

CLOCK_CELL = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|inv|sdlclkp|dlclkp|mux2)_\d+$")
SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?df\w*|dl\w*|sdlclkp\w*)_\d+$")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
CLOCK_INPUTS = {"A", "A0", "A1", "CLK"}
PERIOD_NS = {"clk_sys": 12.0, "clk_tx": 20.0, "clk_rx": 20.0}


def fail(message):
    print(f"power breakdown: {message}")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    instances = {}
    statement = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    for cell, name, body in statement.findall(text):
        name = name.lstrip("\\")
        instances[name] = (cell, {p: n.strip().lstrip("\\") for p, n in pin.findall(body)})
    if not instances:
        fail(f"no instances in {path}")
    return instances


def output_pins(cell):
    if cell.startswith("sky130_sram"):
        return {"dout0", "dout1"}
    if "sdlclkp" in cell or "dlclkp" in cell:
        return {"GCLK"}
    return {"X", "Y", "Q", "Q_N", "HI", "LO", "COUT", "SUM"}


def unit_of(name):
    parts = name.split("/")
    if len(parts) >= 3 and parts[0] in ("u_tx", "u_rx"):
        return "/".join(parts[:2])
    if len(parts) >= 2:
        return parts[0]
    return None


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: power_breakdown.py SIGNOFF_RUN NETLIST [REPORT]")
    run, netlist = sys.argv[1], sys.argv[2]
    report = json.load(open(f"{run}/report.json"))
    figures = report["checks"]["power"]["figures"]
    total_mw = figures["power_mw"]["value"]
    workload_ns = figures["workload_ns"]["value"]
    macro_mw_liberty = 0.0

    power = {}
    with open(f"{run}/power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("power/instances.tsv has an unknown header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in power/instances.tsv: {line.strip()}")
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))

    activity = {}
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    tail = []
    for line in open(f"{run}/activity/activity.tcl"):
        match = entry.match(line.strip())
        if match and not tail:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        else:
            tail.append(line)
    # the entries end in the loop that applies them, which is all else the file holds
    if "sta::set_power_pin_activity" not in "".join(tail) or len(tail) > 10:
        fail("activity/activity.tcl does not end in the loop that applies its entries")

    instances = read_netlist(netlist)
    missing = [name for name in power if name not in instances and power[name][4] > 0]
    if missing:
        fail(f"{len(missing)} instances with power are not in the netlist, such as {missing[0]}")

    loads = collections.defaultdict(list)
    driver = {}
    for name, (cell, pins) in instances.items():
        outs = output_pins(cell)
        for p, net in pins.items():
            if p in outs:
                driver[net] = name
            else:
                loads[net].append((name, p))

    # clock cells, from each clock mux's output
    clock_domain = {}
    roots = {name: pins["X"] for name, (cell, pins) in instances.items() if re.fullmatch(r"u_clkrst/u_mux_\w+/u_cell", name)}
    if len(roots) != 4:
        fail(f"{len(roots)} clock muxes found, not 4")
    for mux, net in roots.items():
        domain = mux.split("/")[1].replace("u_mux_", "clk_")
        clock_domain[mux] = domain
        queue = [net]
        while queue:
            current = queue.pop()
            for name, p in loads[current]:
                cell = instances[name][0]
                if name in clock_domain or p not in CLOCK_INPUTS or not CLOCK_CELL.match(cell):
                    continue
                if "mux2" in cell:
                    continue
                clock_domain[name] = domain
                for q, out in instances[name][1].items():
                    if q in output_pins(cell):
                        queue.append(out)

    # each register's unit, and whether a clock gate stands in front of it
    register_unit = {}
    gated = {}
    for name, (cell, pins) in instances.items():
        if SEQUENTIAL.match(cell) and name not in clock_domain:
            register_unit[name] = unit_of(name) or "top"
            net = pins.get("CLK") or pins.get("GATE_N") or pins.get("GATE")
            behind = False
            while net in driver and driver[net] in clock_domain:
                source_cell = instances[driver[net]][0]
                if "dlclkp" in source_cell:
                    behind = True
                    break
                net = next((n for q, n in instances[driver[net]][1].items() if q in CLOCK_INPUTS), None)
            gated[name] = behind
    logic_unit = {}
    frontier = []
    for name, unit in register_unit.items():
        for p, net in instances[name][1].items():
            if p not in output_pins(instances[name][0]) and p != "CLK":
                frontier.append((net, unit))
    for name, (cell, pins) in instances.items():
        if cell == SRAM:
            for p, net in pins.items():
                if p not in output_pins(cell) and not p.startswith("clk"):
                    frontier.append((net, unit_of(name)))
    while frontier:
        following = []
        for net, unit in frontier:
            source = driver.get(net)
            if source is None or source in logic_unit or source in register_unit or source in clock_domain:
                continue
            if instances[source][0] == SRAM:
                continue
            logic_unit[source] = unit
            for p, n in instances[source][1].items():
                if p not in output_pins(instances[source][0]):
                    following.append((n, unit))
        frontier = following

    groups = collections.defaultdict(float)
    for name, (cell, internal, switching, leakage, total) in power.items():
        if cell == SRAM:
            dotted = name.replace("/", ".")
            edges = {p: activity.get(f"{dotted}.{p}", (None,))[0] for p in ("clk0", "clk1")}
            if None in edges.values():
                fail(f"no activity on the clock pins of {name}")
            for p in ("clk0", "clk1"):
                groups[f"sram/{name.rsplit('/', 1)[0]}/{p}"] += internal * edges[p] / (edges["clk0"] + edges["clk1"])
            groups[f"sram/{name.rsplit('/', 1)[0]}/other"] += switching + leakage
            macro_mw_liberty += total * 1000
        elif name in clock_domain:
            part = "gates" if "dlclkp" in cell else "delay" if name.startswith("clock_delay_") else "buffers"
            groups[f"clock/{clock_domain[name]}/{part}"] += total
        elif name in register_unit:
            groups[f"registers/{register_unit[name]}/{'gated' if gated[name] else 'free'}"] += total
        elif name in logic_unit:
            groups[f"logic/{logic_unit[name] or 'top'}"] += total
        else:
            groups["logic/unassigned"] += total
    macros = sum(1 for v in power.values() if v[0] == SRAM)
    added_mw = figures["macro_power_mw"]["value"] - macro_mw_liberty
    rows = [(key, value * 1000) for key, value in groups.items()]
    rows.append(("sram/added", added_mw))
    summed = sum(v for _, v in rows)
    print(f"power breakdown: {len(power)} instances, {macros} macros, run power {total_mw:.3f} mW, groups {summed:.3f} mW")
    if abs(summed - total_mw) > 0.01:
        fail(f"the groups add up to {summed:.3f} mW, not the run's {total_mw:.3f} mW")
    print(f"{'group':56s} {'mW':>8s}")
    for key, value in sorted(rows):
        print(f"{key:56s} {value:8.3f}")
    totals = collections.defaultdict(float)
    for key, value in rows:
        totals[key.split("/")[0]] += value
    for key, value in sorted(totals.items()):
        print(f"{'total ' + key:56s} {value:8.3f}")
    print(f"{'total':56s} {summed:8.3f}")
    parts = collections.defaultdict(float)
    for key, value in rows:
        fields = key.split("/")
        if fields[0] == "clock":
            parts[f"clock {fields[1]} {fields[-1]}"] += value
        elif fields[0] == "registers":
            parts[f"registers {fields[-1]}"] += value
    for key, value in sorted(parts.items()):
        print(f"{'part ' + key:56s} {value:8.3f}")
    counts = collections.Counter("gated" if gated[name] else "free" for name in register_unit)
    print(f"registers: {counts['gated']} behind clock gates, {counts['free']} on free clocks")

    # Each port's cycles are those of its clock ahead of any gate: the gate's
    # clock input where the pin has a gate, else the pin itself.
    print(f"macro ports in the workload ({workload_ns:.0f} ns): clock cycles, selected cycles, clocked cycles at the pin")
    for name, (cell, *_) in sorted(power.items()):
        if cell != SRAM:
            continue
        dotted = name.replace("/", ".")
        wrapper = dotted.rsplit(".", 1)[0]
        for port, gate in (("0", "u_write_gate"), ("1", "u_read_gate")):
            pin_edges = activity[f"{dotted}.clk{port}"][0]
            clock = activity.get(f"{wrapper}.{gate}.u_cell.CLK", activity[f"{dotted}.clk{port}"])
            csb = activity.get(f"{dotted}.csb{port}")
            if csb is None:
                fail(f"no activity on {name}/csb{port}")
            cycles = workload_ns * clock[0] / 2e9
            selected = (1 - csb[1]) * cycles
            clocked = workload_ns * pin_edges / 2e9
            print(f"  {name}/clk{port}: {cycles:.0f} cycles of {2e9 / clock[0]:.2f} ns, "
                  f"selected {selected:.0f} ({1 - csb[1]:.3f}), clocked {clocked:.0f}")


if __name__ == "__main__":
    main()
