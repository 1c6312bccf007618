// The locked bench with a monitor beside it that reads, on clk_sys, how close
// each clk_sys-cycle bound of the bench comes at the grade's period: the
// restart after each clk_tx stop (4,000 cycles in wait_tx_flowing), the
// longest s_axis stall (1,500 in stop_restart, 16 in tx_loss) and the
// stop-restart total (50,000). The bench itself stays as it is.
module grade_monitor_top;

  eyrie_frm_tb u_bench ();

  int restarts = 0;
  int restart_longest = 0;
  int restart_waited = 0;
  int restart_epoch = 0;
  int restart_matched = 0;
  bit restart_open = 0;
  bit ack_seen = 0;
  int stall_longest = 0;
  int stall_at_return = 0;
  bit frozen_q = 0;

  always @(posedge u_bench.clk_sys) begin
    if (u_bench.mtx_stop_req === 1'b1) begin
      ack_seen <= 1'b1;
    end

    // Once a stop is released and its acknowledge has fallen, the bench waits
    // for a new epoch and a frame matched in it.
    if (ack_seen && u_bench.mtx_stop_req === 1'b0 && u_bench.mtx_stop_ack === 1'b0 && !restart_open) begin
      restart_open <= 1'b1;
      ack_seen <= 1'b0;
      restart_waited <= 0;
      restart_epoch <= u_bench.tx_epoch_count - 1;
      restart_matched <= u_bench.tx_matched;
    end else if (restart_open) begin
      if (u_bench.tx_epoch_count > restart_epoch && u_bench.tx_matched > restart_matched) begin
        restart_open <= 1'b0;
        restarts <= restarts + 1;
        if (restart_waited + 1 > restart_longest) restart_longest <= restart_waited + 1;
      end else begin
        restart_waited <= restart_waited + 1;
      end
    end

    if (u_bench.s_stall_longest > stall_longest) stall_longest <= u_bench.s_stall_longest;

    // tx_loss clears the bench's stall figure when clk_tx is lost and judges
    // it when the clock returns
    frozen_q <= u_bench.tx_frozen;
    if (frozen_q && !u_bench.tx_frozen && u_bench.s_stall_longest > stall_at_return) begin
      stall_at_return <= u_bench.s_stall_longest;
    end
  end

  final begin
    $display("GRADE period %0.3f ns", u_bench.sys_period);
    $display("GRADE restarts %0d, slowest %0d clk_sys cycles (bound 4000)%s", restarts, restart_longest,
             restart_open ? ", one still open at the end" : "");
    $display("GRADE s_axis stall longest %0d clk_sys cycles", stall_longest);
    $display("GRADE s_axis stall at a clk_tx return %0d clk_sys cycles", stall_at_return);
  end

endmodule
