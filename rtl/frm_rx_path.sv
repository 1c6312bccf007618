// Receive path: modem receive port and buffer, delineation, descrambler,
// reassembly, packet buffer and egress
module frm_rx_path #(
  parameter int unsigned DESC_DEPTH = 32
) (
  input  logic        clk_sys,
  input  logic        sys_rst_n,
  input  logic        clk_rx,
  input  logic        rx_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // modem receive
  input  logic [31:0] mrx_data,
  input  logic        mrx_valid,
  input  logic        mrx_last,
  input  logic        mrx_bad,

  // packet out
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [10:0] m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // clock loss and quiesce
  input  logic        rx_clock_lost,
  output logic        rx_drained,
  input  logic        sys_quiesce_req,
  output logic        rx_quiet,
  output logic        rx_sync,

  // counter events
  output logic        cnt_codewords,
  output logic        cnt_bad_codewords,
  output logic        cnt_overflow,
  output logic        cnt_sync_loss,
  output logic        cnt_frames,
  output logic        cnt_drop_loss,
  output logic        cnt_drop_sync,
  output logic        cnt_drop_length,
  output logic        cnt_drop_fcs,
  output logic        cnt_drop_thec,
  output logic        cnt_drop_bad_codeword,
  output logic        cnt_drop_full
);

  // port to buffer
  logic        rx_active;
  logic        write_valid;
  logic [63:0] write_data;
  logic        desc_valid;
  logic [7:0]  desc_length;
  logic        desc_bad;
  logic [8:0]  desc_overflow;
  logic        buffer_full;
  logic        descriptor_full;

  // buffer to delineation
  logic        clear;
  logic        flush;
  logic        read_valid;
  logic [63:0] read_data;
  logic        read_bad;
  logic        delin_busy;
  logic        descramble_busy;

  // delineation to descrambler
  logic        delin_valid;
  logic [63:0] delin_data;
  logic [7:0]  delin_lanes;
  logic        delin_start;
  logic [2:0]  delin_start_lane;
  logic [15:0] delin_start_pli;
  logic        delin_start_bad;
  logic        delin_bad;
  logic        delin_hdr_check;
  logic        delin_hdr_ok;
  logic        delin_pending;

  // payload stream
  logic        pay_valid;
  logic [63:0] pay_data;
  logic [7:0]  pay_lanes;
  logic        pay_start;
  logic [2:0]  pay_start_lane;
  logic [15:0] pay_start_pli;
  logic        pay_start_bad;
  logic        pay_bad;
  logic        hdr_check;
  logic        hdr_ok;
  logic        pay_abort;
  logic        pay_abort_pending;

  // reassembly to packet buffer and egress
  logic        pkt_write_enable;
  logic [9:0]  pkt_write_address;
  logic [63:0] pkt_write_data;
  logic        pkt_read_enable;
  logic [9:0]  pkt_read_address;
  logic [63:0] pkt_read_data;
  logic [10:0] pkt_free_pointer;
  logic        frame_desc_valid;
  logic [9:0]  frame_desc_address;
  logic [10:0] frame_desc_length;
  logic        frame_desc_ready;

  frm_rx_port u_rx_port (
    .clk_rx          (clk_rx),
    .rx_rst_n        (rx_rst_n),
    .active          (rx_active),
    .mrx_data        (mrx_data),
    .mrx_valid       (mrx_valid),
    .mrx_last        (mrx_last),
    .mrx_bad         (mrx_bad),
    .buffer_full     (buffer_full),
    .descriptor_full (descriptor_full),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .desc_valid      (desc_valid),
    .desc_length     (desc_length),
    .desc_bad        (desc_bad),
    .desc_overflow   (desc_overflow)
  );

  frm_rx_buffer u_rx_buffer (
    .clk_rx            (clk_rx),
    .rx_rst_n          (rx_rst_n),
    .clk_sys           (clk_sys),
    .sys_rst_n         (sys_rst_n),
    .test_mode         (test_mode),
    .rx_active         (rx_active),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .desc_valid        (desc_valid),
    .desc_length       (desc_length),
    .desc_bad          (desc_bad),
    .desc_overflow     (desc_overflow),
    .buffer_full       (buffer_full),
    .descriptor_full   (descriptor_full),
    .rx_clock_lost     (rx_clock_lost),
    .downstream_busy   (delin_busy | descramble_busy),
    .rx_drained        (rx_drained),
    .clear             (clear),
    .flush             (flush),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .read_bad          (read_bad),
    .cnt_codewords     (cnt_codewords),
    .cnt_bad_codewords (cnt_bad_codewords),
    .cnt_overflow      (cnt_overflow)
  );

  frm_rx_delin u_rx_delin (
    .clk_sys        (clk_sys),
    .sys_rst_n      (sys_rst_n),
    .test_mode      (test_mode),
    .clear          (clear),
    .flush          (flush),
    .in_valid       (read_valid),
    .in_data        (read_data),
    .in_bad         (read_bad),
    .out_valid      (delin_valid),
    .out_data       (delin_data),
    .out_lanes      (delin_lanes),
    .out_start      (delin_start),
    .out_start_lane (delin_start_lane),
    .out_start_pli  (delin_start_pli),
    .out_start_bad  (delin_start_bad),
    .out_bad        (delin_bad),
    .out_hdr_check  (delin_hdr_check),
    .out_hdr_ok     (delin_hdr_ok),
    .out_pending    (delin_pending),
    .rx_sync        (rx_sync),
    .cnt_sync_loss  (cnt_sync_loss),
    .busy           (delin_busy)
  );

  frm_rx_descramble u_rx_descramble (
    .clk_sys           (clk_sys),
    .sys_rst_n         (sys_rst_n),
    .test_mode         (test_mode),
    .clear             (clear),
    .in_valid          (delin_valid),
    .in_data           (delin_data),
    .in_lanes          (delin_lanes),
    .in_start          (delin_start),
    .in_start_lane     (delin_start_lane),
    .in_start_pli      (delin_start_pli),
    .in_start_bad      (delin_start_bad),
    .in_bad            (delin_bad),
    .in_hdr_check      (delin_hdr_check),
    .in_hdr_ok         (delin_hdr_ok),
    .in_pending        (delin_pending),
    .pay_valid         (pay_valid),
    .pay_data          (pay_data),
    .pay_lanes         (pay_lanes),
    .pay_start         (pay_start),
    .pay_start_lane    (pay_start_lane),
    .pay_start_pli     (pay_start_pli),
    .pay_start_bad     (pay_start_bad),
    .pay_bad           (pay_bad),
    .hdr_check         (hdr_check),
    .hdr_ok            (hdr_ok),
    .pay_abort         (pay_abort),
    .pay_abort_pending (pay_abort_pending),
    .busy              (descramble_busy)
  );

  frm_rx_reasm #(.DESC_DEPTH(DESC_DEPTH)) u_rx_reasm (
    .clk_sys               (clk_sys),
    .sys_rst_n             (sys_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .pay_valid             (pay_valid),
    .pay_data              (pay_data),
    .pay_lanes             (pay_lanes),
    .pay_start             (pay_start),
    .pay_start_lane        (pay_start_lane),
    .pay_start_pli         (pay_start_pli),
    .pay_start_bad         (pay_start_bad),
    .pay_bad               (pay_bad),
    .hdr_check             (hdr_check),
    .hdr_ok                (hdr_ok),
    .pay_abort             (pay_abort),
    .pay_abort_pending     (pay_abort_pending),
    .pkt_write_enable      (pkt_write_enable),
    .pkt_write_address     (pkt_write_address),
    .pkt_write_data        (pkt_write_data),
    .pkt_free_pointer      (pkt_free_pointer),
    .desc_valid            (frame_desc_valid),
    .desc_address          (frame_desc_address),
    .desc_length           (frame_desc_length),
    .desc_ready            (frame_desc_ready),
    .cnt_drop_loss         (cnt_drop_loss),
    .cnt_drop_sync         (cnt_drop_sync),
    .cnt_drop_length       (cnt_drop_length),
    .cnt_drop_fcs          (cnt_drop_fcs),
    .cnt_drop_thec         (cnt_drop_thec),
    .cnt_drop_bad_codeword (cnt_drop_bad_codeword),
    .cnt_drop_full         (cnt_drop_full)
  );

  frm_pkt_buffer u_pkt_buffer (
    .clk_sys       (clk_sys),
    .write_enable  (pkt_write_enable),
    .write_address (pkt_write_address),
    .write_data    (pkt_write_data),
    .read_enable   (pkt_read_enable),
    .read_address  (pkt_read_address),
    .read_data     (pkt_read_data)
  );

  frm_rx_egress u_rx_egress (
    .clk_sys          (clk_sys),
    .sys_rst_n        (sys_rst_n),
    .test_mode        (test_mode),
    .desc_valid       (frame_desc_valid),
    .desc_address     (frame_desc_address),
    .desc_length      (frame_desc_length),
    .desc_ready       (frame_desc_ready),
    .pkt_read_enable  (pkt_read_enable),
    .pkt_read_address (pkt_read_address),
    .pkt_read_data    (pkt_read_data),
    .pkt_free_pointer (pkt_free_pointer),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .sys_quiesce_req  (sys_quiesce_req),
    .rx_quiet         (rx_quiet),
    .cnt_frames       (cnt_frames)
  );

endmodule
