// Delineation, descrambler and reassembly joined as in frm_rx_path, with each
// data output zeroed while its valid is low
module rx_frame_chain (
  input  logic        clk_sys,
  input  logic        sys_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        flush,
  input  logic        read_valid,
  input  logic [63:0] read_data,
  input  logic        read_bad,
  input  logic [10:0] pkt_free_pointer,
  input  logic        desc_ready,

  output logic        delin_busy,
  output logic        descramble_busy,
  output logic        rx_sync,
  output logic        cnt_sync_loss,
  output logic        pkt_write_enable,
  output logic [9:0]  pkt_write_address,
  output logic [63:0] pkt_write_data,
  output logic        desc_valid,
  output logic [9:0]  desc_address,
  output logic [10:0] desc_length,
  output logic        cnt_drop_loss,
  output logic        cnt_drop_sync,
  output logic        cnt_drop_length,
  output logic        cnt_drop_fcs,
  output logic        cnt_drop_thec,
  output logic        cnt_drop_bad_codeword,
  output logic        cnt_drop_full
);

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
  logic        write_enable;
  logic [9:0]  write_address;
  logic [63:0] write_data;
  logic        frame_valid;
  logic [9:0]  frame_address;
  logic [10:0] frame_length;

  frm_rx_delin u_rx_delin (
    .clk_sys        (clk_sys),
    .sys_rst_n      (sys_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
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
    .cnt_sync_loss  (cnt_sync_loss)
  );

  // delineation holds a word in any of its three stages
  assign delin_busy = u_rx_delin.cur_valid_q | u_rx_delin.b_valid_q | u_rx_delin.out_valid_q;

  frm_rx_descramble u_rx_descramble (
    .clk_sys           (clk_sys),
    .sys_rst_n         (sys_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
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

  frm_rx_reasm u_rx_reasm (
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
    .pkt_write_enable      (write_enable),
    .pkt_write_address     (write_address),
    .pkt_write_data        (write_data),
    .pkt_free_pointer      (pkt_free_pointer),
    .desc_valid            (frame_valid),
    .desc_address          (frame_address),
    .desc_length           (frame_length),
    .desc_ready            (desc_ready),
    .cnt_drop_loss         (cnt_drop_loss),
    .cnt_drop_sync         (cnt_drop_sync),
    .cnt_drop_length       (cnt_drop_length),
    .cnt_drop_fcs          (cnt_drop_fcs),
    .cnt_drop_thec         (cnt_drop_thec),
    .cnt_drop_bad_codeword (cnt_drop_bad_codeword),
    .cnt_drop_full         (cnt_drop_full)
  );

  // the packet buffer takes a write only with its enable
  assign pkt_write_enable = write_enable;
  assign pkt_write_address = write_enable ? write_address : '0;
  assign pkt_write_data = write_enable ? write_data : '0;

  // the egress reads a descriptor only while one is offered
  assign desc_valid = frame_valid;
  assign desc_address = frame_valid ? frame_address : '0;
  assign desc_length = frame_valid ? frame_length : '0;

endmodule
