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

  // Slices
  output logic [SLICES-1:0] slice_rst_n,
  input  logic [SLICES-1:0] tables_ready,

  output logic              ports_open
);

  // Cycles after the slice resets release before tables_ready is trusted.
  // A slice still shows its ready from before the reset until its own reset
  // register has acted, which takes two or three cycles.
  localparam int ARM_STAGES = 4;

  logic [SLICES-1:0] slice_rst_stage;
  logic [SLICES-1:0] ready_seen;
  logic [ARM_STAGES-1:0] arm;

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

  // Port opening
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      arm        <= '0;
      ready_seen <= '0;
      ports_open <= 1'b0;
    end else begin
      arm        <= {arm[ARM_STAGES-2:0], slice_rst_n[0]};
      ready_seen <= tables_ready;
      ports_open <= ports_open || (arm[ARM_STAGES-1] && ready_seen == '1);
    end
  end

endmodule
