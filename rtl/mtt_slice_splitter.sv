// ===========================================================================
// mtt_slice_splitter.sv : stage S, burst and context writeback
// ===========================================================================

module mtt_slice_splitter
  import mtt_pkg::*;
  import mtt_slice_pkg::*;
(
  // Stage S
  input  logic                valid_s,
  input  pass_t               pass_s,
  input  logic [47:0]         host_s,
  input  logic [9:0]          length_s,
  input  logic                fits_s,
  input  logic                check_s,
  input  logic                parity_bad_s,
  input  logic                page_valid_s,

  // Burst towards the output queue
  output logic                burst_valid,
  output queued_burst_t       burst,

  // Context writeback
  output logic                writeback_valid,
  output logic                writeback_last,
  output logic [CONTEXTS-1:0] writeback_select,
  output progress_t           writeback_progress,

  // Events
  output logic                good_burst,
  output logic                error_burst,
  output logic                parity_error
);

  progress_t progress;

  assign progress = pass_s.progress;

  // Final status
  logic [3:0] status;
  logic       error;
  logic       last;

  always_comb begin
    status = pass_s.status;
    if (status == STATUS_OK) begin
      if (check_s & parity_bad_s) begin
        status = STATUS_PARITY;
      end else if (check_s & ~page_valid_s) begin
        status = STATUS_INVALID_PAGE;
      end
    end
  end

  assign error = status != STATUS_OK;
  assign last  = error | fits_s;

  // Burst fields
  always_comb begin
    burst                                  = '0;
    burst.destination                      = pass_s.source;
    burst.burst[BST_ADDR_LSB +: 48]        = error ? 48'd0 : host_s;
    burst.burst[BST_LENGTH_LSB +: 10]      = error ? 10'd0 : length_s;
    burst.burst[BST_TAG_LSB +: 12]         = pass_s.tag;
    burst.burst[BST_STATUS_LSB +: 4]       = status;
    burst.burst[BST_LAST_BIT]              = last;
    burst.burst[BST_WRITE_BIT]             = pass_s.write;
    burst.burst[BST_SLICE_LSB +: 3]        = pass_s.slice;
    burst.burst[BST_POS_LSB +: 16]         = progress.position;
  end

  assign burst_valid = valid_s;

  // Context writeback
  always_comb begin
    for (int entry = 0; entry < CONTEXTS; entry++) begin
      writeback_select[entry] = valid_s & (pass_s.context_id == CONTEXT_BITS'(entry));
    end
  end

  assign writeback_valid              = valid_s;
  assign writeback_last               = last;
  assign writeback_progress.offset    = progress.offset + 32'(length_s);
  assign writeback_progress.remaining = progress.remaining - 16'(length_s);
  assign writeback_progress.position  = progress.position + 16'(length_s);

  // Events
  assign good_burst   = valid_s & ~error;
  assign error_burst  = valid_s & error;
  assign parity_error = valid_s & (status == STATUS_PARITY);

endmodule
