#!/usr/bin/env python3
"""The bench's clk_sys-cycle bounds at a grade's period, from runs of the
locked bench with speed/checks/grade_monitor.sv beside it: one line per run,
and the worst of each bound with its margin. A run that failed, or a log
without the monitor's lines, fails the check."""
import os
import re
import sys

BOUNDS = {"restart": 4000, "stall_stop_restart": 1500, "stall_tx_loss": 16, "stop_restart_total": 50000}


def main():
    logs = sys.argv[1:]
    if not logs:
        sys.exit("margins: no logs")
    worst = {}
    failed = []
    print(f"{'run':52s} {'period':>7s} {'restart':>8s} {'stall':>6s} {'total':>7s}")
    for path in sorted(logs):
        text = open(path, errors="replace").read()
        name = os.path.basename(path)[:-4]
        period = re.search(r"^GRADE period ([0-9.]+) ns", text, re.M)
        restart = re.search(r"^GRADE restarts (\d+), slowest (\d+) clk_sys cycles", text, re.M)
        stall = re.search(r"^GRADE s_axis stall longest (\d+) clk_sys cycles", text, re.M)
        returned = re.search(r"^GRADE s_axis stall at a clk_tx return (\d+) clk_sys cycles", text, re.M)
        if not (period and restart and stall and returned):
            failed.append(f"{name}: the monitor's lines are missing")
            continue
        if not re.search(r"^BENCH PASS$", text, re.M):
            failed.append(f"{name}: the bench did not pass")
        total = re.search(r"^FIGURE stop_restart_cycles (\d+)", text, re.M)
        slowest = int(restart.group(2)) if int(restart.group(1)) else 0
        longest = int(stall.group(1))
        print(f"{name:52s} {float(period.group(1)):7.3f} {slowest:8d} {longest:6d} {total.group(1) if total else '':>7s}")
        figures = {"restart": slowest}
        if "test_stop_restart" in name:
            figures["stall_stop_restart"] = longest
        if "test_tx_loss" in name:
            figures["stall_tx_loss"] = int(returned.group(1))
        if total:
            figures["stop_restart_total"] = int(total.group(1))
        for key, value in figures.items():
            if value > worst.get(key, (-1, ""))[0]:
                worst[key] = (value, name)
    print()
    for key, bound in BOUNDS.items():
        if key not in worst:
            failed.append(f"no run gives {key}")
            continue
        value, name = worst[key]
        share = 100.0 * value / bound
        flag = "over" if value > bound else ("within 5%" if share >= 95.0 else "")
        print(f"{key:20s} {value:7d} of {bound:6d} ({share:5.1f}%) in {name} {flag}")
        if value > bound:
            failed.append(f"{key} {value} over its bound {bound}")
    for line in failed:
        print(f"margins: {line}")
    if failed:
        sys.exit(1)
    print("margins: every bound met")


if __name__ == "__main__":
    main()
