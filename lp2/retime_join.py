#!/usr/bin/env python3
"""Enable slack of each bank that release 2.1 gates, from a re-timing table.

retime_join.py BANKS_CSV RETIME_TSV

RETIME_TSV is lp2/retime_banks.tcl's table for one loss. The gated banks are
printed by their enable's lower bound, and those that synthesis left out of
the layout (merged with an equal register, or constant) are named at the end.
"""
import csv
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: retime_join.py BANKS_CSV RETIME_TSV")
    retimed = {}
    for line in open(sys.argv[2]):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            sys.exit(f"retime join: unparsed line {line.strip()}")
        retimed[fields[0]] = (int(fields[2]), float(fields[3]), float(fields[4]), fields[5])
    banks = csv.DictReader(line for line in open(sys.argv[1]) if not line.startswith("#"))
    rows = []
    absent = []
    for bank in banks:
        if bank["release_2_1"] != "gate":
            continue
        name = bank["instance"].replace(".", "/") + "/" + re.sub(r"\[\d+\]$", "", bank["register"])
        if name not in retimed:
            absent.append(name)
            continue
        rows.append((retimed[name][2], name, bank["bits"], retimed[name][1], retimed[name][3]))
    if not rows:
        sys.exit("retime join: no gated bank")
    print(f"{'bank':44s} {'bits':>5s} {'data':>7s} {'enable':>7s}  worst path from (where the enable bound is under 0)")
    for enable, name, bits, data, start in sorted(rows):
        print(f"{name:44s} {bits:>5s} {data:7.3f} {enable:7.3f}  {start if start != '-' else ''}")
    for name in absent:
        print(f"{name:44s} not in the layout")
    print(f"retime join: {len(rows)} gated banks in the layout, {len(absent)} not, {sum(1 for row in rows if row[0] < 0)} with an enable bound under 0")


if __name__ == "__main__":
    main()
