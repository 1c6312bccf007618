// Receive reassembly. Each client frame from the descrambler is shifted so
// that its byte 0 lands in lane 0 of a new packet-buffer word, checked for its
// type and tHEC, run through the FCS and written at the write pointer. Once
// the header after it has been checked, the frame is either committed to the
// descriptor queue or dropped with exactly one counter, and a drop returns the
// write pointer to the frame's first word.
module frm_rx_reasm #(
  parameter int unsigned DESC_DEPTH = 32
) (
  input  logic        clk_sys,
  input  logic        sys_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        pay_valid,
  input  logic [63:0] pay_data,
  // The PLI count gives the lane of every frame byte, so the lane flags
  // carry nothing more here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  pay_lanes,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pay_start,
  input  logic [2:0]  pay_start_lane,
  input  logic [15:0] pay_start_pli,
  input  logic        pay_start_bad,
  input  logic        pay_bad,
  input  logic        hdr_check,
  input  logic        hdr_ok,
  input  logic        pay_abort,
  // a frame whose header was checked but whose payload area had not begun
  input  logic        pay_abort_pending,

  output logic        pkt_write_enable,
  output logic [9:0]  pkt_write_address,
  output logic [63:0] pkt_write_data,
  input  logic [10:0] pkt_free_pointer,

  output logic        desc_valid,
  output logic [9:0]  desc_address,
  output logic [10:0] desc_length,
  input  logic        desc_ready,

  output logic        cnt_drop_loss,
  output logic        cnt_drop_sync,
  output logic        cnt_drop_length,
  output logic        cnt_drop_fcs,
  output logic        cnt_drop_thec,
  output logic        cnt_drop_bad_codeword,
  output logic        cnt_drop_full
);

  import frm_pkg::*;

  localparam int unsigned INDEX_WIDTH = $clog2(DESC_DEPTH);
  localparam int unsigned COUNT_WIDTH = $clog2(DESC_DEPTH + 1);
  localparam logic [31:0] CRC32_POLY = 32'hEDB8_8320;
  localparam logic [31:0] FCS_RESIDUE = 32'hC704_DD7B;

  // CRC-16 of the type, most significant bit first, start zero
  function automatic logic [15:0] type_hec(input logic [15:0] payload_type);
    logic [15:0] crc;
    crc = '0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ payload_type[bit_index]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // payload header bytes in lane order
  localparam logic [15:0] TYPE_HEC = type_hec(PAYLOAD_TYPE);
  localparam logic [31:0] PAYLOAD_HEADER = {TYPE_HEC[7:0], TYPE_HEC[15:8], PAYLOAD_TYPE[7:0], PAYLOAD_TYPE[15:8]};

  // Eight bytes of the reflected IEEE 802.3 CRC, lane 0 first, LSB first
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] next;
    next = crc;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      next = {1'b0, next[31:1]} ^ ((next[0] ^ data[bit_index]) ? CRC32_POLY : 32'h0);
    end
    return next;
  endfunction

  // The last word of a frame is zero-filled above its last byte, and the
  // zero bytes carry on from the residue. Entry n is the register value for a
  // frame whose last byte sits in lane n, so 7 - n zero bytes follow it.
  function automatic logic [7:0][31:0] residue_table();
    logic [7:0][31:0] table_value;
    logic [31:0]      state;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      state[bit_index] = FCS_RESIDUE[31 - bit_index];
    end
    for (int lane = 7; lane >= 0; lane--) begin
      table_value[lane] = state;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        state = {1'b0, state[31:1]} ^ (state[0] ? CRC32_POLY : 32'h0);
      end
    end
    return table_value;
  endfunction

  localparam logic [7:0][31:0] RESIDUE = residue_table();

  logic rst_n;

  frm_reset_sync #(.STAGES(1)) u_reset (
    .clk       (clk_sys),
    .rst_n_in  (sys_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // input word and the one before it
  logic [63:0]  held_q;
  logic [127:0] window;

  always_ff @(posedge clk_sys) begin
    if (pay_valid) begin
      held_q <= pay_data;
    end
  end

  assign window = {pay_data, held_q};

  // frame in progress
  logic        frame_active_q;
  logic [13:0] frame_words_q;
  logic        frame_final_q;
  logic        frame_second_q;
  logic        frame_init_q;
  logic [2:0]  frame_lane_q;
  logic [2:0]  frame_shift_q;
  logic        frame_flush_q;
  logic [2:0]  frame_last_lane_q;
  logic [10:0] frame_length_q;
  logic        frame_length_error_q;
  logic        frame_bad_q;
  logic        frame_thec_error_q;

  // frame waiting for its confirming header and its FCS
  logic        closed_q;
  logic        closed_hdr_q;
  logic        closed_sync_error_q;
  logic        closed_bad_q;
  logic        closed_length_error_q;
  logic        closed_thec_error_q;
  logic [10:0] closed_length_q;
  logic [2:0]  closed_last_lane_q;
  logic        flush_q;

  // word events
  logic start;
  logic hdr_seen;
  logic frame_word;
  logic frame_end;
  logic frame_lost;
  logic start_lost;
  logic closed_waiting;
  logic closed_lost;
  logic closing;

  assign start = pay_valid & pay_start;
  assign hdr_seen = pay_valid & hdr_check;
  assign frame_word = pay_valid & frame_active_q;
  assign frame_end = frame_word & frame_final_q;

  // An abort acts after the word it comes with, so a frame whose header is
  // checked in that word is no longer waiting and is not cut.
  assign frame_lost = pay_abort & frame_active_q & !(frame_end & hdr_seen);
  assign start_lost = pay_abort & start;
  assign closed_waiting = closed_q & !closed_hdr_q;
  assign closed_lost = pay_abort & closed_waiting & !hdr_seen;
  assign closing = frame_end & !frame_lost;

  // new frame parameters
  logic [16:0] payload_end;
  logic [2:0]  start_shift;
  logic [2:0]  start_last_lane;

  assign payload_end = {1'b0, pay_start_pli} + 17'(pay_start_lane) - 17'd1;
  assign start_shift = pay_start_lane + 3'd3;
  assign start_last_lane = pay_start_pli[2:0] + 3'd3;

  // type and tHEC, in the second word of the payload area
  logic [31:0] payload_header;

  assign payload_header = window[8*frame_lane_q +: 32];

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      frame_active_q <= 1'b0;
      frame_words_q <= '0;
      frame_final_q <= 1'b0;
      frame_second_q <= 1'b0;
    end else begin
      if (start) begin
        frame_active_q <= !pay_abort;
        frame_words_q <= payload_end[16:3];
        frame_final_q <= 1'b0;
        frame_second_q <= 1'b1;
      end else begin
        if (frame_end || frame_lost) begin
          frame_active_q <= 1'b0;
        end
        if (frame_word) begin
          frame_words_q <= frame_words_q - 14'd1;
          frame_final_q <= frame_words_q == 14'd2;
          frame_second_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    if (start) begin
      frame_lane_q <= pay_start_lane;
      frame_shift_q <= start_shift;
      frame_flush_q <= payload_end[2:0] > start_shift;
      frame_last_lane_q <= start_last_lane;
      frame_length_q <= pay_start_pli[10:0] - 11'd4;
      frame_length_error_q <= pay_start_pli > 16'(PLI_MAX);
      frame_bad_q <= pay_start_bad | pay_bad;
    end else if (frame_word) begin
      frame_bad_q <= frame_bad_q | pay_bad;
    end
    // Reloaded through any gap before the second word, so no valid is needed
    if (frame_second_q) begin
      frame_thec_error_q <= payload_header != PAYLOAD_HEADER;
    end
  end

  // alignment to lane 0
  logic        frame_skip;
  logic        frame_emit;
  logic        flush_emit;
  logic        emit;
  logic        emit_last;
  logic        flush_next;
  logic [2:0]  align_shift_q;
  logic [2:0]  align_last_lane_q;
  logic [63:0] aligned;
  logic [63:0] word;

  // The first frame word needs lanes of the third word when the payload
  // area starts in lane 5 or above.
  assign frame_skip = frame_second_q & (frame_lane_q > 3'd4);
  assign frame_emit = frame_word & !frame_skip & !frame_lost;
  assign flush_emit = flush_q & !closed_lost;
  assign emit = frame_emit | flush_emit;
  assign emit_last = (frame_emit & frame_end & !frame_flush_q) | flush_emit;
  assign flush_next = closing & frame_flush_q;

  // Shift and last lane of the next word. A pending flush keeps those of the
  // closing frame for one more cycle, while a new frame may already start.
  always_ff @(posedge clk_sys) begin
    if (!flush_next) begin
      align_shift_q <= start ? start_shift : frame_shift_q;
      align_last_lane_q <= start ? start_last_lane : frame_last_lane_q;
    end
  end

  assign aligned = window[8*align_shift_q + 8 +: 64];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      word[8*lane +: 8] = (emit_last && (3'(lane) > align_last_lane_q)) ? 8'h00 : aligned[8*lane +: 8];
    end
  end

  // FCS
  logic [31:0] crc_q;
  logic [31:0] crc_seed;
  logic        fcs_error;

  assign crc_seed = (frame_init_q && !flush_q) ? 32'hFFFF_FFFF : crc_q;
  assign fcs_error = crc_q != RESIDUE[closed_last_lane_q];

  always_ff @(posedge clk_sys) begin
    if (emit) begin
      crc_q <= crc32_word(crc_seed, word);
    end
  end

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      frame_init_q <= 1'b0;
    end else if (start) begin
      frame_init_q <= 1'b1;
    end else if (frame_emit) begin
      frame_init_q <= 1'b0;
    end
  end

  // closed frame
  logic decide;
  logic closed_end;

  // The FCS is known in the cycle after the last word, which follows the
  // closing one unless a flush is pending.
  assign decide = closed_q & closed_hdr_q & !flush_q;
  assign closed_end = decide | closed_lost;

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      closed_q <= 1'b0;
      closed_hdr_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      flush_q <= flush_next;
      if (closing) begin
        closed_q <= 1'b1;
        closed_hdr_q <= hdr_seen;
      end else begin
        if (closed_end) begin
          closed_q <= 1'b0;
        end
        if (hdr_seen) begin
          closed_hdr_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    if (closing) begin
      closed_bad_q <= frame_bad_q | pay_bad;
      closed_length_error_q <= frame_length_error_q;
      closed_thec_error_q <= frame_thec_error_q;
      closed_length_q <= frame_length_q;
      closed_last_lane_q <= frame_last_lane_q;
    end
    if (hdr_seen && (closing || closed_waiting)) begin
      closed_sync_error_q <= !hdr_ok;
    end
  end

  // packet buffer writes
  logic        write_valid_q;
  logic [63:0] write_data_q;
  logic [10:0] write_pointer_q;
  logic [10:0] base_q;
  logic [10:0] write_advance;
  logic        room;
  logic        refused;
  logic        full_q;
  logic        write_now;
  logic        writer_lost;
  logic        rewind;

  always_ff @(posedge clk_sys) begin
    if (emit) begin
      write_data_q <= word;
    end
  end

  // The buffer is full when the write pointer is a whole buffer ahead of
  // the free pointer.
  assign room = (write_pointer_q[9:0] != pkt_free_pointer[9:0]) | (write_pointer_q[10] == pkt_free_pointer[10]);
  assign write_now = write_valid_q & room;
  assign refused = write_valid_q & !room;
  assign write_advance = write_pointer_q + 11'(write_now);

  // descriptor queue
  logic [INDEX_WIDTH-1:0] write_index_q;
  logic [INDEX_WIDTH-1:0] read_index_q;
  logic [COUNT_WIDTH-1:0] count_q;
  logic                   desc_pop;
  logic                   queue_full;
  logic [9:0]             entry_address [DESC_DEPTH];
  logic [10:0]            entry_length [DESC_DEPTH];

  assign queue_full = count_q == COUNT_WIDTH'(DESC_DEPTH);
  assign desc_valid = count_q != '0;
  assign desc_pop = desc_valid & desc_ready;
  assign desc_address = entry_address[read_index_q];
  assign desc_length = entry_length[read_index_q];

  // decision, by the drop precedence
  logic pass_bad;
  logic pass_sync;
  logic pass_length;
  logic pass_thec;
  logic pass_fcs;
  logic no_room;
  logic commit;

  assign pass_bad = !closed_bad_q;
  assign pass_sync = pass_bad & !closed_sync_error_q;
  assign pass_length = pass_sync & !closed_length_error_q;
  assign pass_thec = pass_length & !closed_thec_error_q;
  assign pass_fcs = pass_thec & !fcs_error;
  assign no_room = full_q | refused | queue_full;
  assign commit = decide & pass_fcs & !no_room;

  logic cnt_loss_q;
  logic cnt_sync_q;
  logic cnt_length_q;
  logic cnt_fcs_q;
  logic cnt_thec_q;
  logic cnt_bad_q;
  logic cnt_full_q;

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      cnt_loss_q <= 1'b0;
      cnt_sync_q <= 1'b0;
      cnt_length_q <= 1'b0;
      cnt_fcs_q <= 1'b0;
      cnt_thec_q <= 1'b0;
      cnt_bad_q <= 1'b0;
      cnt_full_q <= 1'b0;
    end else begin
      cnt_loss_q <= frame_lost | start_lost | closed_lost | pay_abort_pending;
      cnt_sync_q <= decide & pass_bad & closed_sync_error_q;
      cnt_length_q <= decide & pass_sync & closed_length_error_q;
      cnt_fcs_q <= decide & pass_thec & fcs_error;
      cnt_thec_q <= decide & pass_length & closed_thec_error_q;
      cnt_bad_q <= decide & closed_bad_q;
      cnt_full_q <= decide & pass_fcs & no_room;
    end
  end

  assign cnt_drop_loss = cnt_loss_q;
  assign cnt_drop_sync = cnt_sync_q;
  assign cnt_drop_length = cnt_length_q;
  assign cnt_drop_fcs = cnt_fcs_q;
  assign cnt_drop_thec = cnt_thec_q;
  assign cnt_drop_bad_codeword = cnt_bad_q;
  assign cnt_drop_full = cnt_full_q;

  // write pointer and rewind
  // A frame cut while an earlier one still waits for its decision has
  // written nothing yet, so only a cut with no closed frame moves the pointer.
  assign writer_lost = (frame_lost & !closed_q) | closed_lost;
  assign rewind = writer_lost | (decide & !commit);

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      write_pointer_q <= '0;
      base_q <= '0;
      full_q <= 1'b0;
    end else begin
      write_valid_q <= emit;
      write_pointer_q <= rewind ? base_q : write_advance;
      if (commit) begin
        base_q <= write_advance;
      end
      full_q <= !rewind & (full_q | refused);
    end
  end

  assign pkt_write_enable = write_now;
  assign pkt_write_address = write_pointer_q[9:0];
  assign pkt_write_data = write_data_q;

  // queue pointers
  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q <= '0;
      count_q <= '0;
    end else begin
      if (commit) begin
        write_index_q <= (write_index_q == INDEX_WIDTH'(DESC_DEPTH - 1)) ? '0 : write_index_q + 1'b1;
      end
      if (desc_pop) begin
        read_index_q <= (read_index_q == INDEX_WIDTH'(DESC_DEPTH - 1)) ? '0 : read_index_q + 1'b1;
      end
      count_q <= count_q + COUNT_WIDTH'(commit) - COUNT_WIDTH'(desc_pop);
    end
  end

  for (genvar entry = 0; entry < DESC_DEPTH; entry++) begin : g_entry
    logic        load;
    logic        entry_clk;
    logic [9:0]  address_q;
    logic [10:0] length_q;

    assign load = commit & (write_index_q == INDEX_WIDTH'(entry));

    frm_clock_gate u_gate (
      .clk       (clk_sys),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address_q <= base_q[9:0];
      length_q <= closed_length_q;
    end

    assign entry_address[entry] = address_q;
    assign entry_length[entry] = length_q;
  end

endmodule
