// ===========================================================================
// mtt_slice_validity.sv : stage V, page bit and burst length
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

  // The pass in V ends its request in stage S
  output logic              ending_v,

  // Stage S
  output logic              valid_s,
  output pass_t             pass_s,
  output logic [47:0]       host_s,
  output logic [9:0]        length_s,
  output logic              fits_s,
  output logic              check_s,
  output logic              parity_bad_s,
  output logic              page_valid_s
);

  localparam logic [9:0] MAX_BURST = 10'd512;

  // Validity row
  logic [255:0] row;

  assign row = bank_v ? validity_word[1] : validity_word[0];

  // Limits clamped to one burst
  logic [15:0] remaining;
  logic        remaining_large;
  logic [9:0]  remaining_limit;
  logic [9:0]  run_limit;
  logic [9:0]  page_limit;

  assign remaining       = pass_v.progress.remaining;
  assign remaining_large = (|remaining[15:10]) | (remaining[9] & |remaining[8:0]);
  assign remaining_limit = remaining_large ? MAX_BURST : remaining[9:0];
  assign run_limit       = (|run_left_v[21:9]) ? MAX_BURST : run_left_v[9:0];
  assign page_limit      = (|page_left_v[12:9]) ? MAX_BURST : page_left_v[9:0];

  // Least of the limits, compared in parallel
  logic remaining_first;
  logic run_first;
  logic page_first;

  assign remaining_first = (remaining_limit <= run_limit) & (remaining_limit <= page_limit);
  assign run_first       = ~(remaining_limit <= run_limit) & (run_limit <= page_limit);
  assign page_first      = ~remaining_first & ~run_first;
  assign ending_v        = valid_v & remaining_first & ~remaining_large;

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
    length_s     <= (remaining_limit & {10{remaining_first}})
                  | (run_limit & {10{run_first}})
                  | (page_limit & {10{page_first}});
    fits_s       <= remaining_first & ~remaining_large;
    check_s      <= check_v;
    parity_bad_s <= ^row;
    page_valid_s <= row[column_v];
  end

endmodule
