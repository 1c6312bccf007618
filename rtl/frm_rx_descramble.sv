// Self-synchronous x^43 + 1 descrambler over the payload-area lanes that
// delineation marks. The marked bytes of a word are first packed down to the
// low lanes in stream order, then each bit is XORed with the received bit 43
// places earlier and the bytes go back to their own lanes. The history holds
// the last 43 received payload-area bits and runs on from frame to frame.
module frm_rx_descramble (
  input  logic        clk_sys,
  input  logic        sys_rst_n,
  input  logic        test_mode,
  input  logic        clear,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_lanes,
  input  logic        in_start,
  input  logic [2:0]  in_start_lane,
  input  logic [15:0] in_start_pli,
  input  logic        in_start_bad,
  input  logic        in_bad,
  input  logic        in_hdr_check,
  input  logic        in_hdr_ok,
  input  logic        in_pending,

  output logic        pay_valid,
  output logic [63:0] pay_data,
  output logic [7:0]  pay_lanes,
  output logic        pay_start,
  output logic [2:0]  pay_start_lane,
  output logic [15:0] pay_start_pli,
  output logic        pay_start_bad,
  output logic        pay_bad,
  output logic        hdr_check,
  output logic        hdr_ok,
  output logic        pay_abort,
  output logic        pay_abort_pending,
  output logic        busy
);

  logic rst_n;

  frm_reset_sync #(.STAGES(1)) u_reset (
    .clk       (clk_sys),
    .rst_n_in  (sys_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // rank of each lane among the marked ones
  logic [2:0] rank [8];
  logic [3:0] count;
  logic [7:0] packed_bytes [8];

  always_comb begin
    rank[0] = '0;
    for (int lane = 1; lane < 8; lane++) begin
      rank[lane] = rank[lane-1] + 3'(in_lanes[lane-1]);
    end
  end

  assign count = 4'(rank[7]) + 4'(in_lanes[7]);

  // pack the marked bytes
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      packed_bytes[slot] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (in_lanes[lane] && (rank[lane] == 3'(slot))) begin
          packed_bytes[slot] = packed_bytes[slot] | in_data[8*lane +: 8];
        end
      end
    end
  end

  logic        s1_valid_q;
  logic [7:0]  s1_bytes_q [8];
  logic [3:0]  s1_count_q;
  logic [2:0]  s1_rank_q [8];
  logic [7:0]  s1_lanes_q;
  logic        s1_start_q;
  logic [2:0]  s1_start_lane_q;
  logic [15:0] s1_start_pli_q;
  logic        s1_start_bad_q;
  logic        s1_bad_q;
  logic        s1_hdr_check_q;
  logic        s1_hdr_ok_q;

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= in_valid & !clear;
    end
  end

  always_ff @(posedge clk_sys) begin
    s1_bytes_q <= packed_bytes;
    s1_count_q <= count;
    s1_rank_q <= rank;
    s1_lanes_q <= in_lanes;
    s1_start_q <= in_start;
    s1_start_lane_q <= in_start_lane;
    s1_start_pli_q <= in_start_pli;
    s1_start_bad_q <= in_start_bad;
    s1_bad_q <= in_bad;
    s1_hdr_check_q <= in_hdr_check;
    s1_hdr_ok_q <= in_hdr_ok;
  end

  // descramble in stream order: stream[42:0] is the history, oldest bit
  // first, and stream[43 + 8j + m] is bit 7 - m of packed byte j
  logic [42:0]  history_q;
  logic [106:0] stream;
  logic [7:0]   plain_bytes [8];
  logic [63:0]  plain_data;

  always_comb begin
    stream[42:0] = history_q;
    for (int slot = 0; slot < 8; slot++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        stream[43 + 8*slot + bit_index] = s1_bytes_q[slot][7 - bit_index];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        plain_bytes[slot][7 - bit_index] = stream[43 + 8*slot + bit_index] ^ stream[8*slot + bit_index];
      end
    end
  end

  // unpack to the original lanes
  for (genvar lane = 0; lane < 8; lane++) begin : g_unpack
    assign plain_data[8*lane +: 8] = plain_bytes[s1_rank_q[lane]];
  end

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      history_q <= '0;
    end else if (s1_valid_q) begin
      history_q <= stream[{s1_count_q, 3'b000} +: 43];
    end
  end

  // outputs
  logic        pay_valid_q;
  logic [63:0] pay_data_q;
  logic [7:0]  pay_lanes_q;
  logic        pay_start_q;
  logic [2:0]  pay_start_lane_q;
  logic [15:0] pay_start_pli_q;
  logic        pay_start_bad_q;
  logic        pay_bad_q;
  logic        hdr_check_q;
  logic        hdr_ok_q;
  logic        clear_q;
  logic        pay_abort_q;
  logic        pay_abort_pending_q;
  logic        live;

  assign live = s1_valid_q & !clear;

  always_ff @(posedge clk_sys or negedge rst_n) begin
    if (!rst_n) begin
      pay_valid_q <= 1'b0;
      pay_lanes_q <= '0;
      pay_start_q <= 1'b0;
      hdr_check_q <= 1'b0;
      clear_q <= 1'b0;
      pay_abort_q <= 1'b0;
      pay_abort_pending_q <= 1'b0;
    end else begin
      pay_valid_q <= live;
      pay_lanes_q <= live ? s1_lanes_q : 8'h00;
      pay_start_q <= live & s1_start_q;
      hdr_check_q <= live & s1_hdr_check_q;
      clear_q <= clear;
      pay_abort_q <= clear & !clear_q;
      pay_abort_pending_q <= clear & !clear_q & in_pending;
    end
  end

  always_ff @(posedge clk_sys) begin
    pay_data_q <= plain_data;
    pay_start_lane_q <= s1_start_lane_q;
    pay_start_pli_q <= s1_start_pli_q;
    pay_start_bad_q <= s1_start_bad_q;
    pay_bad_q <= s1_bad_q;
    hdr_ok_q <= s1_hdr_ok_q;
  end

  assign pay_valid = pay_valid_q;
  assign pay_data = pay_data_q;
  assign pay_lanes = pay_lanes_q;
  assign pay_start = pay_start_q;
  assign pay_start_lane = pay_start_lane_q;
  assign pay_start_pli = pay_start_pli_q;
  assign pay_start_bad = pay_start_bad_q;
  assign pay_bad = pay_bad_q;
  assign hdr_check = hdr_check_q;
  assign hdr_ok = hdr_ok_q;
  assign pay_abort = pay_abort_q;
  assign pay_abort_pending = pay_abort_pending_q;
  assign busy = s1_valid_q | pay_valid_q;

endmodule
