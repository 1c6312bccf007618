`timescale 1ns / 1ps

// Every reset held low from power-up and released together, seen at the ports
module power_up_tb;
  import frm_model_pkg::*;

  localparam realtime TX_PERIOD = 20.0;
  localparam realtime RX_PERIOD = 20.0;
  localparam realtime GUARD = 0.05;
  localparam realtime DRIVE = 1.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_TX_PROFILE = 12'h00C;
  localparam logic [11:0] ADDR_PROFILE = 12'h040;
  localparam logic [11:0] ADDR_COUNTER = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4652_4D01;
  localparam logic [31:0] SNAPSHOT = 32'h0000_0100;
  localparam int PROFILES = 12;
  localparam int PROFILE_STEP = 30;
  localparam int PROFILE_MAX = 240;

  // STATUS once both clocks have been seen running, with no mrx words and no
  // stop request, shows the two clocks active and nothing else.
  localparam logic [31:0] STATUS_SETTLED = 32'h0000_0006;

  localparam int RESET_CYCLES = 40;
  localparam int READY_LIMIT = 64;
  localparam int ACCESS_LIMIT = 64;
  localparam int STALL_LIMIT = 2000;
  localparam int COUNT_CYCLES = 16;
  localparam int FRAMES = 3;
  localparam int SHORT_LENGTH = 40;

  // ports, with every reset low from time 0 so that none of them has a
  // falling edge
  logic clk_sys = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_rx = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_sys_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic rst_rx_n = 1'b0;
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

  function automatic void start_case(string name);
    case_name = name;
    case_errors = 0;
    run_cases++;
  endfunction

  function automatic void end_case(string detail);
    if (case_errors == 0) begin
      $display("case %s: pass (%s)", case_name, detail);
    end else begin
      $display("case %s: FAIL with %0d errors", case_name, case_errors);
      failed_cases++;
    end
  endfunction

  function automatic void finish_run(string reason);
    if (reason == "" && failed_cases == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d cases failed%s", failed_cases, run_cases, reason);
      $error("power_up: %0d of %0d cases failed%s", failed_cases, run_cases, reason);
    end
    $finish;
  endfunction

  // clocks
  // Inputs change DRIVE after a rising edge of clk_sys and outputs are judged
  // GUARD before one.
  real sys_period = 12.0;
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
    forever #(RX_PERIOD / 2) clk_rx = ~clk_rx;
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

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int edges;
    cfg_edge();
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = strobe;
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

  // An unknown read is kept as a value that no 32-bit count can take.
  longint snapshot_cycle = 0;

  task automatic read_counters(output longint unsigned values[COUNTERS]);
    logic [31:0] data;
    cfg_write(ADDR_CTRL, SNAPSHOT, 4'b0010);
    snapshot_cycle = sys_cycles;
    for (int k = 0; k < COUNTERS; k++) begin
      cfg_read(ADDR_COUNTER + 12'(4 * k), data);
      values[k] = $isunknown(data) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'(data);
    end
  endtask

  // ready outputs after the release
  // The first clk_sys cycle in which each is seen high, counted from the
  // release.
  bit released = 0;
  longint release_cycle = 0;
  int awready_cycle = -1;
  int wready_cycle = -1;
  int arready_cycle = -1;
  int tready_cycle = -1;

  always @(sys_pre) begin
    if (released) begin
      if (awready_cycle < 0 && cfg_awready === 1'b1) awready_cycle = int'(sys_cycles - release_cycle);
      if (wready_cycle < 0 && cfg_wready === 1'b1) wready_cycle = int'(sys_cycles - release_cycle);
      if (arready_cycle < 0 && cfg_arready === 1'b1) arready_cycle = int'(sys_cycles - release_cycle);
      if (tready_cycle < 0 && s_axis_tready === 1'b1) tready_cycle = int'(sys_cycles - release_cycle);
    end
  end

  // s_axis
  // The declared length goes on s_axis_tuser with the first beat.
  task automatic send_frame(input byte_q frame, input int declared);
    int beats;
    int stalled;
    beats = (frame.size() + 7) / 8;
    for (int beat = 0; beat < beats; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tlast = beat == beats - 1;
      s_axis_tuser = beat == 0 ? 11'(declared) : 11'd0;
      s_axis_tkeep = '0;
      s_axis_tdata = '0;
      for (int b = 0; b < 8; b++) begin
        if (8 * beat + b < frame.size()) begin
          s_axis_tdata[8 * b +: 8] = frame[8 * beat + b];
          s_axis_tkeep[b] = 1'b1;
        end
      end
      stalled = 0;
      forever begin
        @(sys_pre);
        if (s_axis_tready === 1'b1) break;
        stalled++;
        if (stalled == STALL_LIMIT) begin
          fail($sformatf("s_axis held a beat of a %0d-byte frame for %0d clk_sys cycles", frame.size(), STALL_LIMIT));
          break;
        end
      end
      @(posedge clk_sys);
      #(DRIVE);
      if (stalled == STALL_LIMIT) break;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tkeep = '0;
    s_axis_tuser = '0;
  endtask

  // Outputs at the end of the hold. Every port is in reset, so no ready or
  // valid output may be high.
  task automatic check_hold();
    start_case("hold");
    @(sys_pre);
    if (s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready is %b in reset", s_axis_tready));
    if (m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid is %b in reset", m_axis_tvalid));
    if (mtx_valid !== 1'b0) fail($sformatf("mtx_valid is %b in reset", mtx_valid));
    if (mtx_stop_ack !== 1'b0) fail($sformatf("mtx_stop_ack is %b in reset", mtx_stop_ack));
    if (cfg_awready !== 1'b0) fail($sformatf("cfg_awready is %b in reset", cfg_awready));
    if (cfg_wready !== 1'b0) fail($sformatf("cfg_wready is %b in reset", cfg_wready));
    if (cfg_arready !== 1'b0) fail($sformatf("cfg_arready is %b in reset", cfg_arready));
    if (cfg_bvalid !== 1'b0) fail($sformatf("cfg_bvalid is %b in reset", cfg_bvalid));
    if (cfg_rvalid !== 1'b0) fail($sformatf("cfg_rvalid is %b in reset", cfg_rvalid));
    end_case($sformatf("every ready and valid output low after %0d clk_sys cycles", RESET_CYCLES));
  endtask

  // The snapshot is taken as soon as the control port answers, about 12
  // clk_sys cycles after the release. The idle fill reaches TX_CODEWORDS
  // only some 50 cycles after the release, and no frame has been offered.
  task automatic check_counters(output longint unsigned values[COUNTERS]);
    start_case("counters");
    read_counters(values);
    for (int k = 0; k < COUNTERS; k++) begin
      if (values[k] != 0) fail($sformatf("%s reads %0d after the power-up, not 0", counter_name(k), values[k]));
    end
    end_case($sformatf("%0d counters read 0, snapshot answered %0d clk_sys cycles after the release", COUNTERS,
                       snapshot_cycle - release_cycle));
  endtask

  task automatic check_ports();
    start_case("ready");
    if (awready_cycle < 0 || awready_cycle > READY_LIMIT) fail("cfg_awready did not rise after the release");
    if (wready_cycle < 0 || wready_cycle > READY_LIMIT) fail("cfg_wready did not rise after the release");
    if (arready_cycle < 0 || arready_cycle > READY_LIMIT) fail("cfg_arready did not rise after the release");
    if (tready_cycle < 0 || tready_cycle > READY_LIMIT) fail("s_axis_tready did not rise after the release");
    if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is high with nothing received");
    end_case($sformatf("cfg_awready, cfg_wready, cfg_arready and s_axis_tready high %0d, %0d, %0d and %0d clk_sys cycles after the release",
                       awready_cycle, wready_cycle, arready_cycle, tready_cycle));
  endtask

  task automatic check_registers();
    logic [31:0] value;
    int expected;
    start_case("registers");
    cfg_read(ADDR_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08h, not %08h", value, ID_VALUE));
    cfg_read(ADDR_CTRL, value);
    if (value !== 32'h0) fail($sformatf("CTRL reads %08h after the power-up, not 0", value));
    cfg_read(ADDR_STATUS, value);
    if (value !== STATUS_SETTLED) fail($sformatf("STATUS reads %08h after the power-up, not %08h", value, STATUS_SETTLED));
    cfg_read(ADDR_TX_PROFILE, value);
    if (value !== 32'h0) fail($sformatf("TX_PROFILE reads %08h after the power-up, not 0", value));
    for (int i = 0; i < PROFILES; i++) begin
      expected = PROFILE_STEP * (i + 1) < PROFILE_MAX ? PROFILE_STEP * (i + 1) : PROFILE_MAX;
      cfg_read(ADDR_PROFILE + 12'(4 * i), value);
      if (value !== 32'(expected)) fail($sformatf("PROFILE[%0d] reads %08h after the power-up, not %0d", i, value, expected));
    end
    end_case($sformatf("ID, CTRL, STATUS %08h, TX_PROFILE and %0d PROFILE entries", STATUS_SETTLED, PROFILES));
  endtask

  // Whole frames count in TX_FRAMES, and the short one in TX_DROP_LENGTH
  // too. Nothing arrives on mrx, and nothing is flushed.
  task automatic check_counting(input longint unsigned first[COUNTERS]);
    frm_random rng;
    longint unsigned after[COUNTERS];
    longint unsigned moved[COUNTERS];
    longint unsigned expected[COUNTERS];
    start_case("counting");
    rng = new(1);
    for (int i = 0; i < FRAMES; i++) begin
      byte_q frame;
      frame = make_ethernet_frame(rng, rng.range(64, 300));
      send_frame(frame, frame.size());
    end
    begin
      byte_q short_frame;
      short_frame = make_ethernet_frame(rng, SHORT_LENGTH);
      send_frame(short_frame, SHORT_LENGTH);
    end
    wait_sys(COUNT_CYCLES);
    read_counters(after);
    foreach (expected[k]) expected[k] = 0;
    expected[TX_FRAMES] = FRAMES + 1;
    expected[TX_DROP_LENGTH] = 1;
    for (int k = 0; k < COUNTERS; k++) begin
      moved[k] = (after[k] - first[k]) & 64'hFFFF_FFFF;
      if (k == TX_CODEWORDS) begin
        if (moved[k] == 0) fail("TX_CODEWORDS did not move with the idle fill running");
      end else if (moved[k] != expected[k]) begin
        fail($sformatf("%s moved by %0d, not %0d", counter_name(k), moved[k], expected[k]));
      end
    end
    end_case($sformatf("TX_FRAMES +%0d, TX_DROP_LENGTH +%0d, TX_CODEWORDS +%0d, the rest unchanged", moved[TX_FRAMES],
                       moved[TX_DROP_LENGTH], moved[TX_CODEWORDS]));
  endtask

  initial begin : watchdog
    #(200_000.0);
    $display("[%0.1f ns] ERROR watchdog: the run did not finish within 200 us", $realtime);
    failed_cases++;
    finish_run(", watchdog");
  end

  initial begin : main
    longint unsigned counts[COUNTERS];
    #1;
    $display("power-up run, clk_sys period %0.3f ns", sys_period);

    repeat (RESET_CYCLES) @(posedge clk_sys);
    check_hold();
    @(posedge clk_sys);
    #(DRIVE);
    {rst_sys_n, rst_cfg_n, rst_tx_n, rst_rx_n} = 4'b1111;
    release_cycle = sys_cycles;
    released = 1;

    check_counters(counts);
    check_ports();
    check_registers();
    check_counting(counts);
    finish_run("");
  end

endmodule
