// Clock edges that each clock gate lets through
module frm_gate_count (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  longint unsigned cycles = 0;
  longint unsigned open = 0;

  // the gate's latch holds the enable from before the edge, as read here
  always @(posedge clk) begin
    cycles++;
    if (enable | scan_en) open++;
  end

  final $display("GATE %m %0d %0d", open, cycles);

endmodule

bind frm_clock_gate frm_gate_count u_count (.clk(clk), .enable(enable), .scan_en(scan_en));
