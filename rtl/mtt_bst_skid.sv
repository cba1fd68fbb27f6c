// ===========================================================================
// mtt_bst_skid.sv : burst output skid buffer, two entries
// ===========================================================================

module mtt_bst_skid
  import mtt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_clear_n,
  input  logic             ports_open,
  input  logic             scan_en,

  // From the arbiter
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [BST_LANE_W-1:0] in_data,

  // Burst port
  output logic             bst_valid,
  input  logic             bst_ready,
  output logic [BST_LANE_W-1:0] bst_data,

  // Delivery, registered
  output logic             delivered,
  output logic [2:0]       delivered_slice
);

  logic             skid_valid;
  logic [BST_LANE_W-1:0] skid_data;
  logic             load_main;
  logic             load_skid;
  logic             main_clock;
  logic             skid_clock;
  logic             valid_next;

  // bst_ready selects between holding the port, refilling it from the skid
  // entry and refilling it from the arbiter. It reaches only the two clock
  // gates and a few control flops, so the port input path stays short.
  assign load_main = !bst_valid || bst_ready;
  assign load_skid = bst_valid && !bst_ready && !skid_valid;
  assign in_ready  = !skid_valid;

  // Port entry
  mtt_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (load_main),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  always_ff @(posedge main_clock) begin
    if (skid_valid)
      bst_data <= skid_data;
    else
      bst_data <= in_data;
  end

  // Skid entry
  mtt_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

  // Valid flops
  assign valid_next = (bst_valid && !bst_ready) || skid_valid || in_valid;

  mtt_port_flop u_valid (
    .clk     (clk),
    .clear_n (port_clear_n),
    .d       (ports_open && valid_next),
    .q       (bst_valid)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else if (skid_valid)
      skid_valid <= !bst_ready;
    else
      skid_valid <= in_valid && bst_valid && !bst_ready;
  end

  // Delivery record
  always_ff @(posedge clk) begin
    if (!rst_n)
      delivered <= 1'b0;
    else
      delivered <= bst_valid && bst_ready;
  end

  always_ff @(posedge clk) begin
    delivered_slice <= bst_data[BST_SLICE_LSB +: 3];
  end

endmodule
