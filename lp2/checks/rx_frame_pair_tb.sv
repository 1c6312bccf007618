`timescale 1ns / 1ps

// Release 2.0's and release 2.1's delineation, descrambler and reassembly side
// by side on one random codeword stream
module rx_frame_pair_tb;
  import frm_model_pkg::*;

  localparam realtime PERIOD = 12.0;
  localparam realtime DRIVE = 1.0;
  localparam int unsigned CYCLES = 400000;
  localparam int unsigned CODEWORD_WORDS = 30;
  localparam int unsigned SHOWN_ERRORS = 10;

  logic        clk_sys = 1'b0;
  logic        sys_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        clear = 1'b0;
  logic        flush = 1'b0;
  logic        read_valid = 1'b0;
  logic [63:0] read_data = '0;
  logic        read_bad = 1'b0;
  logic [10:0] pkt_free_pointer = '0;
  logic        desc_ready = 1'b0;

  // the outputs of both chains, in the shell's port order
  typedef struct packed {
    logic        delin_busy;
    logic        descramble_busy;
    logic        rx_sync;
    logic        cnt_sync_loss;
    logic        pkt_write_enable;
    logic [9:0]  pkt_write_address;
    logic [63:0] pkt_write_data;
    logic        desc_valid;
    logic [9:0]  desc_address;
    logic [10:0] desc_length;
    logic [6:0]  cnt_drop;
  } chain_outputs_t;

  chain_outputs_t old_out;
  chain_outputs_t new_out;

  rx_frame_chain_2_0 u_old (
    .clk_sys               (clk_sys),
    .sys_rst_n             (sys_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .clear                 (clear),
    .flush                 (flush),
    .read_valid            (read_valid),
    .read_data             (read_data),
    .read_bad              (read_bad),
    .pkt_free_pointer      (pkt_free_pointer),
    .desc_ready            (desc_ready),
    .delin_busy            (old_out.delin_busy),
    .descramble_busy       (old_out.descramble_busy),
    .rx_sync               (old_out.rx_sync),
    .cnt_sync_loss         (old_out.cnt_sync_loss),
    .pkt_write_enable      (old_out.pkt_write_enable),
    .pkt_write_address     (old_out.pkt_write_address),
    .pkt_write_data        (old_out.pkt_write_data),
    .desc_valid            (old_out.desc_valid),
    .desc_address          (old_out.desc_address),
    .desc_length           (old_out.desc_length),
    .cnt_drop_loss         (old_out.cnt_drop[0]),
    .cnt_drop_sync         (old_out.cnt_drop[1]),
    .cnt_drop_length       (old_out.cnt_drop[2]),
    .cnt_drop_fcs          (old_out.cnt_drop[3]),
    .cnt_drop_thec         (old_out.cnt_drop[4]),
    .cnt_drop_bad_codeword (old_out.cnt_drop[5]),
    .cnt_drop_full         (old_out.cnt_drop[6])
  );

  rx_frame_chain u_new (
    .clk_sys               (clk_sys),
    .sys_rst_n             (sys_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .clear                 (clear),
    .flush                 (flush),
    .read_valid            (read_valid),
    .read_data             (read_data),
    .read_bad              (read_bad),
    .pkt_free_pointer      (pkt_free_pointer),
    .desc_ready            (desc_ready),
    .delin_busy            (new_out.delin_busy),
    .descramble_busy       (new_out.descramble_busy),
    .rx_sync               (new_out.rx_sync),
    .cnt_sync_loss         (new_out.cnt_sync_loss),
    .pkt_write_enable      (new_out.pkt_write_enable),
    .pkt_write_address     (new_out.pkt_write_address),
    .pkt_write_data        (new_out.pkt_write_data),
    .desc_valid            (new_out.desc_valid),
    .desc_address          (new_out.desc_address),
    .desc_length           (new_out.desc_length),
    .cnt_drop_loss         (new_out.cnt_drop[0]),
    .cnt_drop_sync         (new_out.cnt_drop[1]),
    .cnt_drop_length       (new_out.cnt_drop[2]),
    .cnt_drop_fcs          (new_out.cnt_drop[3]),
    .cnt_drop_thec         (new_out.cnt_drop[4]),
    .cnt_drop_bad_codeword (new_out.cnt_drop[5]),
    .cnt_drop_full         (new_out.cnt_drop[6])
  );

  initial forever #(PERIOD / 2) clk_sys = ~clk_sys;

  int unsigned seed = 1;
  int unsigned cycle = 0;
  frm_random rng;
  frm_gfp_source source;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    source = new();
  end

  // Codeword stream
  // Short client frames, some with a broken field, between idle frames,
  // cut into codewords of 30 words. A word is sometimes hit by a bit error.
  logic [63:0] words [$];
  bit          words_bad [$];

  task automatic fill_source();
    byte_q frame;
    string kind;
    int pick;
    while (source.available() < 8 * CODEWORD_WORDS) begin
      source.add_idles(rng.range(0, 3));
      frame = make_ethernet_frame(rng, rng.chance(10) ? rng.range(400, 1600) : rng.range(64, 200));
      pick = rng.range(0, 99);
      kind = pick < 88 ? "good" : pick < 91 ? "chec" : pick < 94 ? "thec" : pick < 97 ? "fcs" : "type";
      void'(source.add_client(frame, kind));
    end
  endtask

  task automatic next_codeword();
    word_q halves;
    bit bad;
    fill_source();
    halves = source.take_words(2 * CODEWORD_WORDS);
    bad = rng.chance(5);
    for (int i = 0; i < CODEWORD_WORDS; i++) begin
      logic [63:0] word;
      word = {halves[2 * i + 1], halves[2 * i]};
      if (rng.range(0, 499) == 0) word[rng.range(0, 63)] ^= 1'b1;
      words.push_back(word);
      words_bad.push_back(bad);
    end
  endtask

  // Free space of the packet buffer, as the egress would return it: each
  // descriptor taken frees its words after a delay.
  int unsigned free_at [$];
  logic [10:0] free_to [$];
  logic [10:0] read_pointer = '0;

  task automatic take_descriptor(logic [9:0] address, logic [10:0] length);
    logic [10:0] next;
    next = read_pointer + 11'd1;
    read_pointer = {next[10], address} + 11'((length - 11'd1) >> 3);
    free_at.push_back(cycle + rng.range(10, 300));
    free_to.push_back(read_pointer + 11'd1);
  endtask

  // the descriptor on offer at the coming edge
  bit          offered = 0;
  logic [9:0]  offered_address;
  logic [10:0] offered_length;

  always @(negedge clk_sys) begin
    offered = old_out.desc_valid === 1'b1;
    offered_address = old_out.desc_address;
    offered_length = old_out.desc_length;
  end

  // Stimulus
  typedef enum {RUN, STOP, DRAIN, CLEAR} phase_t;
  phase_t      phase = RUN;
  int unsigned phase_left = 0;
  int unsigned density = 90;
  int unsigned pause_left = 0;
  int unsigned losses = 0;
  int unsigned resets = 0;
  int unsigned words_sent = 0;
  int unsigned descriptors_taken = 0;

  always @(posedge clk_sys) begin
    #(DRIVE);
    cycle++;
    if (cycle % 500 == 0) begin
      case (rng.range(0, 3))
        0: density = 5;
        1: density = 50;
        2: density = 90;
        default: density = 100;
      endcase
    end

    // a reset at the start and one in mid-run
    if (cycle == 20 || cycle == CYCLES / 2 + 10) begin
      sys_rst_n = 1'b1;
    end else if (cycle == CYCLES / 2) begin
      sys_rst_n = 1'b0;
      resets++;
      free_at.delete();
      free_to.delete();
      read_pointer = '0;
      pkt_free_pointer = '0;
    end

    // descriptors and free space
    if (desc_ready && offered) begin
      take_descriptor(offered_address, offered_length);
      descriptors_taken++;
    end
    desc_ready = rng.chance(80);
    if (free_at.size() > 0 && free_at[0] <= cycle) begin
      void'(free_at.pop_front());
      pkt_free_pointer = free_to.pop_front();
    end

    read_valid = 1'b0;
    case (phase)
      RUN: begin
        if (rng.range(0, 2999) == 0) begin
          // a loss cuts the codeword in flight
          phase = STOP;
          phase_left = rng.range(0, 30);
          losses++;
          while (words.size() % CODEWORD_WORDS != 0) begin
            void'(words.pop_front());
            void'(words_bad.pop_front());
          end
        end else if (pause_left > 0) begin
          pause_left--;
        end else if (rng.range(0, 999) == 0) begin
          pause_left = rng.range(20, 60);
        end else if (rng.chance(density)) begin
          if (words.size() == 0) next_codeword();
          read_valid = 1'b1;
          read_data = words.pop_front();
          read_bad = words_bad.pop_front();
          words_sent++;
        end
      end
      STOP: begin
        if (phase_left == 0) begin
          phase = DRAIN;
          phase_left = rng.range(1, 8);
        end else begin
          phase_left--;
        end
      end
      DRAIN: begin
        flush = 1'b1;
        if (phase_left > 0) begin
          phase_left--;
        end else if (old_out.delin_busy === 1'b0 && old_out.descramble_busy === 1'b0) begin
          flush = 1'b0;
          clear = 1'b1;
          phase = CLEAR;
          phase_left = rng.range(16, 40);
        end
      end
      CLEAR: begin
        if (phase_left == 0) begin
          clear = 1'b0;
          phase = RUN;
        end else begin
          phase_left--;
        end
      end
    endcase
    if (!read_valid) read_data = {rng.next(), rng.next()};
  end

  // Checks
  // Ports are compared in every cycle. The shells zero each data output
  // while its valid is low, so a held value there is not a difference.
  int unsigned errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $error("%s at %0.1f ns", message, $realtime);
  endfunction

  function automatic void compare(string name, logic [127:0] old_value, logic [127:0] new_value);
    if (old_value !== new_value) fail($sformatf("%s: release 2.0 %h, release 2.1 %h", name, old_value, new_value));
  endfunction

  // A held bank is read when its stage's valid is high. Its value must then
  // be release 2.0's; while it is not read, a difference counts as a hold.
  int unsigned held_check [8];
  int unsigned held_output [8];
  int unsigned held_s1 [8];
  int unsigned held_pay [8];
  string       check_names [8] = '{"b_data_q", "b_next_byte_q", "b_valid_header_q", "b_ok_q", "b_client_q",
                                   "b_skip_q", "b_lane_q", ""};
  string       output_names [8] = '{"out_data_q", "out_lanes_q", "out_start_pli_q", "", "", "", "", ""};
  string       s1_names [8] = '{"s1_bytes_q", "s1_rank_q", "s1_lanes_q", "s1_start_pli_q", "", "", "", ""};
  string       pay_names [8] = '{"pay_data_q", "pay_start_pli_q", "", "", "", "", "", ""};
  int unsigned words_read = 0;
  int unsigned words_written = 0;
  int unsigned flush_advances = 0;
  int unsigned sync_losses = 0;

  function automatic void bank(string stage, string name, bit read, logic [127:0] old_value, logic [127:0] new_value,
                               ref int unsigned held);
    if (old_value === new_value) return;
    if (read) fail($sformatf("%s %s read while held: release 2.0 %h, release 2.1 %h", stage, name, old_value, new_value));
    else held++;
  endfunction

  always @(negedge clk_sys) begin
    logic [111:0] old_skip;
    logic [111:0] new_skip;
    logic [23:0]  old_lane;
    logic [23:0]  new_lane;
    logic [63:0]  old_bytes;
    logic [63:0]  new_bytes;
    logic [23:0]  old_rank;
    logic [23:0]  new_rank;

    if (sys_rst_n === 1'b1 && cycle > 30) begin
      // ports
      compare("delin_busy", old_out.delin_busy, new_out.delin_busy);
      compare("descramble_busy", old_out.descramble_busy, new_out.descramble_busy);
      compare("rx_sync", old_out.rx_sync, new_out.rx_sync);
      compare("cnt_sync_loss", old_out.cnt_sync_loss, new_out.cnt_sync_loss);
      compare("pkt_write_enable", old_out.pkt_write_enable, new_out.pkt_write_enable);
      compare("pkt_write_address", old_out.pkt_write_address, new_out.pkt_write_address);
      compare("pkt_write_data", old_out.pkt_write_data, new_out.pkt_write_data);
      compare("desc_valid", old_out.desc_valid, new_out.desc_valid);
      compare("desc_address", old_out.desc_address, new_out.desc_address);
      compare("desc_length", old_out.desc_length, new_out.desc_length);
      compare("cnt_drop", old_out.cnt_drop, new_out.cnt_drop);

      // delineation to descrambler, qualified by out_valid
      compare("delineation out_valid", u_old.delin_valid, u_new.delin_valid);
      compare("delineation out_pending", u_old.delin_pending, u_new.delin_pending);
      if (u_new.delin_valid === 1'b1) begin
        compare("delineation out_data", u_old.delin_data, u_new.delin_data);
        compare("delineation out_lanes", u_old.delin_lanes, u_new.delin_lanes);
        compare("delineation out_start", u_old.delin_start, u_new.delin_start);
        compare("delineation out_start_lane", u_old.delin_start_lane, u_new.delin_start_lane);
        compare("delineation out_start_pli", u_old.delin_start_pli, u_new.delin_start_pli);
        compare("delineation out_start_bad", u_old.delin_start_bad, u_new.delin_start_bad);
        compare("delineation out_bad", u_old.delin_bad, u_new.delin_bad);
        compare("delineation out_hdr_check", u_old.delin_hdr_check, u_new.delin_hdr_check);
        compare("delineation out_hdr_ok", u_old.delin_hdr_ok, u_new.delin_hdr_ok);
      end

      // descrambler to reassembly, qualified by pay_valid
      compare("descrambler pay_valid", u_old.pay_valid, u_new.pay_valid);
      compare("descrambler pay_abort", u_old.pay_abort, u_new.pay_abort);
      compare("descrambler pay_abort_pending", u_old.pay_abort_pending, u_new.pay_abort_pending);
      if (u_new.pay_valid === 1'b1) begin
        compare("descrambler pay_data", u_old.pay_data, u_new.pay_data);
        compare("descrambler pay_lanes", u_old.pay_lanes, u_new.pay_lanes);
        compare("descrambler pay_start", u_old.pay_start, u_new.pay_start);
        compare("descrambler pay_start_lane", u_old.pay_start_lane, u_new.pay_start_lane);
        compare("descrambler pay_start_pli", u_old.pay_start_pli, u_new.pay_start_pli);
        compare("descrambler pay_start_bad", u_old.pay_start_bad, u_new.pay_start_bad);
        compare("descrambler pay_bad", u_old.pay_bad, u_new.pay_bad);
        compare("descrambler hdr_check", u_old.hdr_check, u_new.hdr_check);
        compare("descrambler hdr_ok", u_old.hdr_ok, u_new.hdr_ok);
      end

      // delineation's check stage
      for (int lane = 0; lane < 8; lane++) begin
        old_skip[14 * lane +: 14] = u_old.u_rx_delin.b_skip_q[lane];
        new_skip[14 * lane +: 14] = u_new.u_rx_delin.b_skip_q[lane];
        old_lane[3 * lane +: 3] = u_old.u_rx_delin.b_lane_q[lane];
        new_lane[3 * lane +: 3] = u_new.u_rx_delin.b_lane_q[lane];
      end
      bank("delineation", check_names[0], u_new.u_rx_delin.b_valid_q, u_old.u_rx_delin.b_data_q,
           u_new.u_rx_delin.b_data_q, held_check[0]);
      bank("delineation", check_names[1], u_new.u_rx_delin.b_valid_q, u_old.u_rx_delin.b_next_byte_q,
           u_new.u_rx_delin.b_next_byte_q, held_check[1]);
      bank("delineation", check_names[2], u_new.u_rx_delin.b_valid_q, u_old.u_rx_delin.b_valid_header_q,
           u_new.u_rx_delin.b_valid_header_q, held_check[2]);
      bank("delineation", check_names[3], u_new.u_rx_delin.b_valid_q, u_old.u_rx_delin.b_ok_q,
           u_new.u_rx_delin.b_ok_q, held_check[3]);
      bank("delineation", check_names[4], u_new.u_rx_delin.b_valid_q, u_old.u_rx_delin.b_client_q,
           u_new.u_rx_delin.b_client_q, held_check[4]);
      bank("delineation", check_names[5], u_new.u_rx_delin.b_valid_q, old_skip, new_skip, held_check[5]);
      bank("delineation", check_names[6], u_new.u_rx_delin.b_valid_q, old_lane, new_lane, held_check[6]);

      // delineation's output stage
      bank("delineation", output_names[0], u_new.u_rx_delin.out_valid_q, u_old.u_rx_delin.out_data_q,
           u_new.u_rx_delin.out_data_q, held_output[0]);
      bank("delineation", output_names[1], u_new.u_rx_delin.out_valid_q, u_old.u_rx_delin.out_lanes_q,
           u_new.u_rx_delin.out_lanes_q, held_output[1]);
      bank("delineation", output_names[2], u_new.u_rx_delin.out_valid_q, u_old.u_rx_delin.out_start_pli_q,
           u_new.u_rx_delin.out_start_pli_q, held_output[2]);

      // descrambler's input stage
      for (int slot = 0; slot < 8; slot++) begin
        old_bytes[8 * slot +: 8] = u_old.u_rx_descramble.s1_bytes_q[slot];
        new_bytes[8 * slot +: 8] = u_new.u_rx_descramble.s1_bytes_q[slot];
        old_rank[3 * slot +: 3] = u_old.u_rx_descramble.s1_rank_q[slot];
        new_rank[3 * slot +: 3] = u_new.u_rx_descramble.s1_rank_q[slot];
      end
      bank("descrambler", s1_names[0], u_new.u_rx_descramble.s1_valid_q, old_bytes, new_bytes, held_s1[0]);
      bank("descrambler", s1_names[1], u_new.u_rx_descramble.s1_valid_q, old_rank, new_rank, held_s1[1]);
      bank("descrambler", s1_names[2], u_new.u_rx_descramble.s1_valid_q, u_old.u_rx_descramble.s1_lanes_q,
           u_new.u_rx_descramble.s1_lanes_q, held_s1[2]);
      bank("descrambler", s1_names[3], u_new.u_rx_descramble.s1_valid_q, u_old.u_rx_descramble.s1_start_pli_q,
           u_new.u_rx_descramble.s1_start_pli_q, held_s1[3]);

      // descrambler's output stage
      bank("descrambler", pay_names[0], u_new.u_rx_descramble.pay_valid_q, u_old.u_rx_descramble.pay_data_q,
           u_new.u_rx_descramble.pay_data_q, held_pay[0]);
      bank("descrambler", pay_names[1], u_new.u_rx_descramble.pay_valid_q, u_old.u_rx_descramble.pay_start_pli_q,
           u_new.u_rx_descramble.pay_start_pli_q, held_pay[1]);

      // activity
      if (u_new.u_rx_delin.b_valid_q === 1'b1) words_read++;
      if (new_out.pkt_write_enable === 1'b1) words_written++;
      if (u_new.u_rx_delin.advance === 1'b1 && flush && !read_valid) flush_advances++;
      if (new_out.cnt_sync_loss === 1'b1) sync_losses++;
    end
  end

  // Summary
  function automatic void report_held(string stage, string name, int unsigned held, ref int unsigned unheld);
    $display("RX PAIR held cycles: %s %s %0d", stage, name, held);
    if (held == 0) unheld++;
  endfunction

  initial begin
    int unsigned unheld;
    repeat (CYCLES) @(posedge clk_sys);
    #(PERIOD / 2 + DRIVE);
    $display("RX PAIR %0d words sent, %0d checked, %0d packet words written, %0d descriptors taken",
             words_sent, words_read, words_written, descriptors_taken);
    $display("RX PAIR %0d losses, %0d flush advances, %0d sync losses, %0d resets", losses, flush_advances,
             sync_losses, resets);
    unheld = 0;
    foreach (check_names[i]) if (check_names[i] != "") report_held("delineation", check_names[i], held_check[i], unheld);
    foreach (output_names[i]) if (output_names[i] != "") report_held("delineation", output_names[i], held_output[i], unheld);
    foreach (s1_names[i]) if (s1_names[i] != "") report_held("descrambler", s1_names[i], held_s1[i], unheld);
    foreach (pay_names[i]) if (pay_names[i] != "") report_held("descrambler", pay_names[i], held_pay[i], unheld);
    if (unheld != 0 || descriptors_taken < 100 || flush_advances == 0 || sync_losses == 0 || losses < 3) begin
      errors++;
      $error("the run left a bank never held, or too few frames, losses, flush advances or sync losses");
    end
    if (errors == 0) begin
      $display("RX PAIR PASS");
    end else begin
      $error("RX PAIR FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
