`timescale 1ns / 1ps

// Modem clock gaps around the loss timeout, and the loss reset that follows them
module loss_gap_tb;

  localparam realtime GUARD = 0.05;
  localparam realtime DRIVE = 1.0;

  // The modem clocks rise on odd picoseconds and keep even periods and gaps,
  // while clk_sys edges fall on even ones, so no modem edge meets a clk_sys
  // edge and a change at a clk_sys edge is never taken for one at a modem edge.
  localparam realtime TX_START = 3.301;
  localparam realtime RX_START = 7.703;
  localparam int PERIODS_PS [2] = '{27_694, 20_152};

  localparam int RESET_CYCLES = 40;
  localparam int SETUP_LIMIT = 4000;
  localparam int STOP_LIMIT = 2000;
  localparam int RECOVER_LIMIT = 4000;
  localparam int RECOVER_CODEWORDS = 2;
  localparam int SHOWN_PER_CASE = 3;

  localparam int FIRST_TENTHS = 170;
  localparam int LAST_TENTHS = 209;
  localparam int LONG_TENTHS = 250;
  localparam int LONG_GAP_PS = 3_000_000;
  localparam int KNOWN_GAP_PS = 213_400;

  // The clk_rx loss reset waits for the receive buffer's drain, which ends 10
  // to 40 clk_sys cycles after the declaration, by how much of the cut
  // codeword was written. After gaps of 22 to 40 cycles it often ends once
  // clk_rx has returned but before the monitor has seen it running again, so
  // the receive side runs those gaps as well.
  localparam int DRAIN_FIRST_CYCLES = 22;
  localparam int DRAIN_LAST_CYCLES = 40;

  localparam int CASES = 2 * 2 * (LAST_TENTHS - FIRST_TENTHS + 3) + 1 + 2 * (DRAIN_LAST_CYCLES - DRAIN_FIRST_CYCLES);

  localparam int RX_WORDS = 60;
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
  // Findings are listed with $display and the run ends in one $fatal, so
  // that every case runs under Verilator too.

  string case_name = "";
  bit case_open = 0;
  int case_faults = 0;
  string case_first = "";
  int cases_run = 0;
  int cases_failed = 0;
  int stray_faults = 0;

  function automatic void fault(string text);
    string line;
    line = $sformatf("[%0.3f ns] %s", $realtime, text);
    if (case_open) begin
      case_faults++;
      if (case_faults == 1) case_first = line;
      if (case_faults <= SHOWN_PER_CASE) $display("%s: %s", case_name, line);
    end else begin
      stray_faults++;
      $display("outside every case: %s", line);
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
      $display("case %s: FAIL %s; %0d findings (%s)", case_name, case_first, case_faults, measured);
    end
  endtask

  function automatic string level_change(logic value);
    if (value === 1'b1) return "rose";
    if (value === 1'b0) return "fell";
    return "went unknown";
  endfunction

  // clk_sys

  event sys_pre;
  realtime sys_rise_time = 0.0;

  initial begin : sys_clock
    real requested;
    if ($value$plusargs("period_ns=%f", requested)) sys_period = requested;
    forever begin
      #(sys_period / 2.0 - GUARD);
      -> sys_pre;
      #(GUARD);
      sys_rise_time = $realtime;
      clk_sys = 1'b1;
      #(sys_period / 2.0);
      clk_sys = 1'b0;
    end
  end

  task automatic wait_sys(int cycles);
    repeat (cycles) @(posedge clk_sys);
    #(DRIVE);
  endtask

  function automatic int gap_from_tenths(int tenths);
    int gap_ps;
    gap_ps = tenths * int'(sys_period * 1000.0) / 10;
    return gap_ps + gap_ps % 2;
  endfunction

  // clk_tx and the encoder
  // The clock runs from each rising edge until the edge after which a gap is
  // asked for. It counts as stopped from the time its next edge was due to
  // the return edge, which runs it again.

  int tx_period_ps = PERIODS_PS[0];
  realtime tx_rise_time = 0.0;
  bit tx_running = 0;
  int tx_return_edges = 0;
  bit tx_gap_request = 0;
  int tx_gap_ps = 0;
  int tx_stop_half = 0;
  bit tx_gap_done = 0;
  realtime tx_stop_phase = 0.0;
  realtime tx_return_time = 0.0;

  int tx_halves = 0;
  int tx_codeword_halves = 0;
  int tx_codewords = 0;

  // the half taken at this edge, as the encoder sees it just before
  function automatic bit tx_take();
    if (mtx_valid !== 1'b1 || mtx_ready !== 1'b1) return 0;
    tx_halves++;
    if (mtx_last === 1'b1) begin
      tx_codeword_halves = tx_halves;
      tx_halves = 0;
      tx_codewords++;
      return 0;
    end
    return tx_gap_request && tx_halves == tx_stop_half;
  endfunction

  initial begin : tx_clock
    bit stop;
    int period_ps;
    #(TX_START);
    forever begin
      stop = tx_take();
      period_ps = tx_period_ps;
      tx_rise_time = $realtime;
      tx_running = 1'b1;
      tx_return_edges++;
      if (stop) begin
        tx_gap_request = 0;
        tx_stop_phase = $realtime - sys_rise_time;
      end
      clk_tx = 1'b1;
      #(period_ps / 2 / 1000.0);
      clk_tx = 1'b0;
      #((period_ps - period_ps / 2) / 1000.0);
      if (stop) begin
        tx_running = 1'b0;
        #((tx_gap_ps - period_ps) / 1000.0);
        tx_return_time = $realtime;
        tx_return_edges = 0;
        tx_gap_done = 1;
      end
    end
  end

  // clk_rx and the decoder: codewords of idle words, one word a cycle

  int rx_period_ps = PERIODS_PS[0];
  realtime rx_rise_time = 0.0;
  bit rx_running = 0;
  int rx_return_edges = 0;
  bit rx_gap_request = 0;
  int rx_gap_ps = 0;
  int rx_stop_word = 0;
  bit rx_gap_done = 0;
  realtime rx_stop_phase = 0.0;
  realtime rx_return_time = 0.0;
  int rx_word_shown = -1;

  initial begin : rx_clock
    bit stop;
    int period_ps;
    #(RX_START);
    forever begin
      stop = rx_gap_request && mrx_valid === 1'b1 && rx_word_shown == rx_stop_word;
      period_ps = rx_period_ps;
      rx_rise_time = $realtime;
      rx_running = 1'b1;
      rx_return_edges++;
      if (stop) begin
        rx_gap_request = 0;
        rx_stop_phase = $realtime - sys_rise_time;
      end
      clk_rx = 1'b1;
      #(period_ps / 2 / 1000.0);
      clk_rx = 1'b0;
      #((period_ps - period_ps / 2) / 1000.0);
      if (stop) begin
        rx_running = 1'b0;
        #((rx_gap_ps - period_ps) / 1000.0);
        rx_return_time = $realtime;
        rx_return_edges = 0;
        rx_gap_done = 1;
      end
    end
  end

  initial begin : mrx_source
    forever begin
      for (int word = 0; word < RX_WORDS; word++) begin
        @(posedge clk_rx);
        #(DRIVE);
        mrx_valid = 1'b1;
        mrx_data = IDLE_WORD;
        mrx_last = word == RX_WORDS - 1;
        rx_word_shown = word;
      end
    end
  end

  // codewords that the clk_sys side of the receive buffer starts to read
  int rx_codewords = 0;

  always @(posedge clk_sys) if (dut.u_rx.u_rx_buffer.cnt_codewords === 1'b1) rx_codewords++;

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

  // clk_tx port and reset, on clk_tx edges alone while clk_tx runs

  bit checks_on = 0;

  bit tx_loss_seen = 0;
  realtime tx_loss_time = 0.0;
  bit tx_loss_running = 0;
  int tx_loss_edges = 0;
  bit tx_reset_seen = 0;
  string tx_reset_text = "";
  int tx_release_codewords = 0;

  function automatic void tx_changed(string name, string how);
    if (!checks_on || !tx_running || $realtime == tx_rise_time) return;
    if (tx_gap_done)
      fault($sformatf("%s %s %0.3f ns after clk_tx edge %0d after the return", name, how, $realtime - tx_rise_time, tx_return_edges));
    else
      fault($sformatf("%s %s %0.3f ns after a clk_tx edge", name, how, $realtime - tx_rise_time));
  endfunction

  always @(mtx_valid) tx_changed("mtx_valid", level_change(mtx_valid));
  always @(mtx_last) tx_changed("mtx_last", level_change(mtx_last));
  always @(mtx_stop_ack) tx_changed("mtx_stop_ack", level_change(mtx_stop_ack));
  always @(mtx_data) tx_changed("mtx_data", "changed");
  always @(mtx_profile) tx_changed("mtx_profile", "changed");

  always @(negedge dut.u_clkrst.tx_clock_active) begin
    if (case_open && !tx_loss_seen) begin
      tx_loss_seen = 1;
      tx_loss_time = $realtime;
      tx_loss_running = tx_running && tx_gap_done;
      tx_loss_edges = tx_return_edges;
    end
  end

  // A loss declared after the return passes a two-flop synchronizer on
  // clk_tx, so the reset asserts at the second or third edge after it.
  always @(dut.u_clkrst.tx_rst_n) begin : tx_reset_watch
    int edges;
    tx_changed("tx_rst_n", level_change(dut.u_clkrst.tx_rst_n));
    if (dut.u_clkrst.tx_rst_n === 1'b1) tx_release_codewords = tx_codewords;
    if (dut.u_clkrst.tx_rst_n === 1'b0 && case_open && !tx_reset_seen) begin
      tx_reset_seen = 1;
      if (!tx_gap_done) begin
        tx_reset_text = tx_running ? "tx_rst_n fell before the stop" : "tx_rst_n fell during the stop";
      end else begin
        tx_reset_text = $sformatf("tx_rst_n fell %s clk_tx edge %0d after the return",
                                  $realtime == tx_rise_time ? "at" : "after", tx_return_edges);
        if (tx_loss_seen && tx_loss_running && $realtime == tx_rise_time) begin
          edges = tx_return_edges - tx_loss_edges;
          if (edges < 2 || edges > 3)
            fault($sformatf("tx_rst_n fell at clk_tx edge %0d after the loss was declared, not the second or third", edges));
        end
      end
    end
  end

  // clk_rx reset, on clk_rx edges alone while clk_rx runs

  bit rx_loss_seen = 0;
  realtime rx_loss_time = 0.0;
  bit rx_reset_seen = 0;
  string rx_reset_text = "";
  int rx_release_codewords = 0;

  function automatic void rx_changed(string name, string how);
    if (!checks_on || !rx_running || $realtime == rx_rise_time) return;
    if (rx_gap_done)
      fault($sformatf("%s %s %0.3f ns after clk_rx edge %0d after the return", name, how, $realtime - rx_rise_time, rx_return_edges));
    else
      fault($sformatf("%s %s %0.3f ns after a clk_rx edge", name, how, $realtime - rx_rise_time));
  endfunction

  always @(negedge dut.u_clkrst.rx_clock_active) begin
    if (case_open && !rx_loss_seen) begin
      rx_loss_seen = 1;
      rx_loss_time = $realtime;
    end
  end

  always @(dut.u_clkrst.rx_rst_n) begin
    rx_changed("rx_rst_n", level_change(dut.u_clkrst.rx_rst_n));
    if (dut.u_clkrst.rx_rst_n === 1'b1) rx_release_codewords = rx_codewords;
    if (dut.u_clkrst.rx_rst_n === 1'b0 && case_open && !rx_reset_seen) begin
      rx_reset_seen = 1;
      if (!rx_gap_done)
        rx_reset_text = rx_running ? "rx_rst_n fell before the stop" : "rx_rst_n fell during the stop";
      else
        rx_reset_text = $sformatf("rx_rst_n fell %s clk_rx edge %0d after the return",
                                  $realtime == rx_rise_time ? "at" : "after", rx_return_edges);
    end
  end

  // cases

  function automatic string loss_text(bit seen, realtime declared, realtime returned);
    if (!seen) return "no loss declared";
    if (declared < returned) return $sformatf("loss declared %0.3f ns before the return", returned - declared);
    return $sformatf("loss declared %0.3f ns after the return", declared - returned);
  endfunction

  function automatic bit tx_recovered();
    return dut.u_clkrst.tx_clock_active === 1'b1 && dut.u_clkrst.tx_rst_n === 1'b1 &&
           tx_codewords - tx_release_codewords >= RECOVER_CODEWORDS;
  endfunction

  function automatic bit rx_recovered();
    return dut.u_clkrst.rx_clock_active === 1'b1 && dut.u_clkrst.rx_rst_n === 1'b1 &&
           rx_codewords - rx_release_codewords >= RECOVER_CODEWORDS;
  endfunction

  // clk_tx stops after the edge that takes half stop_half of a codeword
  task automatic tx_case(string name, int gap_ps, int index);
    int cycles;
    begin_case(name);
    tx_loss_seen = 0;
    tx_reset_seen = 0;
    tx_reset_text = "no tx_rst_n fall";
    tx_gap_done = 0;
    tx_gap_ps = gap_ps;
    tx_stop_half = 4 + (index * 7) % (tx_codeword_halves - 8);
    tx_gap_request = 1;

    cycles = 0;
    while (!tx_gap_done && cycles < STOP_LIMIT) begin
      @(posedge clk_sys);
      cycles++;
    end

    if (!tx_gap_done) begin
      tx_gap_request = 0;
      fault($sformatf("no codeword reached half %0d on mtx within %0d clk_sys cycles", tx_stop_half, STOP_LIMIT));
    end else begin
      cycles = 0;
      while (!(tx_reset_seen && tx_recovered()) && cycles < RECOVER_LIMIT) begin
        @(posedge clk_sys);
        cycles++;
      end
      if (!tx_loss_seen) fault($sformatf("no clk_tx loss declared for a gap of %0.3f ns", gap_ps / 1000.0));
      if (!tx_reset_seen) fault("the loss did not reset the clk_tx domain");
      else if (!tx_recovered()) fault($sformatf("codewords did not resume on mtx within %0d clk_sys cycles", RECOVER_LIMIT));
    end

    end_case($sformatf("gap %0.3f ns, stop at half %0d, %0.3f ns after a clk_sys edge, %s, %s",
                       gap_ps / 1000.0, tx_stop_half, tx_stop_phase,
                       loss_text(tx_loss_seen, tx_loss_time, tx_return_time), tx_reset_text));
    tx_gap_done = 0;
  endtask

  // clk_rx stops after the edge that takes word stop_word of a codeword
  task automatic rx_case(string name, int gap_ps, int index);
    int cycles;
    begin_case(name);
    rx_loss_seen = 0;
    rx_reset_seen = 0;
    rx_reset_text = "no rx_rst_n fall";
    rx_gap_done = 0;
    rx_gap_ps = gap_ps;
    rx_stop_word = 4 + (index * 7) % (RX_WORDS - 8);
    rx_gap_request = 1;

    cycles = 0;
    while (!rx_gap_done && cycles < STOP_LIMIT) begin
      @(posedge clk_sys);
      cycles++;
    end

    if (!rx_gap_done) begin
      rx_gap_request = 0;
      fault($sformatf("mrx did not reach word %0d within %0d clk_sys cycles", rx_stop_word, STOP_LIMIT));
    end else begin
      cycles = 0;
      while (!(rx_reset_seen && rx_recovered()) && cycles < RECOVER_LIMIT) begin
        @(posedge clk_sys);
        cycles++;
      end
      if (!rx_loss_seen) fault($sformatf("no clk_rx loss declared for a gap of %0.3f ns", gap_ps / 1000.0));
      if (!rx_reset_seen) fault("the loss did not reset the clk_rx domain");
      else if (!rx_recovered()) fault($sformatf("codewords from mrx were not read again within %0d clk_sys cycles", RECOVER_LIMIT));
    end

    end_case($sformatf("gap %0.3f ns, stop at word %0d, %0.3f ns after a clk_sys edge, %s, %s",
                       gap_ps / 1000.0, rx_stop_word, rx_stop_phase,
                       loss_text(rx_loss_seen, rx_loss_time, rx_return_time), rx_reset_text));
    rx_gap_done = 0;
  endtask

  // run

  initial begin : run
    int unsigned seed;
    int cycles;
    int index;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #1;
    $display("loss gap run, clk_sys period %0.3f ns, seed %0d", sys_period, seed);

    rst_sys_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_rx_n = 1'b0;
    wait_sys(RESET_CYCLES);
    rst_sys_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_rx_n = 1'b1;

    // codewords flowing both ways
    cycles = 0;
    while (!(tx_recovered() && rx_recovered()) && cycles < SETUP_LIMIT) begin
      @(posedge clk_sys);
      cycles++;
    end
    if (!(tx_recovered() && rx_recovered()) || tx_codeword_halves < 16)
      $fatal(1, "RESETS FAIL: codewords did not flow after reset (%0d sent on mtx, the last of %0d halves, %0d read from mrx)",
             tx_codewords, tx_codeword_halves, rx_codewords);
    $display("codewords of %0d halves on mtx and %0d words on mrx", tx_codeword_halves, RX_WORDS);
    checks_on = 1;

    index = 0;
    for (int p = 0; p < 2; p++) begin
      tx_period_ps = PERIODS_PS[p];
      for (int tenths = FIRST_TENTHS; tenths <= LAST_TENTHS; tenths++)
        tx_case($sformatf("tx_%0d_gap%0d_%0d", PERIODS_PS[p], tenths / 10, tenths % 10), gap_from_tenths(tenths), index++);
      tx_case($sformatf("tx_%0d_gap%0d_0", PERIODS_PS[p], LONG_TENTHS / 10), gap_from_tenths(LONG_TENTHS), index++);
      tx_case($sformatf("tx_%0d_gap3us", PERIODS_PS[p]), LONG_GAP_PS, index++);
    end

    // the gap that failed on release 2.1 before the mend
    tx_period_ps = PERIODS_PS[0];
    tx_case($sformatf("tx_%0d_gap213_4ns", PERIODS_PS[0]), KNOWN_GAP_PS, index++);

    index = 0;
    for (int p = 0; p < 2; p++) begin
      rx_period_ps = PERIODS_PS[p];
      for (int tenths = FIRST_TENTHS; tenths <= LAST_TENTHS; tenths++)
        rx_case($sformatf("rx_%0d_gap%0d_%0d", PERIODS_PS[p], tenths / 10, tenths % 10), gap_from_tenths(tenths), index++);
      rx_case($sformatf("rx_%0d_gap%0d_0", PERIODS_PS[p], LONG_TENTHS / 10), gap_from_tenths(LONG_TENTHS), index++);
      rx_case($sformatf("rx_%0d_gap3us", PERIODS_PS[p]), LONG_GAP_PS, index++);
    end

    for (int p = 0; p < 2; p++) begin
      rx_period_ps = PERIODS_PS[p];
      for (int gap_cycles = DRAIN_FIRST_CYCLES; gap_cycles <= DRAIN_LAST_CYCLES; gap_cycles++) begin
        if (10 * gap_cycles == LONG_TENTHS) continue;
        rx_case($sformatf("rx_%0d_gap%0d_0", PERIODS_PS[p], gap_cycles), gap_from_tenths(10 * gap_cycles), index++);
      end
    end

    if (cases_failed == 0 && stray_faults == 0 && cases_run == CASES) begin
      $display("RESETS PASS");
      $finish;
    end
    $display("RESETS FAIL: %0d of %0d cases failed, %0d findings outside cases", cases_failed, cases_run, stray_faults);
    $fatal(1, "RESETS FAIL: %0d of %0d cases failed", cases_failed, cases_run);
  end

  initial begin : watchdog
    #10ms;
    $fatal(1, "RESETS FAIL: out of time in case %s", case_name);
  end

endmodule
