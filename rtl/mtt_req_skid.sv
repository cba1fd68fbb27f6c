// ===========================================================================
// mtt_req_skid.sv : request input skid buffer, two entries
// ===========================================================================

module mtt_req_skid
  import mtt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_clear_n,
  input  logic                  ports_open,
  input  logic                  scan_en,

  // Request port
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [REQ_W-1:0]      req_data,

  // Head towards the arbiters
  output logic                  head_valid,
  output logic [REQ_RSVD_LSB:0] head_data,
  output logic [2:0]            head_slice,
  input  logic                  pop
);

  logic [1:0]       entry_valid;
  logic [1:0]       valid_next;
  logic [1:0]       entry_clock;
  logic [REQ_W-1:0] entry_data  [2];
  logic [2:0]       entry_slice [2];
  logic             write_pointer;
  logic             read_pointer;
  logic             push;
  logic [REQ_W-1:0] head_request;
  logic             head_reserved;

  assign push = req_valid && req_ready;

  // Entries
  // The free entry under the write pointer loads the port every cycle, so
  // req_data goes straight to a flop and a push only moves the pointer.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [REQ_W-1:0] stored;

    mtt_clock_gate u_gate (
      .clk         (clk),
      .enable      (!entry_valid[i] && write_pointer == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      stored <= req_data;
    end

    assign entry_data[i] = stored;

    mtt_key_hash u_hash (
      .key   (entry_data[i][REQ_KEY_LSB +: 24]),
      .slice (entry_slice[i])
    );
  end

  // Head
  // The reserved field goes on as its lowest bit alone, set when any
  // reserved bit is set. The slice only tests the field for zero, so the
  // lanes and landing FIFOs carry 34 bits less and the top ties the rest.
  assign head_valid    = entry_valid[read_pointer];
  assign head_slice    = entry_slice[read_pointer];
  assign head_request  = entry_data[read_pointer];
  assign head_reserved = head_request[REQ_W-1:REQ_RSVD_LSB] != '0;
  assign head_data     = {head_reserved, head_request[REQ_RSVD_LSB-1:0]};

  // Occupancy
  always_comb begin
    valid_next = entry_valid;
    if (pop)
      valid_next[read_pointer] = 1'b0;
    if (push)
      valid_next[write_pointer] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
    end
  end

  // Ready port flop
  mtt_port_flop u_ready (
    .clk     (clk),
    .clear_n (port_clear_n),
    .d       (ports_open && valid_next != 2'b11),
    .q       (req_ready)
  );

endmodule
