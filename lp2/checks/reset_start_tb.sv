`timescale 1ns / 1ps

// Every counter and gated bank with a reset reads its reset value after a
// reset held from power-up
module reset_start_tb;
  import frm_pkg::*;

  localparam realtime SYS_PERIOD = 12.0;
  localparam realtime TX_PERIOD = 20.0;
  localparam realtime RX_PERIOD = 20.0;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime DRIVE = 1.0;
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 100;
  localparam int ACCESS_LIMIT = 64;

  logic clk_sys = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_rx = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // A reset that is low from power-up has no falling edge in two states, so
  // a gated bank is cleared only through clock edges that its gate lets by.
  logic rst_sys_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic rst_rx_n = 1'b0;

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

  // The modem clocks start at odd offsets, away from the clk_sys edges.
  initial forever #(SYS_PERIOD / 2) clk_sys = ~clk_sys;
  initial begin
    #3.1;
    forever #(TX_PERIOD / 2) clk_tx = ~clk_tx;
  end
  initial begin
    #7.3;
    forever #(RX_PERIOD / 2) clk_rx = ~clk_rx;
  end
  initial begin
    #1.7;
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // Control port
  // A clk_sys edge is a clk_cfg edge when cfg_phase was high in the cycle
  // before it. The port is sampled in the middle of that cycle and driven
  // just after the edge.
  logic       awready_seen;
  logic       wready_seen;
  logic       bvalid_seen;
  logic [1:0] bresp_seen;
  logic       arready_seen;
  logic       rvalid_seen;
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
        if (bresp_seen !== RESP_OKAY) fail($sformatf("write of %08h to %03h answered %b", data, address, bresp_seen));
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
        if (rresp_seen !== RESP_OKAY) fail($sformatf("read of %03h answered %b", address, rresp_seen));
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

  // Gated banks with a reset, read inside the design at the end of the
  // reset, before the idle fill starts to move the transmit side
  int banks_checked = 0;

  function automatic void expect_zero(string name, logic [63:0] value);
    banks_checked++;
    if (value !== '0) fail($sformatf("%s is %0h at the end of reset, not zero", name, value));
  endfunction

  task automatic check_banks();
    for (int k = 0; k < COUNTERS; k++) expect_zero($sformatf("count_q[%0d]", k), 64'(dut.u_regs.count_q[k]));
    expect_zero("encapsulator history_q", 64'(dut.u_tx.u_tx_encap.history_q));
    expect_zero("mapper remaining_q", 64'(dut.u_tx.u_tx_mapper.remaining_q));
    expect_zero("receive buffer remaining_q", 64'(dut.u_rx.u_rx_buffer.remaining_q));
    expect_zero("delineation skip_q", 64'(dut.u_rx.u_rx_delin.skip_q));
    expect_zero("descrambler history_q", 64'(dut.u_rx.u_rx_descramble.history_q));
    expect_zero("reassembly frame_words_q", 64'(dut.u_rx.u_rx_reasm.frame_words_q));
    expect_zero("egress remaining_q", 64'(dut.u_rx.u_rx_egress.remaining_q));
    expect_zero("egress read_length_q", 64'(dut.u_rx.u_rx_egress.read_length_q));
    expect_zero("egress out_keep_q", 64'(dut.u_rx.u_rx_egress.out_keep_q));
    expect_zero("egress out_user_q", 64'(dut.u_rx.u_rx_egress.out_user_q));
  endtask

  // Run
  initial begin
    logic [31:0] value;
    int counters_read;
    int profiles_read;

    repeat (RESET_CYCLES) @(posedge clk_sys);
    #(DRIVE);
    if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is not low in reset");
    if (mtx_valid !== 1'b0) fail("mtx_valid is not low in reset");
    if (mtx_stop_ack !== 1'b0) fail("mtx_stop_ack is not low in reset");
    check_banks();
    {rst_sys_n, rst_cfg_n, rst_tx_n, rst_rx_n} = 4'b1111;
    repeat (SETTLE_CYCLES) @(posedge clk_sys);

    // Counters through the snapshot. TX_CODEWORDS counts the idle fill's
    // codewords from the release on, and the others have no event yet.
    cfg_write(ADDR_CTRL, 32'h1 << 8, 4'b0010);
    repeat (4) @(posedge clk_sys);
    counters_read = 0;
    for (int k = 0; k < COUNTERS; k++) begin
      cfg_read(ADDR_COUNTER_BASE + 12'(4 * k), value);
      counters_read++;
      if (k != CNT_TX_CODEWORDS && value !== 32'h0) fail($sformatf("counter %0d reads %0d after reset", k, value));
    end
    if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is high with nothing received");

    // profile table and the low registers
    profiles_read = 0;
    for (int i = 0; i < PROFILES; i++) begin
      int unsigned expected;
      expected = CODEWORD_WORDS_MIN * (i + 1) < CODEWORD_WORDS_MAX ? CODEWORD_WORDS_MIN * (i + 1) : CODEWORD_WORDS_MAX;
      cfg_read(ADDR_PROFILE_BASE + 12'(4 * i), value);
      profiles_read++;
      if (value !== 32'(expected)) fail($sformatf("PROFILE[%0d] reads %0d after reset, not %0d", i, value, expected));
    end
    cfg_read(ADDR_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08h", value));
    cfg_read(ADDR_CTRL, value);
    if (value !== 32'h0) fail($sformatf("CTRL reads %08h after reset", value));
    cfg_read(ADDR_TX_PROFILE, value);
    if (value !== 32'h0) fail($sformatf("TX_PROFILE reads %08h after reset", value));

    $display("RESET START %0d counters, %0d profiles and %0d gated banks read", counters_read, profiles_read,
             banks_checked);
    if (errors == 0 && counters_read == COUNTERS && profiles_read == PROFILES) begin
      $display("RESET START PASS");
    end else begin
      $error("RESET START FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(200000 * SYS_PERIOD);
    $error("RESET START FAIL: out of time");
    $finish;
  end

endmodule
