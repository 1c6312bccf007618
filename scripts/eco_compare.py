#!/usr/bin/env python3
"""Report what a layout changed against its base, from their DEFs.

    eco_compare.py BASE.def LAYOUT.def

Counts instances added, removed, resized and moved (fill, decap and tap cells
apart), nets added, removed, reconnected and routed again, the sinks that
each clock net gained or lost, and whether the die, rows and pins are the
same. It judges nothing: sign-off's frozen check does. It fails only on a DEF
that it cannot read.
"""

import re
import sys

FILL = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_\d+$")


class DefError(Exception):
    pass


def statements(lines, section):
    """The statements of a section, each joined onto one line."""
    start = next((i for i, line in enumerate(lines) if line.startswith(section + " ")), None)
    if start is None:
        raise DefError(f"no {section} section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith("END " + section)), None)
    if end is None:
        raise DefError(f"{section} has no end")
    declared = int(lines[start].split()[1])
    items = []
    current = None
    for line in lines[start + 1:end]:
        text = line.strip()
        if text.startswith("- "):
            if current is not None:
                raise DefError(f"{section}: statement not ended before {text[:60]!r}")
            current = [text]
        elif current is not None:
            current.append(text)
        else:
            raise DefError(f"{section}: line outside a statement: {text[:60]!r}")
        if current is not None and text.endswith(";"):
            items.append(" ".join(current))
            current = None
    if current is not None or len(items) != declared:
        raise DefError(f"{section}: {len(items)} statements for {declared} declared")
    return items


COMPONENT = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    design = {}
    die = [line for line in lines if line.startswith("DIEAREA ")]
    if len(die) != 1:
        raise DefError("no single DIEAREA")
    design["die"] = die[0]
    design["rows"] = [line for line in lines if line.startswith("ROW ")]
    if not design["rows"]:
        raise DefError("no rows")
    components = {}
    for item in statements(lines, "COMPONENTS"):
        match = COMPONENT.match(item)
        if not match:
            raise DefError(f"component not understood: {item[:80]!r}")
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x), int(y), orient)
    design["components"] = components
    design["pins"] = sorted(statements(lines, "PINS"))
    nets = {}
    for item in statements(lines, "NETS"):
        name = item.split()[1]
        routed = item.find("+ ROUTED")
        head = item if routed < 0 else item[:routed]
        pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
        nets[name] = (pins, "+ USE CLOCK" in head, item[routed:] if routed >= 0 else "")
    design["nets"] = nets
    return design


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        base, layout = (read(path) for path in sys.argv[1:])
    except (OSError, DefError, ValueError) as error:
        print(f"eco compare: cannot read: {error}")
        return 1
    old, new = base["components"], layout["components"]
    added = [name for name in new if name not in old]
    fill = [name for name in added if FILL.match(new[name][0])]
    added = [name for name in added if name not in fill]
    removed = [name for name in old if name not in new]
    resized = [name for name in old if name in new and old[name][0] != new[name][0]]
    moved = [name for name in old if name in new and old[name][1:] != new[name][1:]]
    old_nets, new_nets = base["nets"], layout["nets"]
    nets_added = [name for name in new_nets if name not in old_nets]
    nets_removed = [name for name in old_nets if name not in new_nets]
    reconnected = [name for name in old_nets if name in new_nets and old_nets[name][0] != new_nets[name][0]]
    rerouted = [name for name in old_nets if name in new_nets and old_nets[name][2] != new_nets[name][2]]
    print(f"eco compare: {sys.argv[2]} against {sys.argv[1]}")
    print(f"eco compare: instances {len(old)} -> {len(new)}: {len(added)} added, {len(fill)} fill, decap and tap added, "
          f"{len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
    for name in added:
        master, x, y, orient = new[name]
        print(f"eco compare: added {name} {master} at ({x / 1000:.2f}, {y / 1000:.2f}) {orient}")
    for name in removed + resized + moved:
        print(f"eco compare: changed {name}: {old[name]} -> {new.get(name)}")
    print(f"eco compare: nets {len(old_nets)} -> {len(new_nets)}: {len(nets_added)} added, {len(nets_removed)} removed, "
          f"{len(reconnected)} reconnected, {len(rerouted)} of the base's routed again")
    for name in reconnected:
        gained = sorted(new_nets[name][0] - old_nets[name][0])
        lost = sorted(old_nets[name][0] - new_nets[name][0])
        print(f"eco compare: net {name}: gained {' '.join('/'.join(p) for p in gained) or 'none'}; "
              f"lost {' '.join('/'.join(p) for p in lost) or 'none'}")
    clocks = [name for name in old_nets if old_nets[name][1]]
    changed_clocks = [name for name in clocks if name in reconnected or name not in new_nets]
    new_clocks = [name for name in nets_added if new_nets[name][1]]
    print(f"eco compare: clock nets {len(clocks)}: {len(changed_clocks)} with other sinks, {len(new_clocks)} added")
    for name in changed_clocks:
        gained = sorted(new_nets[name][0] - old_nets[name][0]) if name in new_nets else []
        lost = sorted(old_nets[name][0] - new_nets[name][0]) if name in new_nets else ["the whole net"]
        print(f"eco compare: clock {name}: gained {' '.join('/'.join(p) for p in gained) or 'none'}; "
              f"lost {' '.join('/'.join(p) if isinstance(p, tuple) else p for p in lost) or 'none'}")
    same = [what for what in ("die", "rows", "pins") if base[what] == layout[what]]
    differ = [what for what in ("die", "rows", "pins") if base[what] != layout[what]]
    print(f"eco compare: same {', '.join(same) or 'none'}; differ {', '.join(differ) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
