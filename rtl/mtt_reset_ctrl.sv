// ===========================================================================
// mtt_reset_ctrl.sv : core resets, slice resets and port opening
// ===========================================================================

module mtt_reset_ctrl
  import mtt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              presetn,

  // Synchronised resets in the core domain
  output logic              core_rst_n,
  output logic              apb_rst_n,
  output logic              receive_rst_n,

  // Slices
  output logic [SLICES-1:0] slice_rst_n,
  input  logic [SLICES-1:0] tables_ready,

  output logic              ports_open
);

  localparam int RECEIVE_STAGES = 3;

  logic [SLICES-1:0]         slice_rst_stage;
  logic [SLICES-1:0]         ready_seen;
  logic [RECEIVE_STAGES-1:0] receive_delay;

  // Reset synchronisers
  mtt_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  mtt_reset_sync u_apb_reset (
    .clk         (clk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_rst_n)
  );

  // Reset registers towards the slices
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_rst_stage <= '0;
      slice_rst_n     <= '0;
    end else begin
      slice_rst_stage <= '1;
      slice_rst_n     <= slice_rst_stage;
    end
  end

  // Reset of the slice receivers
  // A slice registers its rst_n before using it, so its outputs still come
  // from before the reset for up to three cycles after rst_n falls. Every
  // register that samples a slice output is held in reset until three cycles
  // after the slices are released, so none of those values is taken.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      receive_delay <= '0;
    else
      receive_delay <= {receive_delay[RECEIVE_STAGES-2:0], slice_rst_n[0]};
  end

  assign receive_rst_n = receive_delay[RECEIVE_STAGES-1];

  // Port opening
  always_ff @(posedge clk) begin
    if (!receive_rst_n)
      ready_seen <= '0;
    else
      ready_seen <= tables_ready;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      ports_open <= 1'b0;
    else if (ready_seen == '1)
      ports_open <= 1'b1;
  end

endmodule
