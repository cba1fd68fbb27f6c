// ===========================================================================
// mtt_bst_arbiter.sv : engine burst arbiter over the landing FIFOs
// ===========================================================================

module mtt_bst_arbiter
  import mtt_pkg::*;
#(
  parameter logic [2:0] ENGINE = 3'd0
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Landing FIFO heads
  input  logic [SLICES-1:0]            head_valid,
  input  logic [SLICES-1:0][2:0]       head_dst,
  input  logic [SLICES-1:0][BST_LANE_W-1:0] head_data,
  output logic [SLICES-1:0]            grant,

  // Output skid buffer
  input  logic                         out_ready,
  output logic                         out_valid,
  output logic [BST_LANE_W-1:0]        out_data
);

  logic [SLICES-1:0] request;

  // Heads for this engine
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      request[s] = head_valid[s] && head_dst[s] == ENGINE && out_ready;
    end
  end

  mtt_round_robin #(
    .N (SLICES)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (grant)
  );

  // Selected head
  always_comb begin
    out_valid = grant != '0;
    out_data  = '0;
    for (int s = 0; s < SLICES; s++) begin
      out_data = out_data | (head_data[s] & {BST_LANE_W{grant[s]}});
    end
  end

endmodule
