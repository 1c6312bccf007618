// Packet buffer and egress joined as in frm_rx_path, with the frame's fields
// on m_axis zeroed while m_axis_tvalid is low
module rx_egress_chain (
  input  logic        clk_sys,
  input  logic        sys_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        desc_valid,
  input  logic [9:0]  desc_address,
  input  logic [10:0] desc_length,
  input  logic        m_axis_tready,
  input  logic        sys_quiesce_req,

  output logic        desc_ready,
  output logic [10:0] pkt_free_pointer,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [10:0] m_axis_tuser,
  output logic        m_axis_tvalid,
  output logic        rx_quiet,
  output logic        cnt_frames
);

  logic        read_enable;
  logic [9:0]  read_address;
  logic [63:0] read_data;
  logic        data_load;
  logic [63:0] tdata;
  logic [7:0]  tkeep;
  logic        tlast;
  logic [10:0] tuser;

  frm_pkt_buffer u_pkt_buffer (
    .clk_sys       (clk_sys),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .data_load     (data_load),
    .read_data     (read_data)
  );

  frm_rx_egress u_rx_egress (
    .clk_sys          (clk_sys),
    .sys_rst_n        (sys_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_address     (desc_address),
    .desc_length      (desc_length),
    .desc_ready       (desc_ready),
    .pkt_read_enable  (read_enable),
    .pkt_read_address (read_address),
    .pkt_read_data    (read_data),
    .pkt_data_load    (data_load),
    .pkt_free_pointer (pkt_free_pointer),
    .m_axis_tdata     (tdata),
    .m_axis_tkeep     (tkeep),
    .m_axis_tlast     (tlast),
    .m_axis_tuser     (tuser),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .sys_quiesce_req  (sys_quiesce_req),
    .rx_quiet         (rx_quiet),
    .cnt_frames       (cnt_frames)
  );

  assign m_axis_tdata = m_axis_tvalid ? tdata : '0;
  assign m_axis_tkeep = m_axis_tvalid ? tkeep : '0;
  assign m_axis_tlast = m_axis_tvalid & tlast;
  assign m_axis_tuser = m_axis_tvalid ? tuser : '0;

endmodule
