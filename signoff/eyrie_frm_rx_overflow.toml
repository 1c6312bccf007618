include = ["signoff/eyrie_frm.limits.toml", "signoff/eyrie_frm.shared.toml"]
design = "build/eco/rx_overflow/design.json"
patience = 3

# Release 1.2: release 1.1's routed layout with the receive overflow ECO
# (eco/rx_overflow), derived from synthesis of the patched sources. Its
# netlist is release 1.1's netlist with the same change.
[files]
synth = "build/eco/rx_overflow/flow/synth_eco/eyrie_frm.v"
def = "build/eco/rx_overflow/flow/final/eyrie_frm.def"
gds = "build/eco/rx_overflow/flow/final/eyrie_frm.gds"

[frozen]
start = "build/eco/rx_start/flow/11_antenna.def"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
except = ["u_rx/u_rx_port/overflow_gray_q*", "u_rx/u_rx_buffer/u_overflow_sync/*", "u_rx/u_rx_buffer/overflow_seen_q*",
          "u_clkrst/u_sys_rx_reset/*",
          "u_rx/u_rx_buffer/desc_overflow_mem*", "u_rx/u_rx_port/discards_q*", "u_rx/u_rx_port/desc_overflow_q*",
          "u_rx/u_rx_buffer/overflow_new_q*", "u_rx/u_rx_buffer/overflow_pending_q*"]
reason = "the ECO's ten new registers join clock leaves of their domains, and the 181 flops of the descriptors' overflow count leave them"

# the ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.4965

[[goal]]
figure = "hold_slack_ns"
min = 0.045

[[goal]]
figure = "bench_stop_restart_cycles"
max = 50000

# crossings of the receive descriptors and the overflow count
[[crossing]]
scheme = "qualified"
from = ["u_rx.u_rx_buffer.desc_length_mem", "u_rx.u_rx_buffer.desc_bad_mem"]
reason = "receive descriptors, written before the descriptor write pointer announces them and read on clk_sys only once that pointer has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_rx_port.overflow_gray_q"]
reason = "the receive overflow count, a two-bit Gray count that steps at most once a clk_rx cycle, slower than clk_sys samples it (assertion in the receive buffer)"

[[crossing]]
scheme = "reset"
from = ["u_clkrst.u_sys_reset.chain_q"]
modes = ["func"]
reason = "the clk_sys reset enters clk_rx only through its own reset synchronizer, u_sys_rx_reset, which clears the receive overflow count"

# what the bench's own checks catch
[[fault]]
name = "held_length_as_flush"
patch = "tests/cases/fault_held_length_as_flush.patch"
build = "make eco-sources-rx_overflow"
fails = "bench"

[[fault]]
name = "short_loss_reset"
patch = "tests/cases/fault_short_loss_reset.patch"
build = "make eco-sources-rx_overflow"
fails = "bench"

[[fault]]
name = "drain_ignores_delineation"
patch = "tests/cases/fault_drain_ignores_delineation.patch"
build = "make eco-sources-rx_overflow"
fails = "bench"

# review findings that the bench covers, each planted in the RTL
[[fault]]
name = "one_sided_reset"
patch = "tests/cases/fault_one_sided_reset.patch"
build = "make eco-sources-rx_overflow"
fails = "bench"

[[fault]]
name = "gray_jump"
patch = "tests/cases/fault_gray_jump.patch"
build = "make eco-sources-rx_overflow"
fails = "bench"

[[fault]]
name = "no_idle_fill"
patch = "tests/cases/fault_no_idle_fill.patch"
build = "make eco-sources-rx_overflow"
fails = "bench"

[[fault]]
name = "uncounted_cut_frame"
patch = "tests/cases/fault_uncounted_cut_frame.patch"
build = "make eco-sources-rx_overflow"
fails = "bench"

[[fault]]
name = "rx_tail_stored"
patch = "eco/rx_start/faults/rx_tail_stored.patch"
build = "make eco-sources-rx_overflow"
fails = "bench"
# hand-off views, rebuilt from the final layout by make handoff
[[rebuilt]]
committed = "views/eyrie_frm_slow.lib"
built = "build/flow/handoff/eyrie_frm_slow.lib"

[[rebuilt]]
committed = "views/eyrie_frm_typical.lib"
built = "build/flow/handoff/eyrie_frm_typical.lib"

[[rebuilt]]
committed = "views/eyrie_frm_fast.lib"
built = "build/flow/handoff/eyrie_frm_fast.lib"

[[rebuilt]]
committed = "views/eyrie_frm.lef"
built = "build/flow/handoff/eyrie_frm.lef"


# release 1.2's own faults, caught by the run rx_overflow_loss: release
# 1.1's count, planted by withdrawing the RTL patch, and the count cleared
# with the receive port
[[fault]]
name = "overflow_on_descriptor"
build = "rm eco/rx_overflow/rtl.patch && make eco-sources-rx_overflow"
command = "make rx-overflow-loss"
says = "RX_OVERFLOW grew by 0"

[[fault]]
name = "count_reset_with_port"
patch = "eco/rx_overflow/faults/count_reset_with_port.patch"
build = "make eco-sources-rx_overflow"
command = "make rx-overflow-loss"
says = "RX_OVERFLOW grew by"
