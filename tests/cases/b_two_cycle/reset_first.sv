// Formal harness of the two-cycle proof: the reset is asserted in the first
// cycle, as at power-up, and free after it
module reset_first (
  input logic clk,
  input logic rst_n
);
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end
endmodule

bind core_ctrl reset_first u_reset_first (.clk(clk), .rst_n(rst_n));
