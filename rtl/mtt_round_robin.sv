// ===========================================================================
// mtt_round_robin.sv : round-robin arbiter, one-hot grant
// ===========================================================================

module mtt_round_robin #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  logic [N-1:0] last_grant;
  logic [N-1:0] after_last;
  logic [N-1:0] masked;

  // Requesters after the last grant come first
  assign after_last = ~(last_grant | (last_grant - 1'b1));
  assign masked     = request & after_last;

  always_comb begin
    if (masked != '0)
      grant = masked & (~masked + 1'b1);
    else
      grant = request & (~request + 1'b1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_grant <= {1'b1, {(N-1){1'b0}}};
    else if (request != '0)
      last_grant <= grant;
  end

endmodule
