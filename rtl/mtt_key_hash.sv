// ===========================================================================
// mtt_key_hash.sv : slice of a region key
// ===========================================================================

module mtt_key_hash (
  input  logic [23:0] key,
  output logic [2:0]  slice
);

  always_comb begin
    slice = 3'd0;
    for (int group = 0; group < 8; group++) begin
      slice = slice ^ key[3*group +: 3];
    end
  end

endmodule
