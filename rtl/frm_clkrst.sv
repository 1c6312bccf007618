// Clock roots, the clk_cfg divider and the reset synchronizers of every
// domain. Each domain reset asserts at once from its requests and releases on
// two edges of its own clock. The divider, the stop synchronizer and the clock
// monitors are cleared by port resets only, because they end the other resets.
module frm_clkrst (
  input  logic clk_sys,
  input  logic clk_tx,
  input  logic clk_rx,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_sys_n,
  input  logic rst_cfg_n,
  input  logic rst_tx_n,
  input  logic rst_rx_n,
  input  logic soft_reset_sys,
  input  logic soft_reset_tx,
  input  logic soft_reset_rx,
  input  logic tx_stop_ack,
  input  logic rx_drained,
  output logic clk_sys_root,
  output logic clk_cfg_root,
  output logic clk_tx_root,
  output logic clk_rx_root,
  output logic sys_rst_n,
  output logic cfg_rst_n,
  output logic cfg_sys_rst_n,
  output logic tx_rst_n,
  output logic tx_port_rst_n,
  output logic rx_rst_n,
  output logic tx_clock_active,
  output logic rx_clock_active,
  output logic rx_clock_lost,
  output logic tx_stopped,
  output logic cfg_phase
);

  import frm_pkg::*;

  localparam int unsigned RX_LOSS_HOLD = 2 * SOFT_RESET_CFG_CYCLES;
  localparam int unsigned RX_LOSS_WIDTH = $clog2(RX_LOSS_HOLD);

  logic cfg_clock_enable;
  logic sys_port_rst_n;
  logic rx_port_rst_n;
  logic divider_run_q;
  logic divider_next;
  logic divider_q;
  logic cfg_phase_q;
  logic cfg_clock;
  logic sys_request_n;
  logic tx_request_n;
  logic rx_loss_q;
  logic [RX_LOSS_WIDTH-1:0] rx_loss_count_q;
  logic rx_loss_done;
  logic rx_request_n;

  // clk_sys root
  frm_clock_mux u_mux_sys (
    .clk_func    (clk_sys),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_sys_root)
  );

  // clk_cfg divider
  frm_reset_sync #(.STAGES(2)) u_cfg_clock_reset (
    .clk       (clk_sys_root),
    .rst_n_in  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_clock_enable)
  );

  // The divider has no asynchronous reset, so clk_cfg changes only on clk_sys
  // edges and is never cut short. It keeps running through the clk_cfg reset,
  // so every clk_cfg flop sees clock edges while its reset is asserted, and it
  // is cleared through D once, in the first cycle after that reset releases,
  // which gives it a known phase for cfg_phase.
  always_ff @(posedge clk_sys_root or negedge cfg_clock_enable) begin
    if (!cfg_clock_enable) begin
      divider_run_q <= 1'b0;
    end else begin
      divider_run_q <= 1'b1;
    end
  end

  assign divider_next = ~divider_q & ~(cfg_clock_enable & ~divider_run_q);

  always_ff @(posedge clk_sys_root) begin
    divider_q <= divider_next;
    cfg_phase_q <= cfg_clock_enable & ~divider_next;
  end

  assign cfg_phase = cfg_phase_q;

  // clk_cfg reset in clk_sys, for the register file's clk_sys side
  assign cfg_sys_rst_n = cfg_clock_enable;

  sky130_fd_sc_hd__clkbuf_4 u_cfg_buf (
    .A (divider_q),
    .X (cfg_clock)
  );

  frm_clock_mux u_mux_cfg (
    .clk_func    (cfg_clock),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_cfg_root)
  );

  // modem clock roots
  frm_clock_mux u_mux_tx (
    .clk_func    (clk_tx),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_tx_root)
  );

  frm_clock_mux u_mux_rx (
    .clk_func    (clk_rx),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_rx_root)
  );

  // clk_sys resets
  frm_reset_sync #(.STAGES(2)) u_sys_port_reset (
    .clk       (clk_sys_root),
    .rst_n_in  (rst_sys_n),
    .test_mode (test_mode),
    .rst_n_out (sys_port_rst_n)
  );

  assign sys_request_n = rst_sys_n & ~soft_reset_sys;

  frm_reset_sync #(.STAGES(2)) u_sys_reset (
    .clk       (clk_sys_root),
    .rst_n_in  (sys_request_n),
    .test_mode (test_mode),
    .rst_n_out (sys_rst_n)
  );

  // clk_cfg reset
  // It releases only once the divider has been cleared, so that its chain
  // never starts on a clk_cfg of unknown phase. divider_run_q follows
  // rst_cfg_n down at once through the divider's own reset synchronizer.
  frm_reset_sync #(.STAGES(2)) u_cfg_reset (
    .clk       (clk_cfg_root),
    .rst_n_in  (divider_run_q),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_n)
  );

  // clock monitors
  frm_clock_monitor u_monitor_tx (
    .clk_sys         (clk_sys_root),
    .sys_rst_n       (sys_port_rst_n),
    .clk_monitored   (clk_tx_root),
    .monitored_rst_n (tx_port_rst_n),
    .clock_active    (tx_clock_active)
  );

  frm_clock_monitor u_monitor_rx (
    .clk_sys         (clk_sys_root),
    .sys_rst_n       (sys_port_rst_n),
    .clk_monitored   (clk_rx_root),
    .monitored_rst_n (rx_port_rst_n),
    .clock_active    (rx_clock_active)
  );

  assign rx_clock_lost = ~rx_clock_active;

  // clk_tx resets
  frm_reset_sync #(.STAGES(2)) u_tx_port_reset (
    .clk       (clk_tx_root),
    .rst_n_in  (rst_tx_n),
    .test_mode (test_mode),
    .rst_n_out (tx_port_rst_n)
  );

  frm_sync u_tx_stop_sync (
    .clk      (clk_sys_root),
    .rst_n    (sys_port_rst_n),
    .async_in (tx_stop_ack),
    .sync_out (tx_stopped)
  );

  assign tx_request_n = rst_tx_n & ~soft_reset_tx & ~tx_stopped & tx_clock_active;

  frm_reset_sync #(.STAGES(2)) u_tx_reset (
    .clk       (clk_tx_root),
    .rst_n_in  (tx_request_n),
    .test_mode (test_mode),
    .rst_n_out (tx_rst_n)
  );

  // clk_rx resets
  frm_reset_sync #(.STAGES(2)) u_rx_port_reset (
    .clk       (clk_rx_root),
    .rst_n_in  (rst_rx_n),
    .test_mode (test_mode),
    .rst_n_out (rx_port_rst_n)
  );

  // The loss reset starts when the receive buffer reports its drain done,
  // even if clk_rx has returned by then, and lasts while the clock is lost
  // and for the minimum reset length after. The drained flag falls a few
  // cycles after the clock returns, well inside that hold, so one loss gives
  // one reset. The request is a flop, so the asynchronous clear that it
  // drives never sees a glitch.
  always_ff @(posedge clk_sys_root or negedge sys_port_rst_n) begin
    if (!sys_port_rst_n) begin
      rx_loss_q <= 1'b0;
      rx_loss_count_q <= '0;
    end else begin
      rx_loss_q <= rx_drained | (rx_loss_q & (rx_clock_lost | !rx_loss_done));
      if (!rx_loss_q || rx_clock_lost) begin
        rx_loss_count_q <= '0;
      end else if (!rx_loss_done) begin
        rx_loss_count_q <= rx_loss_count_q + 1'b1;
      end
    end
  end

  assign rx_loss_done = rx_loss_count_q == RX_LOSS_WIDTH'(RX_LOSS_HOLD - 1);

  assign rx_request_n = rst_rx_n & ~soft_reset_rx & ~rx_loss_q;

  frm_reset_sync #(.STAGES(2)) u_rx_reset (
    .clk       (clk_rx_root),
    .rst_n_in  (rx_request_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n)
  );

endmodule
