// ===========================================================================
// mtt_port_flop.sv : port flop with asynchronous clear
// ===========================================================================

module mtt_port_flop (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n)
      q <= 1'b0;
    else
      q <= d;
  end

endmodule
