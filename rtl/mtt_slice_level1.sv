// ===========================================================================
// mtt_slice_level1.sv : stage L, level-1 entry and run addresses
// ===========================================================================

module mtt_slice_level1
  import mtt_pkg::*;
  import mtt_slice_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // Stage L
  input  logic             valid_l,
  input  pass_t            pass_l,
  input  logic             bank_l,
  input  logic [1:0][63:0] level1_word,

  // Run table port
  input  logic             clear_active,
  input  logic [3:0]       clear_run_data,
  input  logic [7:0]       clear_address,
  input  logic             run_update,
  input  logic [9:0]       run_update_index,
  input  logic [127:0]     run_update_word,
  output logic [3:0]       run_enable,
  output logic [3:0]       run_write,
  output logic [3:0][7:0]  run_address,
  output logic [127:0]     run_write_data,

  // Stage U
  output logic             valid_u,
  output pass_t            pass_u,
  output logic [1:0]       first_bank_u,
  output logic [3:0]       in_chunk_u
);

  // Level-1 entry
  logic [63:0] word;
  logic        parity_bad;
  logic [9:0]  first_run;
  logic [2:0]  count;

  assign word       = bank_l ? level1_word[1] : level1_word[0];
  assign parity_bad = ^word;
  assign first_run  = word[9:0];
  assign count      = word[12:10];

  pass_t checked;

  always_comb begin
    checked = pass_l;
    if ((pass_l.status == STATUS_OK) & parity_bad) begin
      checked.status = STATUS_PARITY;
    end
  end

  // Run k of the chunk is first run + k, in bank (first run + k) mod 4
  logic [3:0]      in_chunk;
  logic [3:0][7:0] row;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      in_chunk[bank] = {1'b0, 2'(bank) - first_run[1:0]} < count;
      row[bank]      = first_run[9:2] + 8'(2'(bank) < first_run[1:0]);
    end
  end

  // Run table port
  logic [1:0] update_bank;

  assign update_bank    = run_update_index[1:0];
  // Each quarter of the write data is cleared by its own copy of the
  // clear register.
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      run_write_data[quarter*32 +: 32] = clear_run_data[quarter] ? 32'd0
                                                                 : run_update_word[quarter*32 +: 32];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      run_enable[bank] = clear_active
                       | (run_update & (update_bank == 2'(bank)))
                       | (valid_l & in_chunk[bank]);
      run_write[bank]  = clear_active | (run_update & (update_bank == 2'(bank)));
      if (clear_active) begin
        run_address[bank] = clear_address;
      end else if (run_update) begin
        run_address[bank] = run_update_index[9:2];
      end else begin
        run_address[bank] = row[bank];
      end
    end
  end

  // Stage U registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_u <= 1'b0;
    end else begin
      valid_u <= valid_l;
    end
  end

  always_ff @(posedge clk) begin
    pass_u       <= checked;
    first_bank_u <= first_run[1:0];
    in_chunk_u   <= in_chunk;
  end

endmodule
