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

  // Carry into bit "position" of a 24-bit sum with carry in, by a
  // parallel prefix over generate and transmit, so that each compare
  // needs no full adder
  function automatic logic carry_into(input logic [23:0] first,
                                      input logic [23:0] second,
                                      input int          position);
    logic [23:0] generated;
    logic [23:0] transmitted;
    generated    = first & second;
    transmitted  = first | second;
    generated[0] = generated[0] | transmitted[0];
    for (int shift = 1; shift < 24; shift = shift * 2) begin
      generated   = generated | (transmitted & (generated << shift));
      transmitted = transmitted & (transmitted << shift);
    end
    return generated[position-1];
  endfunction

  // Per-bank checks
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic [20:0] start;
    logic [21:0] length;
    logic [23:0] offset_term;
    logic [23:0] start_term;
    logic [23:0] length_term;
    logic [23:0] partial_sum;
    logic [23:0] partial_carry;
    logic        from_start;
    logic        before_end;

    assign start  = run_word[bank][68:48];
    assign length = run_word[bank][90:69];

    assign parity_bad[bank] = ^run_word[bank];
    assign delta[bank]      = chunk_offset - start;

    // Offset at or above the start: offset - start leaves a carry
    assign offset_term   = {3'b000, chunk_offset};
    assign start_term    = ~{3'b000, start};
    assign from_start    = carry_into(offset_term, start_term, 24);

    // Offset below the end: offset - start - length is negative. The
    // three terms are reduced to two in carry-save form first.
    assign length_term   = ~{2'b00, length};
    assign partial_sum   = offset_term ^ start_term ^ length_term;
    assign partial_carry = {(offset_term[22:0] & start_term[22:0])
                          | (offset_term[22:0] & length_term[22:0])
                          | (start_term[22:0] & length_term[22:0]), 1'b1};
    assign before_end    = partial_sum[23] ^ partial_carry[23] ^ carry_into(partial_sum, partial_carry, 23);

    assign hit[bank] = in_chunk_u[bank] & from_start & before_end;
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
  logic [47:0] selected_base;
  logic [20:0] selected_delta;
  logic [21:0] selected_length;
  logic        selected_all_valid;
  logic [6:0]  selected_bitmap_row;

  always_comb begin
    selected_base       = '0;
    selected_delta      = '0;
    selected_length     = '0;
    selected_all_valid  = 1'b0;
    selected_bitmap_row = '0;
    for (int bank = 0; bank < 4; bank++) begin
      selected_base       = selected_base | (run_word[bank][47:0] & {48{select[bank]}});
      selected_delta      = selected_delta | (delta[bank] & {21{select[bank]}});
      selected_length     = selected_length | (run_word[bank][90:69] & {22{select[bank]}});
      selected_all_valid  = selected_all_valid | (run_word[bank][91] & select[bank]);
      selected_bitmap_row = selected_bitmap_row | (run_word[bank][98:92] & {7{select[bank]}});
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
    base_a       <= selected_base;
    delta_a      <= selected_delta;
    length_a     <= selected_length;
    all_valid_a  <= selected_all_valid;
    bitmap_row_a <= selected_bitmap_row;
    hit_a        <= |hit;
    parity_bad_a <= |(parity_bad & in_chunk_u);
  end

endmodule
