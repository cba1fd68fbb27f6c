// ===========================================================================
// mtt_slice_context.sv : context table, gated flop array
// ===========================================================================

module mtt_slice_context
  import mtt_pkg::*;
  import mtt_slice_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  // Allocation of a new request
  input  logic [CONTEXTS-1:0] alloc_write,
  input  request_t            alloc_request,
  input  progress_t           alloc_progress,

  // Writeback from stage S
  input  logic [CONTEXTS-1:0] writeback_write,
  input  progress_t           writeback_progress,

  // Read at stage I
  input  logic [CONTEXTS-1:0] read_select,
  output request_t            read_request,
  output progress_t           read_progress
);

  request_t  selected_request [CONTEXTS];
  progress_t selected_progress [CONTEXTS];

  // Entries
  for (genvar entry = 0; entry < CONTEXTS; entry++) begin : gen_entry
    logic      request_clock;
    logic      progress_clock;
    request_t  request;
    progress_t progress;

    mtt_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (alloc_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (request_clock)
    );

    mtt_clock_gate u_progress_gate (
      .clk         (clk),
      .enable      (alloc_write[entry] | writeback_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (progress_clock)
    );

    always_ff @(posedge request_clock) begin
      request <= alloc_request;
    end

    always_ff @(posedge progress_clock) begin
      progress <= alloc_write[entry] ? alloc_progress : writeback_progress;
    end

    assign selected_request[entry]  = request & {$bits(request_t){read_select[entry]}};
    assign selected_progress[entry] = progress & {$bits(progress_t){read_select[entry]}};
  end

  // Read port
  always_comb begin
    read_request  = '0;
    read_progress = '0;
    for (int entry = 0; entry < CONTEXTS; entry++) begin
      read_request  = read_request | selected_request[entry];
      read_progress = read_progress | selected_progress[entry];
    end
  end

endmodule
