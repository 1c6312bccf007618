// Modem receive port on clk_rx. Pairs of 32-bit words become 64-bit buffer
// words, and each mrx_last closes a codeword with a descriptor of its stored
// length, its bad flag and the overflow events since the last descriptor. A
// codeword of the wrong length, one cut by a full buffer and the one after a
// codeword that could not be stored at all are marked bad.
module frm_rx_port (
  input  logic        clk_rx,
  input  logic        rx_rst_n,
  input  logic        active,

  input  logic [31:0] mrx_data,
  input  logic        mrx_valid,
  input  logic        mrx_last,
  input  logic        mrx_bad,

  input  logic        buffer_full,
  input  logic        descriptor_full,

  output logic        write_valid,
  output logic [63:0] write_data,
  output logic        desc_valid,
  output logic [7:0]  desc_length,
  output logic        desc_bad,
  output logic [8:0]  desc_overflow
);

  import frm_pkg::*;

  logic        half_q;
  logic [31:0] low_q;
  logic        open_q;
  logic [7:0]  count_q;
  logic        skip_q;
  logic        overflow_q;
  logic        long_q;
  logic        gap_q;
  logic [8:0]  discards_q;

  // this word
  logic        take;
  logic        complete;
  logic        dropping;
  logic        too_long;
  logic        write;
  logic        skip_next;
  logic        overflow_next;
  logic        long_next;
  logic [7:0]  stored;
  logic        stored_any;
  logic        length_ok;

  assign take = mrx_valid & active;
  assign complete = half_q | mrx_last;

  // a codeword that starts while the descriptor FIFO is full is dropped whole
  assign dropping = skip_q | (!open_q & descriptor_full);
  assign too_long = count_q == 8'(CODEWORD_WORDS_MAX);
  assign write = complete & !dropping & !too_long & !buffer_full;

  assign skip_next = dropping | (complete & (too_long | buffer_full));
  assign overflow_next = overflow_q | (!open_q & descriptor_full) | (complete & !dropping & !too_long & buffer_full);
  assign long_next = long_q | (complete & !dropping & too_long);

  // descriptor at mrx_last
  assign stored = count_q + 8'(write);
  assign stored_any = stored != '0;
  assign length_ok = half_q & (stored >= 8'(CODEWORD_WORDS_MIN)) & !long_next;

  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      half_q <= 1'b0;
      open_q <= 1'b0;
      count_q <= '0;
      skip_q <= 1'b0;
      overflow_q <= 1'b0;
      long_q <= 1'b0;
      gap_q <= 1'b0;
      discards_q <= '0;
    end else if (!active) begin
      half_q <= 1'b0;
      open_q <= 1'b0;
      count_q <= '0;
      skip_q <= 1'b0;
      overflow_q <= 1'b0;
      long_q <= 1'b0;
      gap_q <= 1'b0;
      discards_q <= '0;
    end else if (mrx_valid) begin
      half_q <= !complete;
      open_q <= !mrx_last;
      if (mrx_last) begin
        count_q <= '0;
        skip_q <= 1'b0;
        overflow_q <= 1'b0;
        long_q <= 1'b0;
        gap_q <= !stored_any;
        discards_q <= stored_any ? 9'd0 : discards_q + 9'd1;
      end else begin
        count_q <= stored;
        skip_q <= skip_next;
        overflow_q <= overflow_next;
        long_q <= long_next;
      end
    end
  end

  always_ff @(posedge clk_rx) begin
    if (mrx_valid) begin
      low_q <= mrx_data;
    end
  end

  // buffer write and descriptor
  logic        write_valid_q;
  logic [63:0] write_data_q;
  logic        desc_valid_q;
  logic [7:0]  desc_length_q;
  logic        desc_bad_q;
  logic [8:0]  desc_overflow_q;

  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_valid_q <= 1'b0;
      desc_valid_q <= 1'b0;
    end else begin
      write_valid_q <= take & write;
      desc_valid_q <= take & mrx_last & stored_any;
    end
  end

  // an odd last word goes out with zero in its upper half
  always_ff @(posedge clk_rx) begin
    write_data_q <= {half_q ? mrx_data : 32'h0, half_q ? low_q : mrx_data};
    desc_length_q <= stored;
    desc_bad_q <= mrx_bad | overflow_next | !length_ok | gap_q;
    desc_overflow_q <= discards_q + 9'(overflow_next);
  end

  assign write_valid = write_valid_q;
  assign write_data = write_data_q;
  assign desc_valid = desc_valid_q;
  assign desc_length = desc_length_q;
  assign desc_bad = desc_bad_q;
  assign desc_overflow = desc_overflow_q;

endmodule
