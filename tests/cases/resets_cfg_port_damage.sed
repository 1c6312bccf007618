# the control port takes the registers' clk_cfg reset, which asserts two clk_sys edges after rst_cfg_n falls
# expect: ^case cfg_port_[0-9]+: FAIL cfg_bvalid 1 at [0-9.]+ ns, 0\.100 ns after rst_cfg_n fell
/u_cfg_axil (/,/);/ s/(cfg_port_rst_n)/(cfg_rst_n)/
