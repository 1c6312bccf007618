include = ["signoff/eyrie_frm.limits.toml", "signoff/eyrie_frm.shared.toml", "signoff/eyrie_frm.resets.toml"]
design = "build/lp2/design.json"
patience = 3

# the modes and their constraints (the 91 MHz grade has its own)
[[mode]]
name = "func"
sdc = ["constraints/eyrie_frm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eyrie_frm_shift.sdc"]

# the layout's folder; a trial layout beside it is signed off with
# -D layout=FOLDER
[vars]
layout = "build/lp2/flow"

# Release 2.1, the low-power derivative's second step: release 2.0's function
# with load enables and clock gates on the datapath's banks and counters
# (lp2/rtl.patch), in a new layout of its own.
[files]
synth = "$layout/synth/eyrie_frm.v"
def = "$layout/final/eyrie_frm.def"
gds = "$layout/final/eyrie_frm.gds"

# release 2.1's own goals
[[goal]]
figure = "power_mw"
max = 55.0

[[goal]]
figure = "bench_stop_restart_cycles"
max = 50000

# crossings of the receive descriptors and the overflow count
[[crossing]]
scheme = "other"
from = ["u_rx.u_rx_buffer.desc_length_mem"]
to = ["scan_out"]
reason = "chain 7 of release 2.1's layout ends on a receive descriptor flop of clk_rx; scan_out is read by the tester in mode shift alone and is not used in the application"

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
build = "make lp2-sources"
fails = "bench"

# A loss reset of a running clk_rx passes a synchronizer, so one without its
# hold still lasts a few clk_rx cycles and the locked bench no longer sees it.
# The loss-hold bench does.
[[fault]]
name = "short_loss_reset"
patch = "tests/cases/fault_short_loss_reset.patch"
build = "make lp2-sources"
command = "make resets-loss-hold-lp2"
says = "BENCH FAIL"

# review findings that the bench covers, each planted in the RTL
[[fault]]
name = "one_sided_reset"
patch = "tests/cases/fault_one_sided_reset.patch"
build = "make lp2-sources"
fails = "bench"

[[fault]]
name = "gray_jump"
patch = "tests/cases/fault_gray_jump.patch"
build = "make lp2-sources"
fails = "bench"

[[fault]]
name = "no_idle_fill"
patch = "tests/cases/fault_no_idle_fill.patch"
build = "make lp2-sources"
fails = "bench"

[[fault]]
name = "uncounted_cut_frame"
patch = "tests/cases/fault_uncounted_cut_frame.patch"
build = "make lp2-sources"
fails = "bench"

[[fault]]
name = "rx_tail_stored"
patch = "eco/rx_start/faults/rx_tail_stored.patch"
build = "make lp2-sources"
fails = "bench"
# The hand-off views in views/ are those of the latest release, release 3.0,
# and are compared in its configuration.

# release 1.2's own faults, caught by the run rx_overflow_loss: release
# 1.1's count, planted by withdrawing the RTL patch, and the count cleared
# with the receive port
[[fault]]
name = "overflow_on_descriptor"
build = "rm eco/rx_overflow/rtl.patch && make lp2-sources"
command = "make lp2-rx-overflow-loss"
says = "RX_OVERFLOW grew by 0"

[[fault]]
name = "count_reset_with_port"
patch = "eco/rx_overflow/faults/count_reset_with_port.patch"
build = "make lp2-sources"
command = "make lp2-rx-overflow-loss"
says = "RX_OVERFLOW grew by"

# the overflow pulses dropped while a clk_rx loss is pending, which only the
# drain cases see
[[fault]]
name = "count_masked_in_loss"
patch = "eco/rx_overflow/faults/count_masked_in_loss.patch"
build = "make lp2-sources"
command = "make lp2-rx-overflow-loss"
says = "back during the loss drain, 1 discard 0 cycles after the return, after the discard: RX_OVERFLOW grew by 0"

# release 2.0's own faults, each a change of lp/rtl.patch that the bench
# catches (a gate stuck open costs power and not function, so only the power
# goal sees it)
# the read capture clocked by the gated read clock (review finding DR-15)
[[fault]]
name = "capture_behind_gate"
patch = "lp/faults/capture_behind_gate.patch"
build = "make lp2-sources"
fails = "bench"

# each read gate opened by a registered copy of its select, one cycle late
[[fault]]
name = "gate_enable_late"
patch = "lp/faults/gate_enable_late.patch"
build = "make lp2-sources"
fails = "bench"

# the transmit hi macro's read gate opened by fetch_lo, its csb still on
# fetch_hi (review finding DR-14)
[[fault]]
name = "lo_enable_on_hi"
patch = "lp/faults/lo_enable_on_hi.patch"
build = "make lp2-sources"
fails = "bench"

# release 2.1's own faults, each a change of lp2/rtl.patch that the bench
# catches
# the encapsulator scrambler's clear left out of its enable (review finding
# DR-26)
[[fault]]
name = "scrambler_clear"
patch = "lp2/faults/scrambler_clear.patch"
build = "make lp2-sources"
fails = "bench"

# the mapper word count's clear cut from its enable
[[fault]]
name = "mapper_count_clear"
patch = "lp2/faults/mapper_count_clear.patch"
build = "make lp2-sources"
fails = "bench"

# The loss reset's hold after clk_rx returns, which the locked bench does not
# reach (sign-off's mutants of rx_loss_done survived it); make resets-checks
# runs it too, with its failure test.
[[extra_bench]]
top = "rx_loss_hold_tb"
files = ["build/lp2/src/model/frm_model_pkg.sv", "resets/checks/rx_loss_hold_tb.sv"]
plusargs = ["+seed=1"]

# Every reset held low from power-up, which make resets-checks also runs with
# its failure test. Sign-off starts its runs from zeros, where a counter that
# the reset never cleared still reads 0, so these runs start from random
# values.
[[extra_bench]]
top = "power_up_tb"
files = ["build/lp2/src/model/frm_model_pkg.sv", "resets/checks/power_up_tb.sv"]
plusargs = ["+verilator+rand+reset+2 +verilator+seed+7", "+verilator+rand+reset+2 +verilator+seed+11", "+verilator+rand+reset+2 +verilator+seed+13", "+verilator+rand+reset+2 +verilator+seed+15"]
