# Cells of the receive-start ECO, and the base instances that it finds its
# nets by
set ::env(ECO_FLOP_CELL) sky130_fd_sc_hd__sdfrtp_1
set ::env(ECO_MUX_CELL) sky130_fd_sc_hd__mux2_1
set ::env(ECO_GATE_CELL) sky130_fd_sc_hd__o21a_2
set ::env(ECO_OPEN_Q) {u_rx\\/u_rx_port\\/open_q$*}
set ::env(ECO_RX_MONITOR) {u_clkrst\\/u_monitor_rx\\/toggle_q$*}
