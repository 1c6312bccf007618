`timescale 1ns / 1ps

// Release 2.0's and release 2.1's packet buffer and egress side by side, fed
// the same frames and the same m_axis_tready
module rx_egress_pair_tb;
  import frm_model_pkg::*;

  localparam realtime PERIOD = 12.0;
  localparam realtime DRIVE = 1.0;
  localparam int unsigned CYCLES = 200000;
  localparam int unsigned BUFFER_WORDS = 1024;
  localparam int unsigned SHOWN_ERRORS = 10;

  logic        clk_sys = 1'b0;
  logic        sys_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        write_enable = 1'b0;
  logic [9:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic        desc_valid = 1'b0;
  logic [9:0]  desc_address = '0;
  logic [10:0] desc_length = '0;
  logic        m_axis_tready = 1'b0;
  logic        sys_quiesce_req = 1'b0;

  typedef struct packed {
    logic        desc_ready;
    logic [10:0] pkt_free_pointer;
    logic [63:0] m_axis_tdata;
    logic [7:0]  m_axis_tkeep;
    logic        m_axis_tlast;
    logic [10:0] m_axis_tuser;
    logic        m_axis_tvalid;
    logic        rx_quiet;
    logic        cnt_frames;
  } chain_outputs_t;

  chain_outputs_t old_out;
  chain_outputs_t new_out;

  rx_egress_chain_2_0 u_old (
    .clk_sys          (clk_sys),
    .sys_rst_n        (sys_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .desc_valid       (desc_valid),
    .desc_address     (desc_address),
    .desc_length      (desc_length),
    .m_axis_tready    (m_axis_tready),
    .sys_quiesce_req  (sys_quiesce_req),
    .desc_ready       (old_out.desc_ready),
    .pkt_free_pointer (old_out.pkt_free_pointer),
    .m_axis_tdata     (old_out.m_axis_tdata),
    .m_axis_tkeep     (old_out.m_axis_tkeep),
    .m_axis_tlast     (old_out.m_axis_tlast),
    .m_axis_tuser     (old_out.m_axis_tuser),
    .m_axis_tvalid    (old_out.m_axis_tvalid),
    .rx_quiet         (old_out.rx_quiet),
    .cnt_frames       (old_out.cnt_frames)
  );

  rx_egress_chain u_new (
    .clk_sys          (clk_sys),
    .sys_rst_n        (sys_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .desc_valid       (desc_valid),
    .desc_address     (desc_address),
    .desc_length      (desc_length),
    .m_axis_tready    (m_axis_tready),
    .sys_quiesce_req  (sys_quiesce_req),
    .desc_ready       (new_out.desc_ready),
    .pkt_free_pointer (new_out.pkt_free_pointer),
    .m_axis_tdata     (new_out.m_axis_tdata),
    .m_axis_tkeep     (new_out.m_axis_tkeep),
    .m_axis_tlast     (new_out.m_axis_tlast),
    .m_axis_tuser     (new_out.m_axis_tuser),
    .m_axis_tvalid    (new_out.m_axis_tvalid),
    .rx_quiet         (new_out.rx_quiet),
    .cnt_frames       (new_out.cnt_frames)
  );

  initial forever #(PERIOD / 2) clk_sys = ~clk_sys;

  int unsigned seed = 1;
  int unsigned cycle = 0;
  frm_random rng;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
  end

  // Writer
  // Frames are written word by word as the reassembly writes them, each
  // only while the buffer has room for it, and offered as descriptors once
  // written. The reassembly's pointer keeps a wrap bit above the address.
  logic [10:0] write_pointer = '0;
  logic [10:0] frame_start = '0;
  int unsigned frame_words = 0;
  int unsigned frame_written = 0;
  logic [10:0] frame_length = '0;
  logic [9:0]  queued_address [$];
  logic [10:0] queued_length [$];

  function automatic int unsigned room();
    return BUFFER_WORDS - int'(11'(write_pointer - old_out.pkt_free_pointer));
  endfunction

  // desc_ready as the coming edge takes it
  bit taken = 0;

  always @(negedge clk_sys) taken = old_out.desc_ready === 1'b1;

  // Stimulus
  int unsigned ready_percent = 90;
  int unsigned quiesce_left = 0;
  int unsigned quiesces = 0;
  int unsigned resets = 0;

  always @(posedge clk_sys) begin
    #(DRIVE);
    cycle++;
    if (cycle % 400 == 0) begin
      case (rng.range(0, 3))
        0: ready_percent = 10;
        1: ready_percent = 50;
        2: ready_percent = 90;
        default: ready_percent = 100;
      endcase
    end

    // a reset at the start and one in mid-run
    if (cycle == 20 || cycle == CYCLES / 2 + 10) begin
      sys_rst_n = 1'b1;
    end else if (cycle == CYCLES / 2) begin
      sys_rst_n = 1'b0;
      resets++;
      write_pointer = '0;
      frame_words = 0;
      queued_address.delete();
      queued_length.delete();
    end

    // descriptor offered until taken
    if (desc_valid && taken) begin
      void'(queued_address.pop_front());
      void'(queued_length.pop_front());
    end
    desc_valid = queued_address.size() > 0 && sys_rst_n;
    if (desc_valid) begin
      desc_address = queued_address[0];
      desc_length = queued_length[0];
    end else begin
      desc_address = 10'(rng.next());
      desc_length = 11'(rng.next());
    end

    // frame words
    write_enable = 1'b0;
    write_data = {rng.next(), rng.next()};
    write_address = 10'(rng.next());
    if (sys_rst_n && cycle > 30) begin
      if (frame_words == 0) begin
        frame_length = 11'(rng.chance(10) ? rng.range(400, 2000) : rng.range(64, 200));
        frame_words = (int'(frame_length) + 7) / 8;
        frame_written = 0;
        frame_start = write_pointer;
      end
      if (frame_written < frame_words && room() > frame_words - frame_written && rng.chance(70)) begin
        write_enable = 1'b1;
        write_address = write_pointer[9:0];
        write_pointer = write_pointer + 11'd1;
        frame_written++;
        if (frame_written == frame_words) begin
          queued_address.push_back(frame_start[9:0]);
          queued_length.push_back(frame_length);
          frame_words = 0;
        end
      end
    end

    // the stream and the quiesce request
    m_axis_tready = rng.chance(ready_percent);
    if (quiesce_left > 0) begin
      quiesce_left--;
      sys_quiesce_req = quiesce_left != 0;
    end else if (rng.range(0, 4999) == 0) begin
      quiesce_left = rng.range(100, 500);
      sys_quiesce_req = 1'b1;
      quiesces++;
    end
  end

  // Checks
  int unsigned errors = 0;
  int unsigned words_out = 0;
  int unsigned frames_out = 0;
  int unsigned arrivals = 0;
  int unsigned held = 0;
  int unsigned differing = 0;
  int unsigned quiet_cycles = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $error("%s at %0.1f ns", message, $realtime);
  endfunction

  function automatic void compare(string name, logic [63:0] old_value, logic [63:0] new_value);
    if (old_value !== new_value) fail($sformatf("%s: release 2.0 %h, release 2.1 %h", name, old_value, new_value));
  endfunction

  // The packet buffer's output stage is read by the egress when a word
  // arrives, and its value must then be release 2.0's. Release 2.0 reloads
  // it in every cycle from captures that hold their last word, so it seldom
  // differs while held; the cycles in which release 2.1's gate is closed are
  // counted instead.
  always @(negedge clk_sys) begin
    if (sys_rst_n === 1'b1 && cycle > 30) begin
      compare("desc_ready", old_out.desc_ready, new_out.desc_ready);
      compare("pkt_free_pointer", old_out.pkt_free_pointer, new_out.pkt_free_pointer);
      compare("m_axis_tvalid", old_out.m_axis_tvalid, new_out.m_axis_tvalid);
      compare("m_axis_tdata", old_out.m_axis_tdata, new_out.m_axis_tdata);
      compare("m_axis_tkeep", old_out.m_axis_tkeep, new_out.m_axis_tkeep);
      compare("m_axis_tlast", old_out.m_axis_tlast, new_out.m_axis_tlast);
      compare("m_axis_tuser", old_out.m_axis_tuser, new_out.m_axis_tuser);
      compare("rx_quiet", old_out.rx_quiet, new_out.rx_quiet);
      compare("cnt_frames", old_out.cnt_frames, new_out.cnt_frames);
      compare("pkt_read_enable", u_old.read_enable, u_new.read_enable);
      if (u_new.read_enable === 1'b1) compare("pkt_read_address", u_old.read_address, u_new.read_address);

      if (u_old.u_pkt_buffer.read_data_q !== u_new.u_pkt_buffer.read_data_q) begin
        if (u_new.u_rx_egress.arrive === 1'b1) begin
          fail($sformatf("packet buffer read_data_q read while held: release 2.0 %h, release 2.1 %h",
                         u_old.u_pkt_buffer.read_data_q, u_new.u_pkt_buffer.read_data_q));
        end else begin
          differing++;
        end
      end
      if (u_new.u_pkt_buffer.data_load !== 1'b1) held++;

      if (u_new.u_rx_egress.arrive === 1'b1) arrivals++;
      if (new_out.m_axis_tvalid === 1'b1 && m_axis_tready) begin
        words_out++;
        if (new_out.m_axis_tlast === 1'b1) frames_out++;
      end
      if (new_out.rx_quiet === 1'b1) quiet_cycles++;
    end
  end

  // Summary
  initial begin
    repeat (CYCLES) @(posedge clk_sys);
    #(PERIOD / 2 + DRIVE);
    $display("EGRESS PAIR %0d words and %0d frames out, %0d words arrived", words_out, frames_out, arrivals);
    $display("EGRESS PAIR output stage held in %0d cycles, unlike release 2.0's in %0d", held, differing);
    $display("EGRESS PAIR %0d quiesce requests, %0d quiet cycles, %0d resets", quiesces, quiet_cycles, resets);
    if (frames_out < 200 || held == 0 || quiesces == 0 || quiet_cycles == 0) begin
      errors++;
      $error("the run left the output stage never held, or too few frames or quiesce requests");
    end
    if (errors == 0) begin
      $display("EGRESS PAIR PASS");
    end else begin
      $error("EGRESS PAIR FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
