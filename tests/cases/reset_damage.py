#!/usr/bin/env python3
"""Write a copy of frm_cfg_axil.sv whose write address flag has no reset."""

import sys

# expect: cfg_awready: .* FAIL

RESET_BLOCK = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_full_q <= 1'b0;
    end else if (aw_take) begin"""

NO_RESET_BLOCK = """  always_ff @(posedge clk) begin
    if (aw_take) begin"""


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: reset_damage.py RTL_FILE COPY")
    with open(sys.argv[1]) as source:
        text = source.read()
    if text.count(RESET_BLOCK) != 1:
        raise SystemExit(f"reset damage: {sys.argv[1]} no longer has the aw_full_q reset")
    with open(sys.argv[2], "w") as copy:
        copy.write(text.replace(RESET_BLOCK, NO_RESET_BLOCK))


if __name__ == "__main__":
    main()
