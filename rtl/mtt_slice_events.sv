// ===========================================================================
// mtt_slice_events.sv : event pulses and update completion
// ===========================================================================

module mtt_slice_events
  import mtt_slice_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // Lookup events
  input  logic                        request_taken,
  input  logic                        good_burst,
  input  logic                        error_burst,
  input  logic                        parity_error,

  // Updates
  input  logic                        update_issue,
  input  logic                        update_done,
  input  logic                        update_refused,
  output logic                        update_room,

  // Bursts ahead of an update at the end of stage A
  input  logic                        valid_v,
  input  logic                        valid_s,
  input  logic [QUEUE_COUNT_BITS-1:0] queue_count,
  input  logic                        send,

  // Event pulses
  output logic                        evt_request,
  output logic                        evt_burst,
  output logic                        evt_error,
  output logic                        evt_parity,
  output logic                        evt_update,
  output logic                        evt_refused
);

  localparam int COUNT_BITS = 8;
  localparam int WAIT_BITS  = QUEUE_COUNT_BITS + 1;

  localparam logic [COUNT_BITS-1:0] OUTSTANDING_LIMIT = COUNT_BITS'(240);

  // An update is reported only once every burst of the passes issued
  // before it has been sent, because the top counts the bursts made at
  // the burst port. Updates wait in two groups: the current one with a
  // fixed number of bursts still to send, and the next one, which also
  // takes the updates that arrive meanwhile.
  logic [WAIT_BITS-1:0]  ahead;
  logic [COUNT_BITS-1:0] current_count;
  logic [WAIT_BITS-1:0]  current_wait;
  logic [COUNT_BITS-1:0] next_count;
  logic [WAIT_BITS-1:0]  next_wait;
  logic                  pulse;

  assign ahead = WAIT_BITS'(queue_count) + WAIT_BITS'(valid_v) + WAIT_BITS'(valid_s) - WAIT_BITS'(send);
  assign pulse = (current_count != '0) & (current_wait == '0);

  // Both groups count down the bursts sent
  logic [WAIT_BITS-1:0] current_wait_sent;
  logic [WAIT_BITS-1:0] next_wait_sent;

  assign current_wait_sent = current_wait - WAIT_BITS'(send & (current_wait != '0));
  assign next_wait_sent    = next_wait - WAIT_BITS'(send & (next_wait != '0));

  // The next group moves up once the current one has been reported
  logic                  current_done;
  logic                  next_empty;
  logic                  promote;
  logic [COUNT_BITS-1:0] kept_count;
  logic [WAIT_BITS-1:0]  kept_wait;

  assign current_done = (current_count == '0) | ((current_count == COUNT_BITS'(1)) & pulse);
  assign next_empty   = next_count == '0;
  assign promote      = current_done & ~next_empty;
  assign kept_count   = promote ? next_count : current_count - COUNT_BITS'(pulse);
  assign kept_wait    = promote ? next_wait_sent : current_wait_sent;

  // An arrival opens the current group, joins it when it waits for the
  // same bursts, or else joins the next group
  logic open_current;
  logic join_current;
  logic join_next;

  assign open_current = update_done & current_done & next_empty;
  assign join_current = update_done & ~open_current & (promote | next_empty) & (ahead == kept_wait);
  assign join_next    = update_done & ~open_current & ~join_current;

  logic [COUNT_BITS-1:0] current_count_next;
  logic [WAIT_BITS-1:0]  current_wait_next;
  logic [COUNT_BITS-1:0] next_count_next;
  logic [WAIT_BITS-1:0]  next_wait_next;

  always_comb begin
    current_count_next = kept_count;
    current_wait_next  = kept_wait;
    if (open_current) begin
      current_count_next = COUNT_BITS'(1);
      current_wait_next  = ahead;
    end else if (join_current) begin
      current_count_next = kept_count + 1'b1;
    end
  end

  always_comb begin
    next_count_next = promote ? '0 : next_count;
    next_wait_next  = promote ? '0 : next_wait_sent;
    if (join_next) begin
      next_count_next = next_count_next + 1'b1;
      next_wait_next  = ahead;
    end
  end

  // Updates taken and not yet reported
  logic [COUNT_BITS-1:0] outstanding;
  logic [COUNT_BITS-1:0] outstanding_next;

  assign outstanding_next = outstanding + COUNT_BITS'(update_issue) - COUNT_BITS'(pulse);

  always_ff @(posedge clk) begin
    if (reset) begin
      current_count <= '0;
      current_wait  <= '0;
      next_count    <= '0;
      next_wait     <= '0;
      outstanding   <= '0;
      update_room   <= 1'b0;
    end else begin
      current_count <= current_count_next;
      current_wait  <= current_wait_next;
      next_count    <= next_count_next;
      next_wait     <= next_wait_next;
      outstanding   <= outstanding_next;
      update_room   <= outstanding_next < OUTSTANDING_LIMIT;
    end
  end

  // Event registers
  always_ff @(posedge clk) begin
    if (reset) begin
      evt_request <= 1'b0;
      evt_burst   <= 1'b0;
      evt_error   <= 1'b0;
      evt_parity  <= 1'b0;
      evt_update  <= 1'b0;
      evt_refused <= 1'b0;
    end else begin
      evt_request <= request_taken;
      evt_burst   <= good_burst;
      evt_error   <= error_burst;
      evt_parity  <= parity_error;
      evt_update  <= pulse;
      evt_refused <= update_done & update_refused;
    end
  end

endmodule
