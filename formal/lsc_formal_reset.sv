// The block starts in reset, as it does at power-up.
module lsc_formal_reset (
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

bind lsc lsc_formal_reset u_formal_reset (
  .clk   (clk),
  .rst_n (rst_n)
);
