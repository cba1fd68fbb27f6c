// ===========================================================================
// mtt_upd_dist.sv : update input register and slice lanes
// ===========================================================================

module mtt_upd_dist
  import mtt_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               port_clear_n,
  input  logic                               ports_open,
  input  logic                               scan_en,

  // Update port
  input  logic                               upd_valid,
  output logic                               upd_ready,
  input  logic [UPD_W-1:0]                   upd_data,

  // Slice lanes
  output logic [SLICES-1:0]                  lane_valid,
  input  logic [SLICES-1:0]                  lane_ready,
  output logic [SLICES-1:0][SLICE_UPD_W-1:0] lane_data
);

  logic             input_valid;
  logic             input_valid_next;
  logic [UPD_W-1:0] input_data;
  logic             input_clock;
  logic [2:0]       input_slice;
  logic             push;
  logic             move;

  assign push        = upd_valid && upd_ready;
  assign input_slice = input_data[UPD_SLICE_LSB +: 3];
  assign move        = input_valid && !lane_valid[input_slice];

  // Input register
  // It loads the port whenever it is empty, so upd_data goes straight to a flop.
  mtt_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (!input_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= upd_data;
  end

  assign input_valid_next = input_valid ? !move : push;

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= input_valid_next;
  end

  mtt_port_flop u_ready (
    .clk     (clk),
    .clear_n (port_clear_n),
    .d       (ports_open && !input_valid_next),
    .q       (upd_ready)
  );

  // Lane registers
  // An update moves only into an empty lane, so the slice's ready controls
  // nothing but its own lane's valid flop.
  for (genvar s = 0; s < SLICES; s++) begin : g_lane
    logic                   lane_clock;
    logic [SLICE_UPD_W-1:0] stored;

    mtt_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (!lane_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      stored <= input_data[UPD_W-1:UPD_TABLE_LSB];
    end

    assign lane_data[s] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n)
        lane_valid[s] <= 1'b0;
      else if (lane_valid[s])
        lane_valid[s] <= !lane_ready[s];
      else
        lane_valid[s] <= input_valid && input_slice == 3'(s);
    end
  end

endmodule
