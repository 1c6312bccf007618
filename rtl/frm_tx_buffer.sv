// Dual-clock transmit buffer: 512 words of 64 bits in two SRAMs, written on
// clk_sys and read on clk_tx, with codewords handed over one at a time through
// an eight-entry descriptor FIFO. The far side's pointers come across as Gray
// copies, which freeze while their side is held and clear only once the other
// side holds too, so no synchronizer ever sees them jump. A flush walks the
// descriptors that did not leave whole and adds up the frames they touch.
module frm_tx_buffer (
  input  logic        clk_sys,
  input  logic        sys_rst_n,
  input  logic        clk_tx,
  input  logic        tx_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // clk_sys side
  output logic        buffer_run,
  output logic        buffer_discard,
  output logic        tx_held,
  input  logic        word_write,
  input  logic [63:0] word_data,
  output logic        buffer_full,
  input  logic        descriptor_write,
  input  logic [7:0]  descriptor_words,
  input  logic [3:0]  descriptor_profile,
  input  logic [4:0]  descriptor_starts,
  input  logic [1:0]  descriptor_carried,
  output logic        descriptor_full,
  input  logic [4:0]  open_starts,
  input  logic [1:0]  open_carried,
  input  logic        frame_pending,
  input  logic        held_drop,
  output logic        cnt_drop_flush,
  output logic [6:0]  flush_frames,

  // clk_tx side
  output logic        read_held,
  output logic        read_open,
  input  logic        port_busy,
  output logic        codeword_ready,
  output logic [7:0]  codeword_words,
  output logic [3:0]  codeword_profile,
  input  logic        fetch_lo,
  input  logic        fetch_hi,
  output logic [31:0] fetch_data_lo,
  output logic [31:0] fetch_data_hi,
  input  logic        codeword_done
);

  localparam int unsigned DESCRIPTORS = 8;

  typedef enum logic [2:0] {
    SYS_RUN,
    SYS_SETTLE,
    SYS_SETTLE_LAST,
    SYS_COUNT,
    SYS_HOLD,
    SYS_RELEASE,
    SYS_RELEASE_LAST
  } sys_state_t;

  typedef enum logic [1:0] {
    TX_RUN,
    TX_HOLD,
    TX_CLEAR,
    TX_CLEARED
  } tx_state_t;

  typedef struct packed {
    logic [7:0] words;
    logic [3:0] profile;
    logic [4:0] starts;
    logic [1:0] carried;
  } descriptor_t;

  function automatic logic [9:0] from_gray(input logic [9:0] value);
    logic [9:0] result;
    result[9] = value[9];
    for (int i = 8; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic        rst_n;

  // clk_sys side
  sys_state_t  sys_state_q;
  sys_state_t  sys_state_next;
  logic        held_q;
  logic        tx_running_seen;
  logic        tx_reset_seen;
  logic        tx_ran_q;
  logic        tx_cleared_seen;
  logic [9:0]  read_gray_seen;
  logic [3:0]  done_gray_seen;
  logic [9:0]  read_seen_q;
  logic [3:0]  done_seen_q;
  logic [9:0]  write_q;
  logic [3:0]  put_q;
  logic [3:0]  put_next;
  logic [3:0]  put_gray_q;
  logic        release_now;
  logic        count_end;
  logic [2:0]  count_index;
  logic [6:0]  count_q;
  logic [1:0]  first_carried_q;
  logic        flush_now;
  logic        drop_flush_q;
  logic [6:0]  flush_frames_q;

  logic        [DESCRIPTORS-1:0] entry_clock;
  descriptor_t entry [DESCRIPTORS];

  // clk_tx side
  tx_state_t   tx_state_q;
  tx_state_t   tx_state_next;
  logic        tx_cleared_q;
  logic        sys_held_seen;
  logic [3:0]  put_gray_seen;
  logic [3:0]  put_seen;
  logic [3:0]  queued;
  logic [9:0]  address_q;
  logic [3:0]  done_q;
  logic [3:0]  done_next;
  logic [2:0]  offer_index;
  logic [9:0]  read_gray_q;
  logic [3:0]  done_gray_q;

  frm_reset_sync #(.STAGES(1)) u_reset (
    .clk       (clk_sys),
    .rst_n_in  (sys_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // clk_tx status seen in clk_sys
  frm_sync u_tx_reset_sync (
    .clk      (clk_sys),
    .rst_n    (rst_n),
    .async_in (tx_rst_n),
    .sync_out (tx_running_seen)
  );

  frm_sync u_tx_cleared_sync (
    .clk      (clk_sys),
    .rst_n    (rst_n),
    .async_in (tx_cleared_q),
    .sync_out (tx_cleared_seen)
  );

  frm_sync #(.WIDTH(10)) u_read_sync (
    .clk      (clk_sys),
    .rst_n    (rst_n),
    .async_in (read_gray_q),
    .sync_out (read_gray_seen)
  );

  frm_sync #(.WIDTH(4)) u_done_sync (
    .clk      (clk_sys),
    .rst_n    (rst_n),
    .async_in (done_gray_q),
    .sync_out (done_gray_seen)
  );

  assign tx_reset_seen = ~tx_running_seen;

  // clk_sys hold sequence: a clk_tx reset starts a flush, which counts the
  // descriptors that did not leave whole and holds until clk_tx has cleared
  // its side. The count waits two cycles first, because the reset and the
  // done pointer cross in separate synchronizers with up to 12 ns of wire
  // each, so the last done step can land up to two cycles after the reset.
  assign count_end = put_q == done_seen_q;
  assign release_now = tx_cleared_seen & ~tx_reset_seen;

  always_comb begin
    sys_state_next = sys_state_q;
    case (sys_state_q)
      SYS_RUN: begin
        if (tx_reset_seen) begin
          sys_state_next = SYS_SETTLE;
        end
      end
      SYS_SETTLE: begin
        sys_state_next = SYS_SETTLE_LAST;
      end
      SYS_SETTLE_LAST: begin
        sys_state_next = SYS_COUNT;
      end
      SYS_COUNT: begin
        if (count_end) begin
          sys_state_next = SYS_HOLD;
        end
      end
      SYS_HOLD: begin
        if (release_now) begin
          sys_state_next = SYS_RELEASE;
        end
      end
      SYS_RELEASE: begin
        sys_state_next = tx_reset_seen ? SYS_HOLD : SYS_RELEASE_LAST;
      end
      default: begin
        sys_state_next = tx_reset_seen ? SYS_HOLD : SYS_RUN;
      end
    endcase
  end

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      sys_state_q <= SYS_HOLD;
      held_q <= 1'b1;
    end else begin
      sys_state_q <= sys_state_next;
      held_q <= sys_state_next != SYS_RUN;
    end
  end

  assign buffer_run = (sys_state_q == SYS_RUN) & ~tx_reset_seen;
  assign tx_held = held_q;

  // Frames are dropped only while a clk_tx reset that came after the last
  // clk_sys reset is on, as in a stop. Otherwise the ingress waits, so no
  // frame is lost to start-up or to the release handshake.
  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      tx_ran_q <= 1'b0;
    end else begin
      tx_ran_q <= tx_ran_q | ~tx_reset_seen;
    end
  end

  assign buffer_discard = tx_reset_seen & tx_ran_q;

  // far pointers in binary, one cycle after the synchronizers
  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      read_seen_q <= '0;
      done_seen_q <= '0;
    end else begin
      read_seen_q <= from_gray(read_gray_seen);
      done_seen_q <= 4'(from_gray(10'(done_gray_seen)));
    end
  end

  // word pointer
  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
    end else if (!buffer_run) begin
      write_q <= '0;
    end else if (word_write) begin
      write_q <= write_q + 10'd1;
    end
  end

  assign buffer_full = (write_q[9] != read_seen_q[9]) & (write_q[8:0] == read_seen_q[8:0]);

  // descriptor pointer, which also walks back over the entries a flush counts
  always_comb begin
    put_next = put_q;
    if (sys_state_q == SYS_RUN) begin
      put_next = put_q + 4'(descriptor_write);
    end else if (sys_state_q == SYS_COUNT) begin
      put_next = count_end ? put_q : put_q - 4'd1;
    end else if (sys_state_q == SYS_HOLD) begin
      put_next = '0;
    end
  end

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      put_q <= '0;
    end else begin
      put_q <= put_next;
    end
  end

  // The Gray copy has no reset, so a reset never makes it jump under the
  // clk_tx synchronizer. It is cleared once clk_tx holds, two cycles before
  // held_q falls, so clk_tx sees zero before it sees the release.
  always_ff @(posedge clk_sys) begin
    if (sys_state_q == SYS_RUN) begin
      put_gray_q <= put_next ^ (put_next >> 1);
    end else if ((sys_state_q == SYS_HOLD) & release_now) begin
      put_gray_q <= '0;
    end
  end

  assign descriptor_full = (put_q[3] != done_seen_q[3]) & (put_q[2:0] == done_seen_q[2:0]);

  // descriptor entries, clock gated
  for (genvar i = 0; i < DESCRIPTORS; i++) begin : g_entry
    frm_clock_gate u_gate (
      .clk       (clk_sys),
      .enable    (descriptor_write & (put_q[2:0] == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[i])
    );

    descriptor_t value_q;

    always_ff @(posedge entry_clock[i]) begin
      value_q <= {descriptor_words, descriptor_profile, descriptor_starts, descriptor_carried};
    end

    assign entry[i] = value_q;
  end

  // flush count
  assign count_index = put_q[2:0] - 3'd1;
  assign flush_now = (sys_state_q == SYS_COUNT) & count_end;

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      first_carried_q <= '0;
    end else if ((sys_state_q == SYS_RUN) & tx_reset_seen) begin
      count_q <= 7'(open_starts) + 7'(frame_pending);
      first_carried_q <= open_carried;
    end else if ((sys_state_q == SYS_COUNT) & ~count_end) begin
      count_q <= count_q + 7'(entry[count_index].starts);
      first_carried_q <= entry[count_index].carried;
    end
  end

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      drop_flush_q <= 1'b0;
      flush_frames_q <= '0;
    end else begin
      drop_flush_q <= flush_now | held_drop;
      flush_frames_q <= (flush_now ? count_q + 7'(first_carried_q) : 7'd0) + 7'(held_drop);
    end
  end

  assign cnt_drop_flush = drop_flush_q;
  assign flush_frames = flush_frames_q;

  // SRAMs
  frm_sram u_ram_lo (
    .clk_write     (clk_sys),
    .write_enable  (word_write),
    .write_address (write_q[8:0]),
    .write_data    (word_data[31:0]),
    .clk_read      (clk_tx),
    .read_enable   (fetch_lo),
    .read_address  (address_q[8:0]),
    .read_data     (fetch_data_lo)
  );

  frm_sram u_ram_hi (
    .clk_write     (clk_sys),
    .write_enable  (word_write),
    .write_address (write_q[8:0]),
    .write_data    (word_data[63:32]),
    .clk_read      (clk_tx),
    .read_enable   (fetch_hi),
    .read_address  (address_q[8:0]),
    .read_data     (fetch_data_hi)
  );

  // clk_sys status seen in clk_tx
  frm_sync u_held_sync (
    .clk      (clk_tx),
    .rst_n    (tx_rst_n),
    .async_in (held_q),
    .sync_out (sys_held_seen)
  );

  frm_sync #(.WIDTH(4)) u_put_sync (
    .clk      (clk_tx),
    .rst_n    (tx_rst_n),
    .async_in (put_gray_q),
    .sync_out (put_gray_seen)
  );

  // clk_tx hold sequence: once the port is between codewords the side holds,
  // clears its Gray copies when clk_sys holds too, reports that one cycle
  // later and runs again when clk_sys has been released.
  always_comb begin
    tx_state_next = tx_state_q;
    case (tx_state_q)
      TX_RUN: begin
        if (sys_held_seen & ~port_busy) begin
          tx_state_next = TX_HOLD;
        end
      end
      TX_HOLD: begin
        if (sys_held_seen) begin
          tx_state_next = TX_CLEAR;
        end
      end
      TX_CLEAR: begin
        tx_state_next = TX_CLEARED;
      end
      default: begin
        if (!sys_held_seen) begin
          tx_state_next = TX_RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk_tx or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_state_q <= TX_HOLD;
      tx_cleared_q <= 1'b0;
    end else begin
      tx_state_q <= tx_state_next;
      tx_cleared_q <= tx_state_next == TX_CLEARED;
    end
  end

  assign read_held = tx_state_q != TX_RUN;
  assign read_open = (tx_state_q == TX_RUN) & ~sys_held_seen;

  // read pointers
  assign done_next = done_q + 4'(codeword_done);

  always_ff @(posedge clk_tx or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      address_q <= '0;
      done_q <= '0;
    end else if (read_held) begin
      address_q <= '0;
      done_q <= '0;
    end else begin
      address_q <= address_q + 10'(fetch_hi);
      done_q <= done_next;
    end
  end

  // The word pointer goes across a cycle after the read, so clk_sys never
  // overwrites a word before the macro has read it. Both copies freeze while
  // this side is held and clear once clk_sys holds as well.
  always_ff @(posedge clk_tx) begin
    if (tx_state_q == TX_RUN) begin
      read_gray_q <= address_q ^ (address_q >> 1);
      done_gray_q <= done_next ^ (done_next >> 1);
    end else if ((tx_state_q == TX_HOLD) & sys_held_seen) begin
      read_gray_q <= '0;
      done_gray_q <= '0;
    end
  end

  // next codeword for the port: the one after the codeword in flight
  assign put_seen = 4'(from_gray(10'(put_gray_seen)));
  assign queued = put_seen - done_q;
  assign codeword_ready = port_busy ? (queued[3:1] != 3'd0) : (queued != 4'd0);
  assign offer_index = done_q[2:0] + 3'(port_busy);
  assign codeword_words = entry[offer_index].words;
  assign codeword_profile = entry[offer_index].profile;

  // Gray rule: each synchronized pointer moves by at most one bit a cycle
  // while the side that reads it runs. The clk_tx check looks only at edges
  // that end a cycle in which the port already ran, because its copy is
  // cleared during the hold and clk_tx can see that zero at the same edge as
  // the release.
  assert property (@(posedge clk_sys) disable iff (!sys_rst_n || held_q)
                   $countones(read_gray_seen ^ $past(read_gray_seen)) <= 1);
  assert property (@(posedge clk_sys) disable iff (!sys_rst_n || held_q)
                   $countones(done_gray_seen ^ $past(done_gray_seen)) <= 1);
  assert property (@(posedge clk_tx) disable iff (!tx_rst_n || read_held)
                   !$past(read_held) |-> $countones(put_gray_seen ^ $past(put_gray_seen)) <= 1);

endmodule
