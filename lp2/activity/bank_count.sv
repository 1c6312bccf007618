// Cycles of a clock in which a register bank changes
module frm_bank_count #(
  parameter string NAME = "",
  parameter int unsigned WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] value
);

  longint unsigned cycles = 0;
  longint unsigned changes = 0;
  logic [WIDTH-1:0] last;

  // An edge sees the value from before it, so each change is counted one
  // edge late, which leaves the total as it is.
  always @(posedge clk) begin
    if (cycles > 0 && value !== last) changes++;
    last = value;
    cycles++;
  end

  final $display("BANK %s %0d %0d %0d", NAME, WIDTH, changes, cycles);

endmodule
