// ===========================================================================
// mtt_slice_clear.sv : table clear after reset
// ===========================================================================

module mtt_slice_clear (
  input  logic       clk,
  input  logic       reset,
  output logic       clear_active,
  output logic       clear_validity,
  output logic [7:0] clear_address,
  output logic       tables_ready
);

  // Every row of every bank in parallel; the 64-row banks stop early
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active  <= 1'b1;
      clear_address <= '0;
      tables_ready  <= 1'b0;
    end else if (clear_active) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == 8'd255) begin
        clear_active <= 1'b0;
        tables_ready <= 1'b1;
      end
    end
  end

  assign clear_validity = clear_active & (clear_address[7:6] == 2'd0);

endmodule
