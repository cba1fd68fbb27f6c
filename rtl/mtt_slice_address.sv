// ===========================================================================
// mtt_slice_address.sv : stage A, host address and validity row
// ===========================================================================

module mtt_slice_address
  import mtt_pkg::*;
  import mtt_slice_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // Stage A
  input  logic         valid_a,
  input  pass_t        pass_a,
  input  logic [47:0]  base_a,
  input  logic [20:0]  delta_a,
  input  logic [21:0]  length_a,
  input  logic         all_valid_a,
  input  logic [6:0]   bitmap_row_a,
  input  logic         hit_a,
  input  logic         parity_bad_a,

  // Validity table port
  input  logic         clear_active,
  input  logic [5:0]   clear_address,
  input  logic         validity_update,
  input  logic [6:0]   validity_update_index,
  input  logic [255:0] validity_update_row,
  output logic [1:0]   validity_enable,
  output logic [1:0]   validity_write,
  output logic [5:0]   validity_address,
  output logic [255:0] validity_write_data,

  // Stage V
  output logic         valid_v,
  output pass_t        pass_v,
  output logic [47:0]  host_v,
  output logic [21:0]  run_left_v,
  output logic [12:0]  page_left_v,
  output logic [7:0]   column_v,
  output logic         bank_v,
  output logic         check_v
);

  // Run checks
  pass_t checked;

  always_comb begin
    checked = pass_a;
    if (pass_a.status == STATUS_OK) begin
      if (parity_bad_a) begin
        checked.status = STATUS_PARITY;
      end else if (~hit_a) begin
        checked.status = STATUS_UNMAPPED;
      end
    end
  end

  // Host address and page of the run
  logic [47:0] host;
  logic [21:0] page_offset;
  logic [9:0]  page;

  assign host        = base_a + 48'(delta_a);
  assign page_offset = 22'(base_a[11:0]) + 22'(delta_a);
  assign page        = page_offset[21:12];

  // Bit of the page: column page mod 255 of row bitmap row + page div 255.
  // The three candidate rows are summed while the page is found.
  logic [1:0] wraps;
  logic [7:0] column;
  logic [6:0] row_once;
  logic [6:0] row_twice;
  logic [6:0] row;
  logic       check;

  always_comb begin
    if (page >= 10'd510) begin
      wraps = 2'd2;
    end else if (page >= 10'd255) begin
      wraps = 2'd1;
    end else begin
      wraps = 2'd0;
    end
  end

  assign row_once  = bitmap_row_a + 7'd1;
  assign row_twice = bitmap_row_a + 7'd2;
  assign column    = page[7:0] + 8'(wraps);
  assign check     = (checked.status == STATUS_OK) & ~all_valid_a;

  always_comb begin
    case (wraps)
      2'd1:    row = row_once;
      2'd2:    row = row_twice;
      default: row = bitmap_row_a;
    endcase
  end

  // Validity table port
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      validity_enable[bank] = clear_active
                            | (validity_update & (validity_update_index[6] == 1'(bank)))
                            | (valid_a & check & (row[6] == 1'(bank)));
      validity_write[bank]  = clear_active | (validity_update & (validity_update_index[6] == 1'(bank)));
    end
  end

  assign validity_write_data = clear_active ? 256'd0 : validity_update_row;

  always_comb begin
    if (clear_active) begin
      validity_address = clear_address;
    end else if (validity_update) begin
      validity_address = validity_update_index[5:0];
    end else begin
      validity_address = row[5:0];
    end
  end

  // Stage V registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_v <= 1'b0;
    end else begin
      valid_v <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    pass_v      <= checked;
    host_v      <= host;
    run_left_v  <= length_a - 22'(delta_a);
    page_left_v <= 13'd4096 - 13'(page_offset[11:0]);
    column_v    <= column;
    bank_v      <= row[6];
    check_v     <= check;
  end

endmodule
