// ===========================================================================
// mtt_slice_validity.sv : stage V, validity row and page bit
// ===========================================================================

module mtt_slice_validity
  import mtt_slice_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // Stage V
  input  logic              valid_v,
  input  pass_t             pass_v,
  input  logic [47:0]       host_v,
  input  logic [21:0]       run_left_v,
  input  logic [12:0]       page_left_v,
  input  logic [7:0]        column_v,
  input  logic              bank_v,
  input  logic              check_v,
  input  logic [1:0][255:0] validity_word,

  // Stage S
  output logic              valid_s,
  output pass_t             pass_s,
  output logic [47:0]       host_s,
  output logic [21:0]       run_left_s,
  output logic [12:0]       page_left_s,
  output logic              check_s,
  output logic              parity_bad_s,
  output logic              page_valid_s
);

  logic [255:0] row;

  assign row = bank_v ? validity_word[1] : validity_word[0];

  // Stage S registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s <= 1'b0;
    end else begin
      valid_s <= valid_v;
    end
  end

  always_ff @(posedge clk) begin
    pass_s       <= pass_v;
    host_s       <= host_v;
    run_left_s   <= run_left_v;
    page_left_s  <= page_left_v;
    check_s      <= check_v;
    parity_bad_s <= ^row;
    page_valid_s <= row[column_v];
  end

endmodule
