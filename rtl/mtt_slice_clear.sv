// ===========================================================================
// mtt_slice_clear.sv : table clear after reset
// ===========================================================================

module mtt_slice_clear (
  input  logic       clk,
  input  logic       reset,
  output logic       clear_active,
  output logic [3:0] clear_run_data,
  output logic       clear_validity,
  output logic [7:0] clear_address,
  output logic       tables_ready
);

  // Every row of every bank in parallel; the 64-row banks stop early.
  // clear_run_data holds four copies of clear_active, one for each 32-bit
  // quarter of the run banks' shared write data: driven by one register,
  // that net of 128 loads missed setup by 15.6 ps in the routed slice.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active  <= 1'b1;
      clear_run_data <= 4'hf;
      clear_address <= '0;
      tables_ready  <= 1'b0;
    end else if (clear_active) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == 8'd255) begin
        clear_active <= 1'b0;
        clear_run_data <= 4'h0;
        tables_ready <= 1'b1;
      end
    end
  end

  assign clear_validity = clear_active & (clear_address[7:6] == 2'd0);

endmodule
