// ===========================================================================
// mtt_slice_run.sv : stage U, run compare and select
// ===========================================================================

module mtt_slice_run
  import mtt_slice_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // Stage U
  input  logic              valid_u,
  input  pass_t             pass_u,
  input  logic [1:0]        first_bank_u,
  input  logic [3:0]        in_chunk_u,
  input  logic [3:0][127:0] run_word,

  // Stage A
  output logic              valid_a,
  output pass_t             pass_a,
  output logic [47:0]       base_a,
  output logic [20:0]       delta_a,
  output logic [21:0]       length_a,
  output logic              all_valid_a,
  output logic [6:0]        bitmap_row_a,
  output logic              hit_a,
  output logic              parity_bad_a
);

  logic [20:0]      chunk_offset;
  logic [3:0][1:0]  rank;
  logic [3:0]       parity_bad;
  logic [3:0]       hit;
  logic [3:0]       select;
  logic [3:0][20:0] delta;

  assign chunk_offset = pass_u.progress.offset[20:0];

  // Position of each bank's run in the chunk
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      rank[bank] = 2'(bank) - first_bank_u;
    end
  end

  // Per-bank checks
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic [20:0] start;
    logic [21:0] length;
    logic        below_start;
    logic [22:0] minuend;
    logic [22:0] start_term;
    logic [22:0] length_term;
    logic [22:0] partial_sum;
    logic [21:0] partial_carry;
    logic [22:0] end_difference;

    assign start  = run_word[bank][68:48];
    assign length = run_word[bank][90:69];

    assign parity_bad[bank] = ^run_word[bank];

    assign {below_start, delta[bank]} = {1'b0, chunk_offset} - {1'b0, start};

    // The end test (offset - start - length < 0) is summed in carry-save
    // form, so that only one carry chain follows the SRAM output.
    assign minuend        = {2'b00, chunk_offset};
    assign start_term     = ~{2'b00, start};
    assign length_term    = ~{1'b0, length};
    assign partial_sum    = minuend ^ start_term ^ length_term;
    assign partial_carry  = (minuend[21:0] & start_term[21:0])
                          | (minuend[21:0] & length_term[21:0])
                          | (start_term[21:0] & length_term[21:0]);
    assign end_difference = partial_sum + {partial_carry, 1'b1} + 23'd1;

    assign hit[bank] = in_chunk_u[bank] & ~below_start & ($signed(end_difference) < 0);
  end

  // Lowest run of the chunk that holds the offset
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      select[bank] = hit[bank];
      for (int other = 0; other < 4; other++) begin
        if (rank[other] < rank[bank]) begin
          select[bank] = select[bank] & ~hit[other];
        end
      end
    end
  end

  // Fields of the selected run
  logic [47:0] base;
  logic [20:0] offset_in_run;
  logic [21:0] length;
  logic        all_valid;
  logic [6:0]  bitmap_row;

  always_comb begin
    base          = '0;
    offset_in_run = '0;
    length        = '0;
    all_valid     = 1'b0;
    bitmap_row    = '0;
    for (int bank = 0; bank < 4; bank++) begin
      base          = base | (run_word[bank][47:0] & {48{select[bank]}});
      offset_in_run = offset_in_run | (delta[bank] & {21{select[bank]}});
      length        = length | (run_word[bank][90:69] & {22{select[bank]}});
      all_valid     = all_valid | (run_word[bank][91] & select[bank]);
      bitmap_row    = bitmap_row | (run_word[bank][98:92] & {7{select[bank]}});
    end
  end

  // Stage A registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= valid_u;
    end
  end

  always_ff @(posedge clk) begin
    pass_a       <= pass_u;
    base_a       <= base;
    delta_a      <= offset_in_run;
    length_a     <= length;
    all_valid_a  <= all_valid;
    bitmap_row_a <= bitmap_row;
    hit_a        <= |hit;
    parity_bad_a <= |(parity_bad & in_chunk_u);
  end

endmodule
