// GFP delineation over the stored codewords, one 64-bit word a cycle. A word is
// held until the next one arrives, or until the input pauses if its checks
// need nothing of the next. Every byte offset of the pair is then checked
// for a core header; the eight results with their next-header places
// are registered so that the header pointer in PRESYNC and SYNC only selects
// one of them. The output marks the payload-area lanes of client frames, the
// start of each payload area and the result of every expected header.
module frm_rx_delin (
  input  logic        clk_sys,
  input  logic        sys_rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        flush,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_bad,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [7:0]  out_lanes,
  output logic        out_start,
  output logic [2:0]  out_start_lane,
  output logic [15:0] out_start_pli,
  output logic        out_start_bad,
  output logic        out_bad,
  output logic        out_hdr_check,
  output logic        out_hdr_ok,
  output logic        out_pending,

  output logic        rx_sync,
  output logic        cnt_sync_loss,
  output logic        busy
);

  import frm_pkg::*;

  typedef enum logic [1:0] {
    HUNT    = 2'b00,
    PRESYNC = 2'b01,
    SYNC    = 2'b10
  } state_t;

  // CRC-16 x^16 + x^12 + x^5 + 1, start 0, MSB first
  function automatic logic [15:0] crc16(input logic [15:0] data);
    logic [15:0] crc;
    crc = '0;
    for (int i = 15; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ({16{crc[15] ^ data[i]}} & 16'h1021);
    end
    return crc;
  endfunction

  logic rst_n;

  frm_reset_sync #(.STAGES(1)) u_reset (
    .clk       (clk_sys),
    .rst_n_in  (sys_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // held word. At the end of a drain, flush passes it on without a
  // successor and then one empty word, which carries a frame start that
  // would have fallen into the next word.
  //
  // When the input pauses, a word whose checks need nothing of its successor
  // is passed on early, so that a frame confirmed in it is not held. The
  // empty word behind it then waits for a flush, and the next word drops it.
  // If the early word ends on an idle whose second header crosses into the
  // next word, the empty word is a recheck instead. It goes out with the
  // next word as its successor, and only that second header is checked.
  logic        cur_valid_q;
  logic        cur_empty_q;
  logic        recheck_q;
  logic [63:0] cur_data_q;
  logic        cur_bad_q;
  logic        pass_early;
  logic        early_split;
  logic        advance;

  assign advance = cur_valid_q & ((in_valid & (!cur_empty_q | recheck_q)) | flush | pass_early);

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid_q <= 1'b0;
      cur_empty_q <= 1'b0;
      recheck_q <= 1'b0;
    end else if (clear) begin
      cur_valid_q <= 1'b0;
      cur_empty_q <= 1'b0;
      recheck_q <= 1'b0;
    end else if (in_valid) begin
      cur_valid_q <= 1'b1;
      cur_empty_q <= 1'b0;
      recheck_q <= 1'b0;
    end else if (advance) begin
      cur_valid_q <= !cur_empty_q;
      cur_empty_q <= 1'b1;
      recheck_q <= pass_early & early_split;
    end
  end

  always_ff @(posedge clk_sys) begin
    if (in_valid) begin
      cur_data_q <= in_data;
      cur_bad_q <= in_bad;
    end
  end

  // header check at each offset of the held word
  logic [87:0]  window;
  logic [15:0]  pli [8];
  logic [7:0]   pli_idle;
  logic [7:0]   header_valid;
  logic [16:0]  position [8];

  assign window = {in_data[23:0], cur_data_q};

  for (genvar lane = 0; lane < 8; lane++) begin : g_check
    logic [31:0] slice;
    logic [15:0] chec;

    assign slice = window[8*lane +: 32];
    assign pli[lane] = {slice[7:0], slice[15:8]} ^ CORE_HEADER_MASK[31:16];
    assign chec = {slice[23:16], slice[31:24]} ^ CORE_HEADER_MASK[15:0];
    assign pli_idle[lane] = pli[lane] == '0;
    // during a flush only headers whose four bytes have arrived count
    if (lane < 5) begin : g_inside
      assign header_valid[lane] = (crc16(pli[lane]) == chec) & (pli_idle[lane] | (pli[lane] >= 16'(PLI_MIN))) & !cur_empty_q;
    end else begin : g_across
      assign header_valid[lane] = (crc16(pli[lane]) == chec) & (pli_idle[lane] | (pli[lane] >= 16'(PLI_MIN))) & in_valid;
    end

    // next header at lane + 4 + PLI, kept as the words to skip and the lane
    assign position[lane] = {1'b0, pli[lane]} + 17'(lane) - 17'd4;
  end

  // An idle frame at offsets 0 to 3 puts a second header in the same word.
  // Without a successor, an idle at offsets 1 to 3 is split: it is checked
  // alone, and the next header is expected at lane + 4 of this same word
  // (skip zero, and its PLI of zero already gives that lane).
  logic [3:0]  check_pair;
  logic [3:0]  check_split;
  logic [7:0]  check_ok;
  logic [7:0]  check_client;
  logic [13:0] check_skip [8];
  logic [2:0]  check_lane [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_chain
    if (lane == 0) begin : g_first
      assign check_split[lane] = 1'b0;
      assign check_pair[lane] = header_valid[lane] & pli_idle[lane];
    end else if (lane < 4) begin : g_split
      assign check_split[lane] = header_valid[lane] & pli_idle[lane] & !in_valid;
      assign check_pair[lane] = header_valid[lane] & pli_idle[lane] & in_valid;
    end

    if (lane < 4) begin : g_low
      assign check_ok[lane] = header_valid[lane] & (!check_pair[lane] | header_valid[lane+4]);
      assign check_client[lane] = check_ok[lane] & !(check_pair[lane] ? pli_idle[lane+4] : pli_idle[lane]);
      assign check_skip[lane] = check_split[lane] ? 14'd0 : check_pair[lane] ? position[lane+4][16:3] : position[lane][16:3];
      assign check_lane[lane] = check_pair[lane] ? position[lane+4][2:0] : position[lane][2:0];
    end else begin : g_high
      assign check_ok[lane] = header_valid[lane];
      assign check_client[lane] = header_valid[lane] & !pli_idle[lane];
      assign check_skip[lane] = position[lane][16:3];
      assign check_lane[lane] = position[lane][2:0];
    end
  end

  // lowest valid offset for the hunt
  logic       hunt_found;
  logic [2:0] hunt_lane;

  always_comb begin
    hunt_lane = '0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (header_valid[lane]) begin
        hunt_lane = 3'(lane);
      end
    end
  end

  assign hunt_found = |header_valid;

  // check results
  logic        b_valid_q;
  logic        b_last_q;
  logic        b_empty_q;
  logic        b_recheck_q;
  logic [63:0] b_data_q;
  logic [7:0]  b_next_byte_q;
  logic        b_bad_q;
  logic        b_next_bad_q;
  logic [7:0]  b_valid_header_q;
  logic [7:0]  b_ok_q;
  logic [7:0]  b_client_q;
  logic [3:0]  b_pair_q;
  logic [13:0] b_skip_q [8];
  logic [2:0]  b_lane_q [8];
  logic        b_hunt_found_q;
  logic [2:0]  b_hunt_lane_q;

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= advance & !clear;
    end
  end

  always_ff @(posedge clk_sys) begin
    b_last_q <= !in_valid;
    b_empty_q <= cur_empty_q;
    b_recheck_q <= recheck_q;
    b_data_q <= cur_data_q;
    b_next_byte_q <= in_data[7:0];
    b_bad_q <= cur_bad_q;
    b_next_bad_q <= in_bad;
    b_valid_header_q <= header_valid;
    b_ok_q <= check_ok;
    b_client_q <= check_client;
    b_pair_q <= check_pair;
    b_skip_q <= check_skip;
    b_lane_q <= check_lane;
    b_hunt_found_q <= hunt_found;
    b_hunt_lane_q <= hunt_lane;
  end

  // header pointer
  state_t      state_q;
  logic [13:0] skip_q;
  logic [2:0]  expect_lane_q;
  logic        in_client_q;
  logic        pending_q;
  logic [1:0]  pending_lane_q;
  logic [15:0] pending_pli_q;
  logic        pending_bad_q;

  logic        hunting;
  logic [2:0]  lane;
  logic        here;
  logic        unknown_first;
  logic        checked;
  logic        select_valid;
  logic        select_ok;
  logic        select_client;
  logic        select_pair;
  logic [2:0]  final_lane;
  logic [71:0] header_bytes;
  logic [15:0] final_pli;
  logic        final_bad;
  logic        start_here;
  logic        start_next;
  logic        sync_lost;
  state_t      state_next;
  logic [7:0]  below_lanes;
  logic [7:0]  start_lanes;
  logic [7:0]  pending_lanes;
  logic [7:0]  lanes;

  assign hunting = state_q == HUNT;

  // The held word can go without its successor once the word before has
  // left the check stage and the header it needs lies wholly in it: in HUNT
  // a valid one at offsets 0 to 4, otherwise none expected in this word or
  // one expected at offsets 0 to 4.
  logic       expect_here;
  logic       expect_inside;
  logic [2:0] early_lane;

  assign expect_here = skip_q == '0;
  assign expect_inside = !expect_lane_q[2] | (expect_lane_q[1:0] == 2'b00);
  assign early_lane = hunting ? hunt_lane : expect_lane_q;
  assign early_split = !early_lane[2] & check_split[early_lane[1:0]] & (hunting | expect_here);
  assign pass_early = cur_valid_q & !cur_empty_q & !in_valid & !b_valid_q & (hunting ? hunt_found : (!expect_here | expect_inside));

  // a recheck word is checked at the expected header only, never hunted
  assign lane = hunting ? b_hunt_lane_q : expect_lane_q;
  assign here = hunting ? (b_hunt_found_q & !b_empty_q) : (expect_here & (!b_empty_q | b_recheck_q));
  assign select_valid = b_valid_header_q[lane];
  assign select_ok = b_ok_q[lane];
  assign select_client = b_client_q[lane];
  assign select_pair = b_pair_q[lane[1:0]] & !lane[2];

  // in the last word of a drain a header that reaches past it is not checked
  assign unknown_first = b_last_q & lane[2] & (lane[1:0] != 2'b00);
  assign checked = here & !unknown_first;

  // the last header checked in this word, at lane + 4 after an idle pair
  assign final_lane = {lane[2] | select_pair, lane[1:0]};
  assign header_bytes = {b_next_byte_q, b_data_q};
  assign final_pli = {header_bytes[8*final_lane +: 8], header_bytes[8*final_lane + 8 +: 8]} ^ CORE_HEADER_MASK[31:16];
  assign final_bad = b_bad_q | (final_lane[2] & (final_lane[1:0] != 2'b00) & b_next_bad_q);

  // a payload area starts at final_lane + 4, in this word or the next
  assign start_here = checked & select_client & !final_lane[2];
  assign start_next = checked & select_client & final_lane[2];

  assign sync_lost = checked & !select_ok & ((state_q == SYNC) | ((state_q == PRESYNC) & select_valid));

  always_comb begin
    if (!checked) begin
      state_next = state_q;
    end else if (!select_ok) begin
      state_next = HUNT;
    end else if (hunting & !select_pair) begin
      state_next = PRESYNC;
    end else begin
      state_next = SYNC;
    end
  end

  assign below_lanes = ~(8'hFF << lane);
  assign start_lanes = 8'hF0 << lane[1:0];
  assign pending_lanes = 8'hFF << pending_lane_q;

  always_comb begin
    if (here) begin
      lanes = (in_client_q ? below_lanes : 8'h00) | (start_here ? start_lanes : 8'h00);
    end else if (b_empty_q) begin
      lanes = 8'h00;
    end else if (pending_q) begin
      lanes = pending_lanes;
    end else begin
      lanes = {8{in_client_q}};
    end
  end

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= HUNT;
      in_client_q <= 1'b0;
      pending_q <= 1'b0;
    end else if (clear) begin
      state_q <= HUNT;
      in_client_q <= 1'b0;
      pending_q <= 1'b0;
    end else if (b_valid_q) begin
      state_q <= state_next;
      in_client_q <= checked ? select_client : in_client_q;
      pending_q <= start_next;
    end
  end

  // skip and lane are only read outside HUNT, so they run free there
  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      skip_q <= '0;
      expect_lane_q <= '0;
    end else if (b_valid_q) begin
      skip_q <= checked ? b_skip_q[lane] : skip_q - 14'd1;
      expect_lane_q <= checked ? b_lane_q[lane] : expect_lane_q;
    end
  end

  always_ff @(posedge clk_sys) begin
    if (b_valid_q) begin
      pending_lane_q <= lane[1:0];
      pending_pli_q <= final_pli;
      pending_bad_q <= final_bad;
    end
  end

  // outputs
  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic [7:0]  out_lanes_q;
  logic        out_start_q;
  logic [2:0]  out_start_lane_q;
  logic [15:0] out_start_pli_q;
  logic        out_start_bad_q;
  logic        out_bad_q;
  logic        out_hdr_check_q;
  logic        out_hdr_ok_q;
  logic        cnt_sync_loss_q;
  logic        live;

  assign live = b_valid_q & !clear;

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      cnt_sync_loss_q <= 1'b0;
    end else begin
      out_valid_q <= live;
      cnt_sync_loss_q <= live & sync_lost;
    end
  end

  // qualified by out_valid
  always_ff @(posedge clk_sys) begin
    out_data_q <= b_data_q;
    out_lanes_q <= lanes;
    out_start_q <= start_here | pending_q;
    out_hdr_check_q <= checked & !hunting;
    out_start_lane_q <= start_here ? {1'b1, lane[1:0]} : {1'b0, pending_lane_q};
    out_start_pli_q <= start_here ? final_pli : pending_pli_q;
    out_start_bad_q <= start_here ? final_bad : pending_bad_q;
    out_bad_q <= b_bad_q;
    out_hdr_ok_q <= select_valid;
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_lanes = out_lanes_q;
  assign out_start = out_start_q;
  assign out_start_lane = out_start_lane_q;
  assign out_start_pli = out_start_pli_q;
  assign out_start_bad = out_start_bad_q;
  assign out_bad = out_bad_q;
  assign out_hdr_check = out_hdr_check_q;
  assign out_hdr_ok = out_hdr_ok_q;
  assign out_pending = pending_q;
  assign rx_sync = state_q == SYNC;
  assign cnt_sync_loss = cnt_sync_loss_q;
  assign busy = cur_valid_q | b_valid_q | out_valid_q;

endmodule
