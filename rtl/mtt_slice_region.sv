// ===========================================================================
// mtt_slice_region.sv : stage R, region checks and level-1 address
// ===========================================================================

module mtt_slice_region
  import mtt_pkg::*;
  import mtt_slice_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // Stage R
  input  logic         valid_r,
  input  pass_t        pass_r,
  input  logic [23:0]  key_tag_r,
  input  logic [127:0] region_word,

  // Level-1 table port
  input  logic         clear_active,
  input  logic [7:0]   clear_address,
  input  logic         level1_update,
  input  logic [8:0]   level1_update_index,
  input  logic [63:0]  level1_update_word,
  output logic [1:0]   level1_enable,
  output logic [1:0]   level1_write,
  output logic [7:0]   level1_address,
  output logic [63:0]  level1_write_data,

  // Stage L
  output logic         valid_l,
  output pass_t        pass_l,
  output logic         bank_l
);

  // End of the request, summed while the region word is read
  logic [32:0] request_end;

  assign request_end = {1'b0, pass_r.progress.offset} + 33'(pass_r.progress.remaining);

  // Region descriptor checks
  logic       parity_bad;
  logic       present;
  logic       permitted;
  logic       in_bounds;
  logic [8:0] chunk;

  assign parity_bad = ^region_word;
  assign present    = region_word[0] & (region_word[24:1] == key_tag_r);
  assign permitted  = pass_r.write ? region_word[67] : region_word[66];
  assign in_bounds  = request_end <= {1'b0, region_word[65:34]};
  assign chunk      = region_word[33:25] + pass_r.progress.offset[29:21];

  pass_t checked;

  always_comb begin
    checked = pass_r;
    if (pass_r.status == STATUS_OK) begin
      if (parity_bad) begin
        checked.status = STATUS_PARITY;
      end else if (~present) begin
        checked.status = STATUS_REGION_MISS;
      end else if (~permitted) begin
        checked.status = STATUS_ACCESS;
      end else if (~in_bounds) begin
        checked.status = STATUS_BOUNDS;
      end
    end
  end

  // Level-1 table port
  logic update_bank;

  assign update_bank = level1_update_index[0];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      level1_enable[bank] = clear_active
                          | (level1_update & (update_bank == 1'(bank)))
                          | (valid_r & (chunk[0] == 1'(bank)));
      level1_write[bank]  = clear_active | (level1_update & (update_bank == 1'(bank)));
    end
  end

  assign level1_write_data = clear_active ? 64'd0 : level1_update_word;

  always_comb begin
    if (clear_active) begin
      level1_address = clear_address;
    end else if (level1_update) begin
      level1_address = level1_update_index[8:1];
    end else begin
      level1_address = chunk[8:1];
    end
  end

  // Stage L registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_l <= 1'b0;
    end else begin
      valid_l <= valid_r;
    end
  end

  always_ff @(posedge clk) begin
    pass_l <= checked;
    bank_l <= chunk[0];
  end

endmodule
