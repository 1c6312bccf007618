`timescale 1ns / 1ps

// The control port under rst_cfg_n, with transfers held open and offered
module cfg_reset_tb;
  import frm_pkg::*;

  localparam realtime MODEM_PERIOD = 20.0;
  localparam realtime GUARD = 0.1;
  localparam realtime SAMPLE = 0.1;
  localparam realtime DRIVE = 1.0;
  localparam realtime EDGE_MARGIN = 0.3;

  localparam int CASES = 8;
  localparam int START_CYCLES = 40;
  localparam int RESET_CYCLES = 32;
  localparam int ACCESS_LIMIT = 64;
  localparam int SHOWN_PER_CASE = 4;
  localparam int RX_WORDS = 120;
  localparam logic [31:0] IDLE_WORD = 32'hE031_ABB6;

  real sys_period = 12.0;

  logic clk_sys = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_rx = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic rst_sys_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic rst_tx_n = 1'b1;
  logic rst_rx_n = 1'b1;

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
  logic mtx_ready = 1'b0;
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

  string case_name = "";
  bit case_open = 0;
  int case_faults = 0;
  string case_first = "";
  int cases_run = 0;
  int cases_failed = 0;
  int stray_faults = 0;

  function automatic void fault(string text);
    if (case_open) begin
      case_faults++;
      if (case_faults == 1) case_first = text;
      if (case_faults <= SHOWN_PER_CASE) $display("[%0.3f ns] %s: %s", $realtime, case_name, text);
    end else begin
      stray_faults++;
      $display("[%0.3f ns] outside every case: %s", $realtime, text);
    end
  endfunction

  task automatic begin_case(string name);
    case_name = name;
    case_faults = 0;
    case_first = "";
    case_open = 1;
    cases_run++;
  endtask

  task automatic end_case(string measured);
    case_open = 0;
    if (case_faults == 0) begin
      $display("case %s: pass (%s)", case_name, measured);
    end else begin
      cases_failed++;
      $display("case %s: FAIL %s; %0d faults in all (%s)", case_name, case_first, case_faults, measured);
      $error("case %s failed", case_name);
    end
  endtask

  // clocks
  // The modem clocks rise 0.3 and 0.7 ns past whole nanoseconds, so they
  // never meet a clk_sys edge.

  event sys_pre;

  initial begin : sys_clock
    real requested;
    if ($value$plusargs("period_ns=%f", requested)) sys_period = requested;
    forever begin
      #(sys_period / 2.0 - GUARD);
      -> sys_pre;
      #(GUARD);
      clk_sys = 1'b1;
      #(sys_period / 2.0);
      clk_sys = 1'b0;
    end
  end

  initial begin : tx_clock
    #3.3;
    forever #(MODEM_PERIOD / 2.0) clk_tx = ~clk_tx;
  end

  initial begin : rx_clock
    #7.7;
    forever #(MODEM_PERIOD / 2.0) clk_rx = ~clk_rx;
  end

  task automatic wait_sys(int cycles);
    repeat (cycles) @(posedge clk_sys);
    #(DRIVE);
  endtask

  // traffic counts

  int s_beats = 0;
  int mtx_words = 0;
  int mrx_words = 0;

  always @(posedge clk_sys) if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) s_beats++;
  always @(posedge clk_tx) if (mtx_valid === 1'b1 && mtx_ready === 1'b1) mtx_words++;
  always @(posedge clk_rx) if (mrx_valid === 1'b1) mrx_words++;

  // switch: back-to-back frames of 64 to 300 bytes

  initial begin : s_source
    int length;
    int beats;
    bit taken;
    @(posedge clk_sys);
    #(DRIVE);
    forever begin
      length = $urandom_range(300, 64);
      beats = (length + 7) / 8;
      for (int beat = 0; beat < beats; beat++) begin
        s_axis_tdata = {$urandom, $urandom};
        s_axis_tkeep = beat == beats - 1 && length % 8 != 0 ? 8'((1 << (length % 8)) - 1) : 8'hFF;
        s_axis_tlast = beat == beats - 1;
        s_axis_tuser = beat == 0 ? 11'(length) : 11'd0;
        s_axis_tvalid = 1'b1;
        do begin
          @(sys_pre);
          taken = s_axis_tready === 1'b1;
          @(posedge clk_sys);
          #(DRIVE);
        end while (!taken);
      end
    end
  end

  // encoder, ready three clk_tx cycles in four

  int ready_count = 0;

  always @(posedge clk_tx) begin
    #(DRIVE);
    ready_count++;
    mtx_ready = ready_count % 4 != 3;
  end

  // decoder: codewords of idle words, one word a cycle

  initial begin : mrx_source
    forever begin
      for (int word = 0; word < RX_WORDS; word++) begin
        @(posedge clk_rx);
        #(DRIVE);
        mrx_valid = 1'b1;
        mrx_data = IDLE_WORD;
        mrx_last = word == RX_WORDS - 1;
      end
    end
  end

  // control master
  // A clk_sys edge is a clk_cfg edge when cfg_phase is high just before it,
  // so the port's outputs are taken there.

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
      @(sys_pre);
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

  // A write whose response is taken only with respond set. Without it the
  // task returns once cfg_bvalid is high, and the response stays waiting.
  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data, input bit respond);
    int edges;
    cfg_edge();
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    cfg_bready = respond;
    edges = 0;
    forever begin
      cfg_edge();
      edges++;
      if (awready_seen === 1'b1) cfg_awvalid = 1'b0;
      if (wready_seen === 1'b1) cfg_wvalid = 1'b0;
      if (bvalid_seen === 1'b1) begin
        if (bresp_seen !== RESP_OKAY) fault($sformatf("write of %08h to %03h answered %b", data, address, bresp_seen));
        break;
      end
      if (edges == ACCESS_LIMIT) begin
        fault($sformatf("write to %03h not answered in %0d clk_cfg cycles", address, ACCESS_LIMIT));
        break;
      end
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data, input bit respond);
    int edges;
    cfg_edge();
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    cfg_rready = respond;
    edges = 0;
    data = 'x;
    forever begin
      cfg_edge();
      edges++;
      if (arready_seen === 1'b1) cfg_arvalid = 1'b0;
      if (rvalid_seen === 1'b1) begin
        data = rdata_seen;
        if (rresp_seen !== RESP_OKAY) fault($sformatf("read of %03h answered %b", address, rresp_seen));
        break;
      end
      if (edges == ACCESS_LIMIT) begin
        fault($sformatf("read of %03h not answered in %0d clk_cfg cycles", address, ACCESS_LIMIT));
        break;
      end
    end
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    cfg_read(address, data, 1);
    if (data !== expected) fault($sformatf("%s read %08h, expected %08h", name, data, expected));
  endtask

  function automatic int profile_reset_words(int index);
    return index <= 7 ? 30 * (index + 1) : 240;
  endfunction

  // port outputs at their reset values

  bit in_reset = 0;
  realtime fall_time = 0.0;

  function automatic void check_port(string moment);
    string wrong [$];
    if (cfg_awready !== 1'b0) wrong.push_back($sformatf("cfg_awready %b", cfg_awready));
    if (cfg_wready !== 1'b0) wrong.push_back($sformatf("cfg_wready %b", cfg_wready));
    if (cfg_arready !== 1'b0) wrong.push_back($sformatf("cfg_arready %b", cfg_arready));
    if (cfg_bvalid !== 1'b0) wrong.push_back($sformatf("cfg_bvalid %b", cfg_bvalid));
    if (cfg_rvalid !== 1'b0) wrong.push_back($sformatf("cfg_rvalid %b", cfg_rvalid));
    if (cfg_bresp !== RESP_OKAY) wrong.push_back($sformatf("cfg_bresp %b", cfg_bresp));
    if (cfg_rresp !== RESP_OKAY) wrong.push_back($sformatf("cfg_rresp %b", cfg_rresp));
    foreach (wrong[i])
      fault($sformatf("%s at %0.3f ns, %0.3f ns after rst_cfg_n fell (%s)", wrong[i], $realtime, $realtime - fall_time, moment));
  endfunction

  // The samples alone would miss a ready that rises and falls between them.
  always @(cfg_awready or cfg_wready or cfg_arready or cfg_bvalid or cfg_rvalid or cfg_bresp or cfg_rresp) begin
    if (in_reset && $realtime > fall_time) check_port("between samples");
  end

  // one case

  task automatic cfg_reset_case(int index);
    int profile_before;
    int entry;
    int entry_words;
    int profile_offered;
    int profile_after;
    int lead_cycles;
    int offset_ps;
    real offset;
    logic [31:0] data;
    int s_start;
    int mtx_start;
    int mrx_start;

    profile_before = $urandom_range(PROFILES - 1, 1);
    entry = $urandom_range(PROFILES - 1, 0);
    do entry_words = $urandom_range(CODEWORD_WORDS_MAX, CODEWORD_WORDS_MIN);
    while (entry_words == profile_reset_words(entry));
    profile_offered = $urandom_range(PROFILES - 1, 1);
    profile_after = $urandom_range(PROFILES - 1, 1);
    lead_cycles = $urandom_range(5, 0);

    // Keep the fall EDGE_MARGIN clear of both clk_sys edges, so that neither
    // the fall nor its first sample meets one.
    do offset_ps = $urandom_range(int'((sys_period - EDGE_MARGIN) * 1000.0), int'(EDGE_MARGIN * 1000.0));
    while (offset_ps > int'((sys_period / 2.0 - EDGE_MARGIN) * 1000.0) && offset_ps < int'((sys_period / 2.0 + EDGE_MARGIN) * 1000.0));
    offset = offset_ps / 1000.0;

    begin_case($sformatf("cfg_port_%0d", index));
    s_start = s_beats;
    mtx_start = mtx_words;
    mrx_start = mrx_words;

    // a write response and read data left waiting
    cfg_write(ADDR_TX_PROFILE, 32'(profile_before), 1);
    cfg_write(ADDR_PROFILE_BASE + 12'(4 * entry), 32'(entry_words), 0);
    cfg_read(ADDR_TX_PROFILE, data, 0);
    if (data !== 32'(profile_before)) fault($sformatf("TX_PROFILE read %08h before the reset, expected %0d", data, profile_before));
    if (cfg_bvalid !== 1'b1 || cfg_rvalid !== 1'b1)
      fault($sformatf("cfg_bvalid %b and cfg_rvalid %b before the reset, both should wait", cfg_bvalid, cfg_rvalid));

    // rst_cfg_n between clk_sys edges, with a new write and read offered
    wait_sys(lead_cycles);
    @(posedge clk_sys);
    #(offset);
    fall_time = $realtime;
    rst_cfg_n = 1'b0;
    in_reset = 1;
    cfg_awaddr = ADDR_TX_PROFILE;
    cfg_wdata = 32'(profile_offered);
    cfg_wstrb = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    cfg_araddr = ADDR_PROFILE_BASE + 12'(4 * entry);
    cfg_arvalid = 1'b1;

    #(SAMPLE);
    check_port("first sample");
    cfg_bready = 1'b1;
    cfg_rready = 1'b1;

    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(sys_pre);
      check_port($sformatf("before clk_sys edge %0d", cycle));
      @(posedge clk_sys);
      #(SAMPLE);
      check_port($sformatf("after clk_sys edge %0d", cycle));
    end

    // The master is reset with the port, so its requests end with the reset.
    #(offset - SAMPLE);
    in_reset = 0;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_rready = 1'b0;
    rst_cfg_n = 1'b1;

    // the port works again, from reset values
    expect_read(ADDR_TX_PROFILE, 32'd0, "TX_PROFILE after the reset");
    expect_read(ADDR_PROFILE_BASE + 12'(4 * entry), 32'(profile_reset_words(entry)), $sformatf("PROFILE %0d after the reset", entry));
    cfg_write(ADDR_TX_PROFILE, 32'(profile_after), 1);
    expect_read(ADDR_TX_PROFILE, 32'(profile_after), "TX_PROFILE written after the reset");

    if (mtx_words == mtx_start) fault("no words taken on mtx during the case");
    if (mrx_words == mrx_start) fault("no words offered on mrx during the case");
    end_case($sformatf("rst_cfg_n %0.3f ns after a clk_sys edge, %0d s_axis beats, %0d mtx words, %0d mrx words",
                       offset, s_beats - s_start, mtx_words - mtx_start, mrx_words - mrx_start));
  endtask

  // run

  initial begin : run
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("control port reset run, clk_sys period %0.3f ns, seed %0d", sys_period, seed);

    // Every reset falls after time zero, so that the clear is an edge.
    #1;
    rst_sys_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_rx_n = 1'b0;
    wait_sys(START_CYCLES);
    rst_sys_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_rx_n = 1'b1;
    wait_sys(20);

    for (int i = 0; i < CASES; i++) cfg_reset_case(i);

    if (cases_failed == 0 && stray_faults == 0 && cases_run == CASES) begin
      $display("RESETS PASS");
      $finish;
    end
    $fatal(1, "RESETS FAIL: %0d of %0d cases failed, %0d faults outside cases", cases_failed, cases_run, stray_faults);
  end

  initial begin : watchdog
    #1ms;
    $fatal(1, "RESETS FAIL: out of time in case %s", case_name);
  end

endmodule
