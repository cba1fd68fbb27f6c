// ===========================================================================
// mtt_reset_state.sv : reset synchroniser with a synchronised state copy
// ===========================================================================

module mtt_reset_state (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n,
  output logic state_rst_n
);

  logic first_stage;
  logic caught_n;
  logic state_first_stage;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      sync_rst_n  <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      sync_rst_n  <= first_stage;
    end
  end

  // State copy
  // caught_n catches a reset of any length, but falls at any time, so two
  // more stages take both of its edges to logic that reads the state.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n)
      caught_n <= 1'b0;
    else
      caught_n <= 1'b1;
  end

  always_ff @(posedge clk) begin
    state_first_stage <= caught_n;
    state_rst_n       <= state_first_stage;
  end

endmodule
