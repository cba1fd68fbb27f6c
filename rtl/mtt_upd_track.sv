// ===========================================================================
// mtt_upd_track.sv : update completion count of one slice
// ===========================================================================

module mtt_upd_track
  import mtt_pkg::*;
#(
  parameter logic [2:0] SLICE = 3'd0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,

  // Bursts made by the slice and updates written or refused, registered
  input  logic                     burst_made,
  input  logic                     update_seen,

  // Bursts delivered at the burst ports
  input  logic [ENGINES-1:0]       delivered,
  input  logic [ENGINES-1:0][2:0]  delivered_slice,

  output logic [31:0]              done_count
);

  // Bursts between the slice and the ports stay well under half this range
  localparam int TRACK_W = 8;

  logic [TRACK_W-1:0] made_count;
  logic [TRACK_W-1:0] delivered_count;
  logic [3:0]         delivered_now;
  logic [TRACK_W-1:0] snapshot_made;
  logic [TRACK_W-1:0] distance;
  logic               reached;
  logic [31:0]        seen_count;
  logic [31:0]        snapshot_seen;
  logic               pending;
  logic               waiting;

  // Made and delivered counts
  always_comb begin
    delivered_now = 4'd0;
    for (int e = 0; e < ENGINES; e++) begin
      delivered_now = delivered_now + 4'(delivered[e] && delivered_slice[e] == SLICE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      made_count      <= '0;
      delivered_count <= '0;
    end else begin
      made_count      <= made_count + TRACK_W'(burst_made);
      delivered_count <= delivered_count + TRACK_W'(delivered_now);
    end
  end

  // The delivered count has reached the snapshot once the difference is
  // zero or negative, in modular arithmetic.
  assign distance = snapshot_made - delivered_count;
  assign reached  = distance == '0 || distance[TRACK_W-1];

  // Snapshot and completion
  // One snapshot is pending at a time. Updates seen meanwhile wait for the
  // next snapshot, which is taken as soon as the pending one completes.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      seen_count <= 32'd0;
      done_count <= 32'd0;
      pending    <= 1'b0;
      waiting    <= 1'b0;
    end else begin
      seen_count <= seen_count + 32'(update_seen);
      if (pending) begin
        waiting <= waiting || update_seen;
        if (reached) begin
          pending    <= 1'b0;
          done_count <= snapshot_seen;
        end
      end else if (update_seen || waiting) begin
        pending <= 1'b1;
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pending) begin
      snapshot_made <= made_count + TRACK_W'(burst_made);
      snapshot_seen <= seen_count + 32'(update_seen);
    end
  end

endmodule
