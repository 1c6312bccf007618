# a declared loss clears the modem domain at once again, even when its clock has returned
# expect: ^case tx_[0-9]+_gap[0-9a-z_]+: FAIL \[[0-9.]+ ns\] (tx_rst_n|mtx_[a-z_]+) (fell|rose|changed) [0-9.]+ ns after clk_tx edge [0-9]+ after the return
# expect rx: ^case rx_[0-9]+_gap[0-9a-z_]+: FAIL \[[0-9.]+ ns\] rx_rst_n (fell|rose) [0-9.]+ ns after clk_rx edge [0-9]+ after the return
/assign tx_request_n =/ s/(tx_clock_active | tx_ticked)/tx_clock_active/
/assign rx_request_n =/ s/~(rx_lost_q & ~rx_ticked)/~rx_lost_q/
