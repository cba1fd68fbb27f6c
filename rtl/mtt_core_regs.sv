// ===========================================================================
// mtt_core_regs.sv : core registers, counters and APB handshake end
// ===========================================================================

module mtt_core_regs
  import mtt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          receive_rst_n,
  input  logic                          apb_rst_n,

  // Handshake from the APB side
  input  logic                          access_request,
  input  logic                          access_clear,
  input  logic [2:0]                    access_slice,
  input  logic [2:0]                    access_field,
  output logic                          access_ack,
  output logic [31:0]                   read_data,

  // Slice events
  input  logic [SLICES-1:0]             evt_request,
  input  logic [SLICES-1:0]             evt_burst,
  input  logic [SLICES-1:0]             evt_error,
  input  logic [SLICES-1:0]             evt_parity,
  input  logic [SLICES-1:0]             evt_update,
  input  logic [SLICES-1:0]             evt_refused,

  // Burst flow for update completion
  input  logic [SLICES-1:0]             burst_made,
  input  logic [SLICES-1:0][2:0]        made_engine,
  input  logic [ENGINES-1:0]            delivered,
  input  logic [ENGINES-1:0][2:0]       delivered_slice
);

  localparam int FIELDS = 6;

  localparam int FIELD_REQUEST = 0;
  localparam int FIELD_BURST   = 1;
  localparam int FIELD_ERROR   = 2;
  localparam int FIELD_PARITY  = 3;
  localparam int FIELD_DONE    = 4;
  localparam int FIELD_REFUSED = 5;

  logic                            handshake_rst_n;
  logic                            request_sync;
  logic                            request_seen;
  logic                            start;
  logic                            busy;
  logic                            held_clear;
  logic [2:0]                      held_slice;
  logic [2:0]                      held_field;
  logic                            clear;
  logic [SLICES-1:0][FIELDS-1:0]   event_seen;
  logic [SLICES-1:0]               made_seen;
  logic [SLICES-1:0][2:0]          made_engine_seen;
  logic [SLICES-1:0][FIELDS-1:0][31:0] counter;
  logic [31:0]                     selected_count;

  // Handshake
  // Either reset sets the synchronised request and request_seen, so that
  // an access that the APB side still holds when the core side leaves a
  // short reset of either domain is not started again: a new access starts
  // only once the request has been seen low.
  assign handshake_rst_n = rst_n && apb_rst_n;

  mtt_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (handshake_rst_n),
    .async_in (access_request),
    .sync_out (request_sync)
  );

  assign start = request_sync && !request_seen;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request_seen <= 1'b1;
      busy         <= 1'b0;
      access_ack   <= 1'b0;
      clear        <= 1'b0;
    end else begin
      request_seen <= request_sync;
      busy         <= start;
      clear        <= busy && held_clear;
      if (!request_sync)
        access_ack <= 1'b0;
      else if (busy)
        access_ack <= 1'b1;
    end
  end

  // Access fields, held on the APB side while the request is high
  always_ff @(posedge clk) begin
    if (start) begin
      held_clear <= access_clear;
      held_slice <= access_slice;
      held_field <= access_field;
    end
  end

  // Read data, held while the acknowledge is high
  always_comb begin
    selected_count = 32'd0;
    for (int s = 0; s < SLICES; s++) begin
      for (int f = 0; f < FIELDS; f++) begin
        if (held_slice == 3'(s) && held_field == 3'(f))
          selected_count = counter[s][f];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy)
      read_data <= selected_count;
  end

  // Event registers
  // Bursts made are registered with the events, so that each update is
  // noted against the bursts that its slice made up to the same cycle.
  always_ff @(posedge clk) begin
    if (!receive_rst_n) begin
      event_seen <= '0;
      made_seen  <= '0;
    end else begin
      made_seen <= burst_made;
      for (int s = 0; s < SLICES; s++) begin
        event_seen[s][FIELD_REQUEST] <= evt_request[s];
        event_seen[s][FIELD_BURST]   <= evt_burst[s];
        event_seen[s][FIELD_ERROR]   <= evt_error[s];
        event_seen[s][FIELD_PARITY]  <= evt_parity[s];
        event_seen[s][FIELD_DONE]    <= evt_update[s];
        event_seen[s][FIELD_REFUSED] <= evt_refused[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    made_engine_seen <= made_engine;
  end

  // Counters
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    for (genvar f = 0; f < FIELDS; f++) begin : g_field
      if (f == FIELD_DONE) begin : g_done
        mtt_upd_track #(
          .SLICE (3'(s))
        ) u_track (
          .clk             (clk),
          .rst_n           (rst_n),
          .clear           (clear),
          .burst_made      (made_seen[s]),
          .made_engine     (made_engine_seen[s]),
          .delivered       (delivered),
          .delivered_slice (delivered_slice),
          .update_seen     (event_seen[s][f]),
          .done_count      (counter[s][f])
        );
      end else begin : g_count
        mtt_event_counter u_counter (
          .clk         (clk),
          .rst_n       (rst_n),
          .clear       (clear),
          .event_pulse (event_seen[s][f]),
          .count       (counter[s][f])
        );
      end
    end
  end

endmodule
