# Reset crossings of release 2.0 and later. A request of another domain
# reaches a running modem clock or clk_sys through a synchronizer, and only a
# port reset or a clock declared stopped clears a domain at once.

[[crossing]]
scheme = "synchroniser"
from = ["rst_cfg_n"]
to = ["u_clkrst.u_cfg_request_sync.stage1_q"]
modes = ["func"]
reason = "rst_cfg_n is sampled on clk_sys before it clears the clk_cfg registers that clk_sys logic reads; its release sets the synchronizer at once"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.pulse_q", "u_clkrst.rx_loss_q", "u_clkrst.u_monitor_tx.active_q"]
to = ["u_clkrst.u_tx_soft_sync.stage1_q", "u_clkrst.u_rx_soft_sync.stage1_q", "u_clkrst.u_rx_loss_sync.stage1_q",
      "u_clkrst.u_tx_active_sync.stage1_q"]
modes = ["func"]
reason = "SOFT_RESET_TX, SOFT_RESET_RX and the loss resets, levels of at least 16 clk_cfg or clk_sys cycles that assert the modem resets on an edge of their own clock"

[[crossing]]
scheme = "reset"
from = ["rst_sys_n", "rst_cfg_n", "rst_tx_n", "rst_rx_n"]
modes = ["func"]
reason = "the reset inputs assert at any time and release through the reset synchronizers of their domains; rst_cfg_n clears the control port's own synchronizer on clk_cfg at once, reaches the registers through its clk_sys synchronizer and sets that one at once on release"

[[crossing]]
scheme = "reset"
from = ["u_clkrst.rx_lost_q", "u_clkrst.u_monitor_tx.active_q", "u_clkrst.u_tx_reset.chain_q",
        "u_clkrst.u_rx_reset.chain_q", "u_rx.u_rx_buffer.sys_ready_q"]
modes = ["func"]
reason = "a loss, which clears a modem domain at once only while its clock is still stopped, and the modem resets and the receive buffer's unit reset seen in another domain"

[[crossing]]
scheme = "other"
from = ["u_clkrst.u_monitor_tx.quiet_pulse_q", "u_clkrst.u_monitor_rx.quiet_pulse_q"]
to = ["u_clkrst.u_tx_ticked.chain_q", "u_clkrst.u_rx_ticked.chain_q"]
modes = ["func"]
reason = "the monitor's quiet pulse clears a single flop on the modem clock, which the next edge sets, so that a loss declared after the clock returned clears through its synchronizer and not at once. A second stage would let a loss declared one edge after the return clear between edges, so the reset scheme's two stages do not fit. The flop only gates the direct clear of a declared loss, and its release meets a clock edge only when the clock returns eight quiet cycles into a gap, before any loss is declared, or while the loss synchronizer already holds the domain's reset. loss_gap_tb covers it"
