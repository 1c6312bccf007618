// Receive buffer: 512 x 64 words in two SRAMs, written on clk_rx and read on
// clk_sys, with a 16-entry codeword descriptor FIFO beside it. The clk_sys side
// starts a codeword only when its descriptor has crossed, and reads its words
// in order for delineation. On a clk_rx loss it finishes the released
// codewords, passes the words written since as one more bad codeword and then
// reports itself drained, so that the reset controller can reset the unit.
module frm_rx_buffer (
  input  logic        clk_rx,
  input  logic        rx_rst_n,
  input  logic        clk_sys,
  input  logic        sys_rst_n,
  input  logic        test_mode,

  // clk_rx side
  output logic        rx_active,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        desc_valid,
  input  logic [7:0]  desc_length,
  input  logic        desc_bad,
  input  logic [8:0]  desc_overflow,
  output logic        buffer_full,
  output logic        descriptor_full,

  // clk_sys side
  input  logic        rx_clock_lost,
  input  logic        downstream_busy,
  output logic        rx_drained,
  output logic        clear,
  output logic        flush,
  output logic        read_valid,
  output logic [63:0] read_data,
  output logic        read_bad,
  output logic        cnt_codewords,
  output logic        cnt_bad_codewords,
  output logic        cnt_overflow
);

  function automatic logic [9:0] to_gray10(input logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [9:0] from_gray10(input logic [9:0] gray);
    logic [9:0] value;
    value[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic logic [4:0] to_gray5(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray5(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // ---------------------------------------------------------------- clk_rx

  logic       sys_ready_q;
  logic [9:0] read_gray_q;
  logic [4:0] desc_read_gray_q;
  logic [9:0] read_gray_rx;
  logic [4:0] desc_read_gray_rx;

  frm_sync #(.WIDTH(1)) u_ready_sync (
    .clk      (clk_rx),
    .rst_n    (rx_rst_n),
    .async_in (sys_ready_q),
    .sync_out (rx_active)
  );

  frm_sync #(.WIDTH(10)) u_read_sync (
    .clk      (clk_rx),
    .rst_n    (rx_rst_n),
    .async_in (read_gray_q),
    .sync_out (read_gray_rx)
  );

  frm_sync #(.WIDTH(5)) u_desc_read_sync (
    .clk      (clk_rx),
    .rst_n    (rx_rst_n),
    .async_in (desc_read_gray_q),
    .sync_out (desc_read_gray_rx)
  );

  // write pointers, published a cycle after the SRAM write request so that
  // the macro has written on the falling edge in between
  logic [9:0] write_pointer_q;
  logic [9:0] write_gray_q;
  logic [4:0] desc_write_pointer_q;
  logic [4:0] desc_write_gray_q;

  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
      desc_write_pointer_q <= '0;
      desc_write_gray_q <= '0;
    end else if (!rx_active) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
      desc_write_pointer_q <= '0;
      desc_write_gray_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + 10'(write_valid);
      write_gray_q <= to_gray10(write_pointer_q);
      desc_write_pointer_q <= desc_write_pointer_q + 5'(desc_valid);
      desc_write_gray_q <= to_gray5(desc_write_pointer_q);
    end
  end

  // occupancy counts the write and descriptor in flight
  logic [9:0] write_next;
  logic [9:0] read_pointer_rx;
  logic [4:0] desc_write_next;
  logic [4:0] desc_read_pointer_rx;

  assign write_next = write_pointer_q + 10'(write_valid);
  assign read_pointer_rx = from_gray10(read_gray_rx);
  assign buffer_full = (write_next[9] != read_pointer_rx[9]) & (write_next[8:0] == read_pointer_rx[8:0]);

  assign desc_write_next = desc_write_pointer_q + 5'(desc_valid);
  assign desc_read_pointer_rx = from_gray5(desc_read_gray_rx);
  assign descriptor_full = (desc_write_next[4] != desc_read_pointer_rx[4]) & (desc_write_next[3:0] == desc_read_pointer_rx[3:0]);

  // descriptor FIFO, read across on clk_sys once its pointer has crossed
  logic [7:0] desc_length_mem [16];
  logic       desc_bad_mem [16];
  logic [8:0] desc_overflow_mem [16];

  always_ff @(posedge clk_rx) begin
    if (desc_valid) begin
      desc_length_mem[desc_write_pointer_q[3:0]] <= desc_length;
      desc_bad_mem[desc_write_pointer_q[3:0]] <= desc_bad;
      desc_overflow_mem[desc_write_pointer_q[3:0]] <= desc_overflow;
    end
  end

  // --------------------------------------------------------------- clk_sys

  logic rst_n;
  logic rx_running;

  frm_reset_sync #(.STAGES(1)) u_reset (
    .clk       (clk_sys),
    .rst_n_in  (sys_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // the clk_rx reset clears this side through D inputs while clk_sys runs
  frm_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_rx_reset_sync (
    .clk      (clk_sys),
    .rst_n    (rst_n),
    .async_in (rx_rst_n),
    .sync_out (rx_running)
  );

  assign clear = !rx_running;

  // A declared loss is held until the unit has been cleared, because clk_rx
  // can return before the drain ends and the drain must still finish.
  logic loss_q;
  logic lost;

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      loss_q <= 1'b0;
    end else begin
      loss_q <= rx_clock_lost | (loss_q & !clear);
    end
  end

  assign lost = rx_clock_lost | loss_q;

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      sys_ready_q <= 1'b0;
    end else begin
      sys_ready_q <= rx_running;
    end
  end

  logic [9:0] write_gray_sys;
  logic [4:0] desc_write_gray_sys;

  frm_sync #(.WIDTH(10)) u_write_sync (
    .clk      (clk_sys),
    .rst_n    (rst_n),
    .async_in (write_gray_q),
    .sync_out (write_gray_sys)
  );

  frm_sync #(.WIDTH(5)) u_desc_write_sync (
    .clk      (clk_sys),
    .rst_n    (rst_n),
    .async_in (desc_write_gray_q),
    .sync_out (desc_write_gray_sys)
  );

  // copies of the write pointers, frozen from a loss until the clear
  logic [9:0] write_seen_q;
  logic [4:0] desc_write_seen_q;

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      write_seen_q <= '0;
      desc_write_seen_q <= '0;
    end else if (clear) begin
      write_seen_q <= '0;
      desc_write_seen_q <= '0;
    end else if (!lost) begin
      write_seen_q <= from_gray10(write_gray_sys);
      desc_write_seen_q <= from_gray5(desc_write_gray_sys);
    end
  end

  // codeword reader
  logic [9:0] read_pointer_q;
  logic [4:0] desc_read_pointer_q;
  logic [9:0] remaining_q;
  logic       reading_q;
  logic       partial_q;
  logic       bad_q;

  logic       desc_ready;
  logic       start_released;
  logic       start_partial;
  logic       read_enable;
  logic       finish;
  logic [7:0] head_length;
  logic       head_bad;
  logic [8:0] head_overflow;

  assign head_length = desc_length_mem[desc_read_pointer_q[3:0]];
  assign head_bad = desc_bad_mem[desc_read_pointer_q[3:0]];
  assign head_overflow = desc_overflow_mem[desc_read_pointer_q[3:0]];

  assign desc_ready = desc_write_seen_q != desc_read_pointer_q;
  assign start_released = !reading_q & desc_ready;
  assign start_partial = !reading_q & !desc_ready & lost & (write_seen_q != read_pointer_q);
  assign read_enable = reading_q & (remaining_q != '0);
  assign finish = reading_q & (remaining_q == '0);

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      desc_read_pointer_q <= '0;
      remaining_q <= '0;
      reading_q <= 1'b0;
      partial_q <= 1'b0;
    end else if (clear) begin
      read_pointer_q <= '0;
      desc_read_pointer_q <= '0;
      remaining_q <= '0;
      reading_q <= 1'b0;
      partial_q <= 1'b0;
    end else begin
      read_pointer_q <= read_pointer_q + 10'(read_enable);
      desc_read_pointer_q <= desc_read_pointer_q + 5'(finish & !partial_q);
      if (start_released) begin
        remaining_q <= 10'(head_length);
        reading_q <= 1'b1;
        partial_q <= 1'b0;
      end else if (start_partial) begin
        remaining_q <= write_seen_q - read_pointer_q;
        reading_q <= 1'b1;
        partial_q <= 1'b1;
      end else begin
        remaining_q <= remaining_q - 10'(read_enable);
        reading_q <= reading_q & !finish;
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    if (start_released | start_partial) begin
      bad_q <= head_bad | start_partial;
    end
  end

  // read pointers go back to clk_rx one cycle after the read request
  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      read_gray_q <= '0;
      desc_read_gray_q <= '0;
    end else if (clear) begin
      read_gray_q <= '0;
      desc_read_gray_q <= '0;
    end else begin
      read_gray_q <= to_gray10(read_pointer_q);
      desc_read_gray_q <= to_gray5(desc_read_pointer_q);
    end
  end

  frm_sram u_ram_lo (
    .clk_write     (clk_rx),
    .write_enable  (write_valid),
    .write_address (write_pointer_q[8:0]),
    .write_data    (write_data[31:0]),
    .clk_read      (clk_sys),
    .read_enable   (read_enable),
    .read_address  (read_pointer_q[8:0]),
    .read_data     (read_data[31:0])
  );

  frm_sram u_ram_hi (
    .clk_write     (clk_rx),
    .write_enable  (write_valid),
    .write_address (write_pointer_q[8:0]),
    .write_data    (write_data[63:32]),
    .clk_read      (clk_sys),
    .read_enable   (read_enable),
    .read_address  (read_pointer_q[8:0]),
    .read_data     (read_data[63:32])
  );

  // read data follows the request by two cycles
  logic [1:0] requested_q;
  logic [1:0] requested_bad_q;

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      requested_q <= '0;
    end else if (clear) begin
      requested_q <= '0;
    end else begin
      requested_q <= {requested_q[0], read_enable};
    end
  end

  always_ff @(posedge clk_sys) begin
    requested_bad_q <= {requested_bad_q[0], bad_q};
  end

  assign read_valid = requested_q[1];
  assign read_bad = requested_bad_q[1];

  // counters, one pulse per overflow event carried in the descriptors
  logic [8:0] overflow_new_q;
  logic [9:0] overflow_pending_q;
  logic       cnt_codewords_q;
  logic       cnt_bad_codewords_q;
  logic       cnt_overflow_q;
  logic       counted;
  logic       overflow_any;

  assign counted = (start_released | start_partial) & !clear;
  assign overflow_any = overflow_pending_q != '0;

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      overflow_new_q <= '0;
      overflow_pending_q <= '0;
      cnt_codewords_q <= 1'b0;
      cnt_bad_codewords_q <= 1'b0;
      cnt_overflow_q <= 1'b0;
    end else begin
      overflow_new_q <= (start_released & !clear) ? head_overflow : 9'd0;
      overflow_pending_q <= overflow_pending_q + 10'(overflow_new_q) - 10'(overflow_any);
      cnt_codewords_q <= counted;
      cnt_bad_codewords_q <= counted & (head_bad | start_partial);
      cnt_overflow_q <= overflow_any;
    end
  end

  assign cnt_codewords = cnt_codewords_q;
  assign cnt_bad_codewords = cnt_bad_codewords_q;
  assign cnt_overflow = cnt_overflow_q;

  // drained once nothing is left to read and the pipeline behind is empty;
  // flush lets delineation pass on the word it holds
  logic rx_drained_q;

  assign flush = lost & !reading_q & !desc_ready & (write_seen_q == read_pointer_q) & (requested_q == '0);

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      rx_drained_q <= 1'b0;
    end else begin
      rx_drained_q <= flush & !downstream_busy;
    end
  end

  assign rx_drained = rx_drained_q;

  // every published Gray pointer steps by at most one bit per cycle of its
  // own clock; a slower receiving clock may still see two steps at once
  assert property (@(posedge clk_rx) disable iff (!rx_rst_n || !rx_active)
                   $countones(write_gray_q ^ $past(write_gray_q)) <= 1);
  assert property (@(posedge clk_rx) disable iff (!rx_rst_n || !rx_active)
                   $countones(desc_write_gray_q ^ $past(desc_write_gray_q)) <= 1);
  assert property (@(posedge clk_sys) disable iff (!sys_rst_n || !rst_n || clear)
                   $countones(read_gray_q ^ $past(read_gray_q)) <= 1);
  assert property (@(posedge clk_sys) disable iff (!sys_rst_n || !rst_n || clear)
                   $countones(desc_read_gray_q ^ $past(desc_read_gray_q)) <= 1);

endmodule
