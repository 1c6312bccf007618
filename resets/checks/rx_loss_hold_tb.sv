`timescale 1ns / 1ps

// The receive side's loss reset and its hold after clk_rx returns
module rx_loss_hold_tb;
  import frm_model_pkg::*;

  localparam realtime TX_PERIOD = 20.0;
  localparam realtime GUARD = 0.05;
  localparam realtime DRIVE = 1.0;
  localparam realtime STOP_NS = 2000.0;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COUNTER = 12'h100;
  localparam int RX_SYNC = 0;
  localparam int RX_CLOCK_ACTIVE = 1;

  localparam int ACCESS_LIMIT = 64;
  localparam int STATUS_LIMIT = 2000;
  localparam int RESET_CYCLES = 40;
  localparam int DRAIN_CYCLES = 600;

  // Timing after the return, in clk_sys cycles from the first clk_rx edge.
  // The monitor needs 16 cycles of a running clock and the hold adds 32, so
  // the side is in reset for at least 48. The port is ready at most 55 cycles
  // plus 12 clk_rx cycles after rst_rx_n rises, which includes the same
  // monitor and hold, so the bound holds from the return too.
  localparam int MONITOR_CYCLES = 16;
  localparam int HOLD_CYCLES = 32;
  localparam int READY_SYS = 55;
  localparam int READY_RX = 12;
  localparam int MARGIN = 6;

  localparam int LEAD_WORDS = 60;
  localparam int CUT_WORDS = 60;
  localparam int HELD_WORDS = 120;
  localparam int AFTER_WORDS = 120;
  localparam int IDLE_EDGES = 4;

  // Delineation holds a word whose next header runs into the word after it.
  // The split header cases stop clk_rx this many edges after the last
  // mrx_last, so the descrambler is empty and only that word is left for the
  // drain's flush to pass on.
  localparam int QUIET_EDGES = 30;
  localparam int SPLIT_SEED_FROM = 100;

  // ports
  logic clk_sys = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_rx = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_sys_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic rst_tx_n = 1'b1;
  logic rst_rx_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [10:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [10:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [31:0] mtx_data;
  logic mtx_valid;
  logic mtx_ready = 1'b1;
  logic mtx_last;
  logic [3:0] mtx_profile;
  logic mtx_stop_req = 1'b0;
  logic mtx_stop_ack;
  logic [31:0] mrx_data = '0;
  logic mrx_valid = 1'b0;
  logic mrx_last = 1'b0;
  logic mrx_bad = 1'b0;
  logic [11:0] cfg_awaddr = '0;
  logic cfg_awvalid = 1'b0;
  logic cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_wvalid = 1'b0;
  logic cfg_wready;
  logic [1:0] cfg_bresp;
  logic cfg_bvalid;
  logic cfg_bready = 1'b0;
  logic [11:0] cfg_araddr = '0;
  logic cfg_arvalid = 1'b0;
  logic cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_rvalid;
  logic cfg_rready = 1'b0;
  logic cfg_phase;

  eyrie_frm dut (.*);

  // verdict
  // Under Verilator the first $error ends the run, so failures are listed
  // with $display and one $error follows the verdict line.
  string case_name = "";
  int case_errors = 0;
  int failed_cases = 0;
  int run_cases = 0;

  function automatic void fail(string message);
    case_errors++;
    $display("[%0.1f ns] ERROR %s: %s", $realtime, case_name, message);
  endfunction

  function automatic void finish_run(string reason);
    if (reason == "" && failed_cases == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d cases failed%s", failed_cases, run_cases, reason);
      $error("rx_loss_hold: %0d of %0d cases failed%s", failed_cases, run_cases, reason);
    end
    $finish;
  endfunction

  // clocks
  // Inputs change DRIVE after a rising edge and outputs are judged GUARD
  // before one. clk_rx stops low after a whole cycle while rx_run is low.
  real sys_period = 12.0;
  real rx_period = 20.0;
  bit rx_run = 1;
  longint sys_cycles = 0;
  event sys_pre;

  initial begin : sys_clock
    real requested;
    if ($value$plusargs("period_ns=%f", requested)) sys_period = requested;
    forever begin
      #(sys_period / 2 - GUARD);
      -> sys_pre;
      #(GUARD);
      clk_sys = 1'b1;
      sys_cycles++;
      #(sys_period / 2);
      clk_sys = 1'b0;
    end
  end

  initial begin : tx_clock
    #3.1;
    forever #(TX_PERIOD / 2) clk_tx = ~clk_tx;
  end

  initial begin : rx_clock
    #7.3;
    forever begin
      wait (rx_run);
      #(rx_period / 2);
      clk_rx = 1'b1;
      #(rx_period / 2);
      clk_rx = 1'b0;
    end
  end

  task automatic wait_sys(int cycles);
    repeat (cycles) @(posedge clk_sys);
    #(DRIVE);
  endtask

  // control port
  // A clk_sys edge is a clk_cfg edge when cfg_phase is high in the cycle
  // before it, so the outputs are sampled in that cycle.
  logic awready_seen;
  logic wready_seen;
  logic bvalid_seen;
  logic [1:0] bresp_seen;
  logic arready_seen;
  logic rvalid_seen;
  logic [1:0] rresp_seen;
  logic [31:0] rdata_seen;

  task automatic cfg_edge();
    bit phase;
    do begin
      @(negedge clk_sys);
      phase = cfg_phase === 1'b1;
      awready_seen = cfg_awready;
      wready_seen = cfg_wready;
      bvalid_seen = cfg_bvalid;
      bresp_seen = cfg_bresp;
      arready_seen = cfg_arready;
      rvalid_seen = cfg_rvalid;
      rresp_seen = cfg_rresp;
      rdata_seen = cfg_rdata;
      @(posedge clk_sys);
    end while (!phase);
    #(DRIVE);
  endtask

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data);
    int edges;
    cfg_edge();
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b1;
    edges = 0;
    forever begin
      cfg_edge();
      edges++;
      if (awready_seen === 1'b1) cfg_awvalid = 1'b0;
      if (wready_seen === 1'b1) cfg_wvalid = 1'b0;
      if (bvalid_seen === 1'b1) begin
        if (bresp_seen !== 2'b00) fail($sformatf("write of %08h to %03h answered %b", data, address, bresp_seen));
        break;
      end
      if (edges == ACCESS_LIMIT) begin
        fail($sformatf("write to %03h not answered in %0d clk_cfg cycles", address, ACCESS_LIMIT));
        break;
      end
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data);
    int edges;
    cfg_edge();
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b1;
    edges = 0;
    data = 'x;
    forever begin
      cfg_edge();
      edges++;
      if (arready_seen === 1'b1) cfg_arvalid = 1'b0;
      if (rvalid_seen === 1'b1) begin
        data = rdata_seen;
        if (rresp_seen !== 2'b00) fail($sformatf("read of %03h answered %b", address, rresp_seen));
        break;
      end
      if (edges == ACCESS_LIMIT) begin
        fail($sformatf("read of %03h not answered in %0d clk_cfg cycles", address, ACCESS_LIMIT));
        break;
      end
    end
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
  endtask

  task automatic wait_status(input int bit_index, input logic value, input string what);
    logic [31:0] status;
    longint limit;
    limit = sys_cycles + STATUS_LIMIT;
    do cfg_read(ADDR_STATUS, status); while (status[bit_index] !== value && sys_cycles < limit);
    if (status[bit_index] !== value) fail($sformatf("STATUS %08h does not show %s within %0d clk_sys cycles", status, what, STATUS_LIMIT));
  endtask

  task automatic read_counters(output int unsigned values[COUNTERS]);
    logic [31:0] data;
    cfg_write(ADDR_CTRL, 32'h0000_0100);
    for (int k = 0; k < COUNTERS; k++) begin
      cfg_read(ADDR_COUNTER + 12'(4 * k), data);
      values[k] = data;
    end
  endtask

  // mrx
  // rx_edge counts clk_rx edges from the return. Each word is driven after
  // an edge and taken at the next one.
  int rx_edge = 0;

  task automatic rx_step();
    @(posedge clk_rx);
    #(DRIVE);
    rx_edge++;
  endtask

  task automatic send_words(input word_q words, input bit closes);
    foreach (words[i]) begin
      mrx_valid = 1'b1;
      mrx_data = words[i];
      mrx_last = closes && i == words.size() - 1;
      rx_step();
    end
    mrx_valid = 1'b0;
    mrx_last = 1'b0;
    mrx_data = '0;
  endtask

  task automatic idle_until(int edge_index);
    while (rx_edge < edge_index) rx_step();
  endtask

  // m_axis, always ready
  byte_q delivered[$];
  byte_q m_frame;

  always @(sys_pre) begin
    if (rst_sys_n !== 1'b1) begin
      m_frame.delete();
    end else if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      for (int b = 0; b < 8; b++) begin
        if (m_axis_tkeep[b] === 1'b1) m_frame.push_back(m_axis_tdata[8 * b +: 8]);
      end
      if (m_axis_tlast === 1'b1) begin
        delivered.push_back(m_frame);
        m_frame.delete();
      end
    end
  end

  // One continuous GFP stream: a probe codeword that only shows the port
  // where codewords start, two codewords of idle fill for SYNC, then the
  // codeword before the loss, the one the loss cuts, the held codeword and
  // the codeword after the bound, all with client frames of 64 to 200 bytes.
  frm_gfp_source source;
  word_q probe_words;
  word_q lead_words[2];
  word_q before_words;
  word_q cut_words;
  word_q held_words;
  word_q after_words;
  longint held_start;
  longint held_end;

  function automatic word_q next_codeword(frm_random rng, int count);
    while (source.available() < 4 * count) begin
      if (rng.chance(25)) source.add_idles(rng.range(1, 3));
      else void'(source.add_client(make_ethernet_frame(rng, rng.range(64, 200))));
    end
    return source.take_words(count);
  endfunction

  function automatic void build_stream(int seed);
    frm_random rng;
    rng = new(seed);
    source = new();
    source.add_idles(3 * LEAD_WORDS);
    probe_words = source.take_words(LEAD_WORDS);
    foreach (lead_words[i]) lead_words[i] = source.take_words(LEAD_WORDS);
    before_words = next_codeword(rng, LEAD_WORDS);
    cut_words = next_codeword(rng, CUT_WORDS);
    held_start = source.pending_base;
    held_words = next_codeword(rng, HELD_WORDS);
    held_end = source.pending_base;
    after_words = next_codeword(rng, AFTER_WORDS);
  endfunction

  // A seed whose cut codeword ends within 3 bytes of a client frame's end, so
  // the next core header crosses its last 64-bit word into the held codeword.
  function automatic int split_header_seed(int from);
    for (int seed = from; seed < from + 10000; seed++) begin
      build_stream(seed);
      foreach (source.records[i]) begin
        if (source.records[i].end_position < held_start && source.records[i].end_position > held_start - 4) begin
          $display("seed %0d: the header after a frame of %0d bytes starts in lane %0d of the cut codeword's last word", seed,
                   source.records[i].frame.size(), source.records[i].end_position % 8);
          return seed;
        end
      end
    end
    $display("[%0.1f ns] ERROR no seed from %0d puts a core header across the cut codeword's end", $realtime, from);
    failed_cases++;
    finish_run(", no split header seed");
    return from;
  endfunction

  // a client frame whose header and confirming header lie in the held codeword
  function automatic bit in_held_codeword(input byte_q frame);
    foreach (source.records[i]) begin
      if (source.records[i].header_position >= held_start && source.records[i].end_position + 4 <= held_end
          && bytes_equal(source.records[i].frame, frame)) return 1;
    end
    return 0;
  endfunction

  // What the interface has the block store: the codewords before the loss,
  // the written part of the cut one as a bad codeword, and after the loss
  // only the codeword that starts past the bound. clk_rx runs on for
  // IDLE_EDGES after the cut, so every whole 64-bit word is written, and the
  // lone 32-bit word of an odd cut is not.
  function automatic frm_rx_model expected_outcome(int cut);
    frm_rx_model model;
    word_q written;
    model = new();
    foreach (lead_words[i]) model.add_codeword(store_codeword(lead_words[i], 0));
    model.add_codeword(store_codeword(before_words, 0));
    if (cut == CUT_WORDS) begin
      model.add_codeword(store_codeword(cut_words, 0));
    end else begin
      for (int i = 0; i < cut - cut % 2; i++) written.push_back(cut_words[i]);
      model.add_partial_codeword(written);
    end
    model.end_segment();
    model.add_codeword(store_codeword(after_words, 0));
    return model;
  endfunction

  // A case starts from a reset of the whole block. cut is the number of
  // words of the second codeword taken before clk_rx stops (CUT_WORDS: the
  // stop falls between codewords). With held set, a codeword starts inside
  // the hold and the next one past the bound. offset moves the return
  // against clk_sys. quiet is the number of clk_rx edges without a word
  // before the stop.
  task automatic run_case(string name, real period, int cut, bit held, real offset, int seed, int quiet = IDLE_EDGES);
    frm_rx_model model;
    int unsigned counts[COUNTERS];
    logic [31:0] status;
    realtime stop_time;
    realtime return_time;
    int held_edge;
    int after_edge;
    int ready_edges;
    int matched;

    case_name = name;
    case_errors = 0;
    run_cases++;
    delivered.delete();
    build_stream(seed);
    model = expected_outcome(cut);

    // reset with clk_rx at the case's rate
    wait_sys(1);
    rx_period = period;
    rst_sys_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_rx_n = 1'b0;
    wait_sys(RESET_CYCLES);
    rst_sys_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_rx_n = 1'b1;

    // A rst_rx_n this long ends in a loss reset, so the probe waits for its bound.
    #((READY_SYS + MARGIN) * sys_period + READY_RX * period);
    rx_step();
    send_words(probe_words, 1);
    foreach (lead_words[i]) send_words(lead_words[i], 1);
    wait_status(RX_SYNC, 1'b1, "RX_SYNC on the idle fill");
    rx_step();
    send_words(before_words, 1);
    begin
      word_q sent;
      for (int i = 0; i < cut; i++) sent.push_back(cut_words[i]);
      send_words(sent, cut == CUT_WORDS);
    end
    repeat (quiet) rx_step();

    // the loss
    rx_run = 0;
    stop_time = $realtime;
    #(STOP_NS / 2);
    cfg_read(ADDR_STATUS, status);
    if (status[RX_CLOCK_ACTIVE] !== 1'b0) fail($sformatf("STATUS %08h still shows clk_rx running %0.0f ns into the stop", status, $realtime - stop_time));
    #(stop_time + STOP_NS + offset - $realtime);
    rx_run = 1;
    @(posedge clk_rx);
    return_time = $realtime;
    #(DRIVE);
    rx_edge = 0;

    // the rest of the cut codeword, then the held codeword and the one after the bound
    held_edge = int'($floor((MONITOR_CYCLES + HOLD_CYCLES - MARGIN) * sys_period / period));
    ready_edges = int'($ceil(((READY_SYS + MARGIN) * sys_period) / period)) + READY_RX;
    if (cut < CUT_WORDS) begin
      word_q rest;
      for (int i = cut; i < CUT_WORDS; i++) rest.push_back(cut_words[i]);
      send_words(rest, 1);
    end
    if (held) begin
      if (rx_edge > held_edge - 1) begin
        fail($sformatf("the cut codeword's last word comes at clk_rx edge %0d, past the hold at edge %0d", rx_edge, held_edge));
      end
      idle_until(held_edge - 1);
      send_words(held_words, 1);
    end
    idle_until(ready_edges - 1);
    after_edge = rx_edge + 1;
    send_words(after_words, 1);
    if (held) begin
      $display("%s: clk_rx at %0.1f ns returned after %0.1f ns, codewords start %0.1f and %0.1f clk_sys cycles after the return",
               name, period, return_time - stop_time, held_edge * period / sys_period, after_edge * period / sys_period);
    end else begin
      $display("%s: clk_rx at %0.1f ns returned after %0.1f ns, a codeword starts %0.1f clk_sys cycles after the return",
               name, period, return_time - stop_time, after_edge * period / sys_period);
    end
    repeat (IDLE_EDGES) rx_step();
    wait_sys(DRAIN_CYCLES);

    // counters against the interface's outcome
    read_counters(counts);
    for (int k = RX_CODEWORDS; k < COUNTERS; k++) begin
      if (counts[k] != model.counters[k]) begin
        fail($sformatf("%s is %0d, expected %0d", counter_name(k), counts[k], model.counters[k]));
      end
    end
    if (held && counts[RX_CODEWORDS] == model.counters[RX_CODEWORDS] + 1) begin
      fail($sformatf("the codeword that started %0.1f clk_sys cycles after clk_rx returned was stored, inside the loss reset's hold",
                     held_edge * period / sys_period));
    end

    // frames on m_axis: the model's, in order, and none from the held codeword
    matched = 0;
    foreach (delivered[i]) begin
      if (held && in_held_codeword(delivered[i])) begin
        fail($sformatf("m_axis frame %0d of %0d bytes lies in the codeword that started inside the hold", i, delivered[i].size()));
      end else if (matched < model.delivered.size() && bytes_equal(delivered[i], model.delivered[matched].frame)) begin
        matched++;
      end else begin
        fail($sformatf("m_axis frame %0d of %0d bytes is not the next expected frame", i, delivered[i].size()));
      end
    end
    if (matched != model.delivered.size()) begin
      fail($sformatf("%0d of the %0d expected frames left m_axis", matched, model.delivered.size()));
    end

    if (case_errors == 0) begin
      $display("case %s: pass (RX_CODEWORDS %0d, RX_BAD_CODEWORDS %0d, RX_FRAMES %0d, RX_DROP_LOSS %0d)", name,
               counts[RX_CODEWORDS], counts[RX_BAD_CODEWORDS], counts[RX_FRAMES], counts[RX_DROP_LOSS]);
    end else begin
      $display("case %s: FAIL with %0d errors", name, case_errors);
      failed_cases++;
    end
  endtask

  initial begin : watchdog
    #(5_000_000.0);
    $display("[%0.1f ns] ERROR watchdog: the run did not finish within 5 ms", $realtime);
    failed_cases++;
    finish_run(", watchdog");
  end

  initial begin : main
    #1;
    $display("clk_rx loss hold run, clk_sys period %0.3f ns", sys_period);

    // name, clk_rx period, words of the cut codeword, held codeword, return offset, seed
    run_case("hold_50mhz", 20.0, CUT_WORDS, 1, 0.0, 1);
    run_case("hold_50mhz_phase", 20.0, CUT_WORDS, 1, 11.3, 2);
    run_case("cut45_50mhz", 20.0, 45, 1, 4.1, 3);
    run_case("cut52_50mhz", 20.0, 52, 1, 7.9, 4);
    run_case("hold_20mhz", 50.0, CUT_WORDS, 1, 3.7, 5);
    run_case("cut55_20mhz", 50.0, 55, 1, 17.2, 6);
    run_case("cut17_20mhz", 50.0, 17, 0, 29.5, 7);

    // frames that end in the word delineation holds at the stop
    begin
      int seeds[6];
      seeds[0] = split_header_seed(SPLIT_SEED_FROM);
      for (int i = 1; i < 6; i++) seeds[i] = split_header_seed(seeds[i - 1] + 1);
      run_case("split_header_50mhz", 20.0, CUT_WORDS, 1, 0.0, seeds[0], QUIET_EDGES);
      run_case("split_header_50mhz_phase", 20.0, CUT_WORDS, 1, 9.4, seeds[1], QUIET_EDGES);
      run_case("split_header_50mhz_late", 20.0, CUT_WORDS, 1, 15.2, seeds[2], QUIET_EDGES);
      run_case("split_header_20mhz", 50.0, CUT_WORDS, 1, 2.6, seeds[3], QUIET_EDGES);
      run_case("split_header_20mhz_phase", 50.0, CUT_WORDS, 1, 21.8, seeds[4], QUIET_EDGES);
      run_case("split_header_20mhz_late", 50.0, CUT_WORDS, 1, 41.5, seeds[5], QUIET_EDGES);
    end

    finish_run("");
  end

endmodule
