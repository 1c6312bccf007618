// GFP frame mapper and demapper of one microwave carrier. Transmit wraps
// Ethernet frames from s_axis in GFP-F, scrambles and packs them into codeword
// payloads for the FEC encoder; receive finds the GFP headers in decoded
// payloads, rebuilds the frames and sends the good ones out on m_axis.
module eyrie_frm (
  // clocks
  input  logic        clk_sys,
  input  logic        clk_tx,
  input  logic        clk_rx,
  input  logic        scan_clk,

  // resets
  input  logic        rst_sys_n,
  input  logic        rst_cfg_n,
  input  logic        rst_tx_n,
  input  logic        rst_rx_n,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // packet in
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [10:0] s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // packet out
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [10:0] m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // modem transmit
  output logic [31:0] mtx_data,
  output logic        mtx_valid,
  input  logic        mtx_ready,
  output logic        mtx_last,
  output logic [3:0]  mtx_profile,
  input  logic        mtx_stop_req,
  output logic        mtx_stop_ack,

  // modem receive
  input  logic [31:0] mrx_data,
  input  logic        mrx_valid,
  input  logic        mrx_last,
  input  logic        mrx_bad,

  // control
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        cfg_phase
);

  import frm_pkg::*;

  // receive descriptor queue entries
  localparam int unsigned RX_DESC_DEPTH = 64;

  // clock roots and domain resets
  logic clk_sys_root;
  logic clk_cfg_root;
  logic clk_tx_root;
  logic clk_rx_root;
  logic sys_rst_n;
  logic cfg_rst_n;
  logic cfg_sys_rst_n;
  logic tx_rst_n;
  logic tx_port_rst_n;
  logic rx_rst_n;

  // clock status and stop handshakes
  logic tx_clock_active;
  logic rx_clock_active;
  logic rx_clock_lost;
  logic rx_drained;
  logic tx_stopped;

  // register file to datapath
  logic [3:0] tx_profile_index;
  logic [7:0] tx_profile_words;
  logic       soft_reset_sys;
  logic       soft_reset_tx;
  logic       soft_reset_rx;
  logic       sys_quiesce_req;
  logic       tx_quiet;
  logic       rx_quiet;
  logic       tx_held;
  logic       rx_sync;

  // counter increments, clk_sys
  logic [COUNTERS-1:0] counter_event;
  logic [6:0]          tx_flush_frames;

  // register access
  logic        reg_write;
  logic [11:0] reg_write_address;
  logic [31:0] reg_write_data;
  logic [3:0]  reg_write_strobe;
  logic        reg_write_error;
  logic        reg_read;
  logic [11:0] reg_read_address;
  logic [31:0] reg_read_data;
  logic        reg_read_error;

  // scan chains are stitched after placement
  assign scan_out = '0;

  frm_clkrst u_clkrst (
    .clk_sys         (clk_sys),
    .clk_tx          (clk_tx),
    .clk_rx          (clk_rx),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .rst_sys_n       (rst_sys_n),
    .rst_cfg_n       (rst_cfg_n),
    .rst_tx_n        (rst_tx_n),
    .rst_rx_n        (rst_rx_n),
    .soft_reset_sys  (soft_reset_sys),
    .soft_reset_tx   (soft_reset_tx),
    .soft_reset_rx   (soft_reset_rx),
    .tx_stop_ack     (mtx_stop_ack),
    .rx_drained      (rx_drained),
    .clk_sys_root    (clk_sys_root),
    .clk_cfg_root    (clk_cfg_root),
    .clk_tx_root     (clk_tx_root),
    .clk_rx_root     (clk_rx_root),
    .sys_rst_n       (sys_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_sys_rst_n   (cfg_sys_rst_n),
    .tx_rst_n        (tx_rst_n),
    .tx_port_rst_n   (tx_port_rst_n),
    .rx_rst_n        (rx_rst_n),
    .tx_clock_active (tx_clock_active),
    .rx_clock_active (rx_clock_active),
    .rx_clock_lost   (rx_clock_lost),
    .tx_stopped      (tx_stopped),
    .cfg_phase       (cfg_phase)
  );

  frm_cfg_axil u_cfg_axil (
    .clk               (clk_cfg_root),
    .rst_n             (cfg_rst_n),
    .awaddr            (cfg_awaddr),
    .awvalid           (cfg_awvalid),
    .awready           (cfg_awready),
    .wdata             (cfg_wdata),
    .wstrb             (cfg_wstrb),
    .wvalid            (cfg_wvalid),
    .wready            (cfg_wready),
    .bresp             (cfg_bresp),
    .bvalid            (cfg_bvalid),
    .bready            (cfg_bready),
    .araddr            (cfg_araddr),
    .arvalid           (cfg_arvalid),
    .arready           (cfg_arready),
    .rdata             (cfg_rdata),
    .rresp             (cfg_rresp),
    .rvalid            (cfg_rvalid),
    .rready            (cfg_rready),
    .reg_write         (reg_write),
    .reg_write_address (reg_write_address),
    .reg_write_data    (reg_write_data),
    .reg_write_strobe  (reg_write_strobe),
    .reg_write_error   (reg_write_error),
    .reg_read          (reg_read),
    .reg_read_address  (reg_read_address),
    .reg_read_data     (reg_read_data),
    .reg_read_error    (reg_read_error)
  );

  frm_regs u_regs (
    .clk_cfg           (clk_cfg_root),
    .cfg_rst_n         (cfg_rst_n),
    .clk_sys           (clk_sys_root),
    .sys_rst_n         (sys_rst_n),
    .cfg_sys_rst_n     (cfg_sys_rst_n),
    .cfg_phase         (cfg_phase),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .reg_write         (reg_write),
    .reg_write_address (reg_write_address),
    .reg_write_data    (reg_write_data),
    .reg_write_strobe  (reg_write_strobe),
    .reg_write_error   (reg_write_error),
    .reg_read          (reg_read),
    .reg_read_address  (reg_read_address),
    .reg_read_data     (reg_read_data),
    .reg_read_error    (reg_read_error),
    .tx_profile_index  (tx_profile_index),
    .tx_profile_words  (tx_profile_words),
    .soft_reset_sys    (soft_reset_sys),
    .soft_reset_tx     (soft_reset_tx),
    .soft_reset_rx     (soft_reset_rx),
    .sys_quiesce_req   (sys_quiesce_req),
    .tx_quiet          (tx_quiet),
    .rx_quiet          (rx_quiet),
    .counter_event     (counter_event),
    .tx_flush_frames   (tx_flush_frames),
    .rx_sync           (rx_sync),
    .tx_held           (tx_held),
    .tx_stopped        (tx_stopped),
    .tx_clock_active   (tx_clock_active),
    .rx_clock_active   (rx_clock_active)
  );

  frm_tx_path u_tx (
    .clk_sys          (clk_sys_root),
    .sys_rst_n        (sys_rst_n),
    .clk_tx           (clk_tx_root),
    .tx_rst_n         (tx_rst_n),
    .tx_port_rst_n    (tx_port_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .mtx_data         (mtx_data),
    .mtx_valid        (mtx_valid),
    .mtx_ready        (mtx_ready),
    .mtx_last         (mtx_last),
    .mtx_profile      (mtx_profile),
    .mtx_stop_req     (mtx_stop_req),
    .mtx_stop_ack     (mtx_stop_ack),
    .tx_profile_index (tx_profile_index),
    .tx_profile_words (tx_profile_words),
    .sys_quiesce_req  (sys_quiesce_req),
    .tx_quiet         (tx_quiet),
    .tx_held          (tx_held),
    .cnt_frames       (counter_event[CNT_TX_FRAMES]),
    .cnt_codewords    (counter_event[CNT_TX_CODEWORDS]),
    .cnt_drop_length  (counter_event[CNT_TX_DROP_LENGTH]),
    .cnt_drop_flush   (counter_event[CNT_TX_DROP_FLUSH]),
    .flush_frames     (tx_flush_frames)
  );

  frm_rx_path #(.DESC_DEPTH(RX_DESC_DEPTH)) u_rx (
    .clk_sys               (clk_sys_root),
    .sys_rst_n             (sys_rst_n),
    .clk_rx                (clk_rx_root),
    .rx_rst_n              (rx_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .mrx_data              (mrx_data),
    .mrx_valid             (mrx_valid),
    .mrx_last              (mrx_last),
    .mrx_bad               (mrx_bad),
    .m_axis_tdata          (m_axis_tdata),
    .m_axis_tkeep          (m_axis_tkeep),
    .m_axis_tlast          (m_axis_tlast),
    .m_axis_tuser          (m_axis_tuser),
    .m_axis_tvalid         (m_axis_tvalid),
    .m_axis_tready         (m_axis_tready),
    .rx_clock_lost         (rx_clock_lost),
    .rx_drained            (rx_drained),
    .sys_quiesce_req       (sys_quiesce_req),
    .rx_quiet              (rx_quiet),
    .rx_sync               (rx_sync),
    .cnt_codewords         (counter_event[CNT_RX_CODEWORDS]),
    .cnt_bad_codewords     (counter_event[CNT_RX_BAD_CODEWORDS]),
    .cnt_overflow          (counter_event[CNT_RX_OVERFLOW]),
    .cnt_sync_loss         (counter_event[CNT_RX_SYNC_LOSS]),
    .cnt_frames            (counter_event[CNT_RX_FRAMES]),
    .cnt_drop_loss         (counter_event[CNT_RX_DROP_LOSS]),
    .cnt_drop_sync         (counter_event[CNT_RX_DROP_SYNC]),
    .cnt_drop_length       (counter_event[CNT_RX_DROP_LENGTH]),
    .cnt_drop_fcs          (counter_event[CNT_RX_DROP_FCS]),
    .cnt_drop_thec         (counter_event[CNT_RX_DROP_THEC]),
    .cnt_drop_bad_codeword (counter_event[CNT_RX_DROP_BAD_CODEWORD]),
    .cnt_drop_full         (counter_event[CNT_RX_DROP_FULL])
  );

endmodule
