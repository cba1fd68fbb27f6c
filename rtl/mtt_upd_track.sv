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
  input  logic [2:0]               made_engine,
  input  logic                     update_seen,

  // Bursts delivered at the burst ports
  input  logic [ENGINES-1:0]       delivered,
  input  logic [ENGINES-1:0][2:0]  delivered_slice,

  output logic [31:0]              done_count
);

  // Bursts of one slice keep their order only towards one engine, so each
  // engine's bursts are followed on their own. At most BST_CREDITS + 2
  // bursts of the slice wait for one engine (landing FIFO and port skid
  // buffer), and one more is counted early, so these counts never wrap.
  localparam int COUNT_W = $clog2(BST_CREDITS + 4) + 1;

  logic [ENGINES-1:0]              made_now;
  logic [ENGINES-1:0]              delivered_now;
  logic [ENGINES-1:0][COUNT_W-1:0] in_flight;
  logic [ENGINES-1:0][COUNT_W-1:0] in_flight_next;
  logic [ENGINES-1:0][COUNT_W-1:0] remaining;
  logic [ENGINES-1:0]              drained;
  logic                            reached;
  logic [31:0]                     seen_count;
  logic [31:0]                     snapshot_seen;
  logic                            pending;
  logic                            waiting;

  // Bursts in flight to each engine
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      made_now[e]       = burst_made && made_engine == 3'(e);
      delivered_now[e]  = delivered[e] && delivered_slice[e] == SLICE;
      in_flight_next[e] = in_flight[e] + COUNT_W'(made_now[e]) - COUNT_W'(delivered_now[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_flight <= '0;
    else
      in_flight <= in_flight_next;
  end

  // Bursts ahead of the pending snapshot
  // The snapshot takes the bursts in flight to each engine. While it is
  // pending, each delivery to that engine counts one of them off; later
  // bursts to the same engine are delivered after them, so the count stops
  // at zero.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (!pending)
        remaining[e] <= in_flight_next[e];
      else if (delivered_now[e] && !drained[e])
        remaining[e] <= remaining[e] - 1'b1;
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      drained[e] = remaining[e] == '0;
    end
  end

  assign reached = &drained;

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
    if (!pending)
      snapshot_seen <= seen_count + 32'(update_seen);
  end

endmodule
