// ===========================================================================
// mtt_req_arbiter.sv : slice request arbiter and lane launch
// ===========================================================================

module mtt_req_arbiter
  import mtt_pkg::*;
#(
  parameter logic [2:0] SLICE = 3'd0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Skid buffer heads
  input  logic [ENGINES-1:0]                   head_valid,
  input  logic [ENGINES-1:0][2:0]              head_slice,
  input  logic [ENGINES-1:0][REQ_RSVD_LSB:0]   head_data,
  output logic [ENGINES-1:0]                   grant,

  // Lane to the landing FIFO
  input  logic                                 credit_return,
  output logic                                 lane_valid,
  output logic [REQ_RSVD_LSB:0]                lane_data,
  output logic [2:0]                           lane_src
);

  localparam int CREDIT_W = 4;

  logic [ENGINES-1:0]    request;
  logic [CREDIT_W-1:0]   credit_count;
  logic                  credit_received;
  logic                  launch;
  logic [REQ_RSVD_LSB:0] selected_data;
  logic [2:0]            selected_src;

  // Requests for this slice
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      request[e] = head_valid[e] && head_slice[e] == SLICE && credit_count != '0;
    end
  end

  mtt_round_robin #(
    .N (ENGINES)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (grant)
  );

  assign launch = grant != '0;

  // Credits
  // The returned credit is registered at this end before it is counted,
  // because its lane crosses the spine in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_received <= 1'b0;
      credit_count    <= CREDIT_W'(REQ_FIFO_DEPTH);
    end else begin
      credit_received <= credit_return;
      credit_count    <= credit_count - CREDIT_W'(launch) + CREDIT_W'(credit_received);
    end
  end

  // Selected head
  always_comb begin
    selected_data = '0;
    selected_src  = 3'd0;
    for (int e = 0; e < ENGINES; e++) begin
      selected_data = selected_data | (head_data[e] & {(REQ_RSVD_LSB+1){grant[e]}});
      selected_src  = selected_src | (3'(e) & {3{grant[e]}});
    end
  end

  // Launch register
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_valid <= 1'b0;
    else
      lane_valid <= launch;
  end

  always_ff @(posedge clk) begin
    lane_data <= selected_data;
    lane_src  <= selected_src;
  end

endmodule
