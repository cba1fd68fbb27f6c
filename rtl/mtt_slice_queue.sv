// ===========================================================================
// mtt_slice_queue.sv : burst output queue, reservation and credits
// ===========================================================================

module mtt_slice_queue
  import mtt_pkg::*;
  import mtt_slice_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // Burst from stage S
  input  logic                        burst_valid,
  input  queued_burst_t               burst,

  // Reservation
  input  logic                        lookup_issue,
  output logic                        reserve_ok,

  // Queue state
  output logic                        send,
  output logic [QUEUE_COUNT_BITS-1:0] queue_count,

  // Burst port
  output logic                        bst_valid,
  input  logic                        bst_ready,
  output logic [BST_W-1:0]            bst_data,
  output logic [2:0]                  bst_dst
);

  // Credit return register
  logic bst_ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      bst_ready_q <= 1'b0;
    end else begin
      bst_ready_q <= bst_ready;
    end
  end

  // Send while a credit is held, the queue head first, else the new
  // burst. Both conditions are kept in flops to shorten the fan-out
  // path of send.
  logic                   holding_credit;
  logic                   queue_filled;
  logic [CREDIT_BITS-1:0] credits;
  logic                   push;
  logic                   pop;

  assign send = (holding_credit | bst_ready_q) & (queue_filled | burst_valid);
  assign push = burst_valid & ~(send & ~queue_filled);
  assign pop  = send & queue_filled;

  // Entries
  logic [OUT_QUEUE-1:0] write_select;
  logic [OUT_QUEUE-1:0] read_select;
  queued_burst_t        selected [OUT_QUEUE];

  for (genvar entry = 0; entry < OUT_QUEUE; entry++) begin : gen_entry
    logic          entry_clock;
    queued_burst_t stored;

    mtt_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= burst;
    end

    assign selected[entry] = stored & {$bits(queued_burst_t){read_select[entry]}};
  end

  queued_burst_t head;

  always_comb begin
    head = '0;
    for (int entry = 0; entry < OUT_QUEUE; entry++) begin
      head = head | selected[entry];
    end
  end

  // Pointers, credits and reservations
  logic [QUEUE_COUNT_BITS-1:0] count_next;
  logic [CREDIT_BITS-1:0]      credits_next;
  logic [QUEUE_COUNT_BITS-1:0] reserved;
  logic [QUEUE_COUNT_BITS-1:0] reserved_next;

  assign count_next    = queue_count + QUEUE_COUNT_BITS'(push) - QUEUE_COUNT_BITS'(pop);
  assign credits_next  = credits + CREDIT_BITS'(bst_ready_q) - CREDIT_BITS'(send);
  assign reserved_next = reserved + QUEUE_COUNT_BITS'(lookup_issue) - QUEUE_COUNT_BITS'(send);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select   <= OUT_QUEUE'(1);
      read_select    <= OUT_QUEUE'(1);
      queue_count    <= '0;
      queue_filled   <= 1'b0;
      credits        <= CREDIT_BITS'(BST_CREDITS);
      holding_credit <= 1'b1;
      reserved       <= '0;
      reserve_ok     <= 1'b1;
    end else begin
      if (push) begin
        write_select <= {write_select[OUT_QUEUE-2:0], write_select[OUT_QUEUE-1]};
      end
      if (pop) begin
        read_select <= {read_select[OUT_QUEUE-2:0], read_select[OUT_QUEUE-1]};
      end
      queue_count    <= count_next;
      queue_filled   <= count_next != '0;
      credits        <= credits_next;
      holding_credit <= credits_next != '0;
      reserved       <= reserved_next;
      reserve_ok     <= reserved_next < QUEUE_COUNT_BITS'(OUT_QUEUE);
    end
  end

  // Burst output register
  queued_burst_t outgoing;

  always_ff @(posedge clk) begin
    if (reset) begin
      bst_valid <= 1'b0;
    end else begin
      bst_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      outgoing <= queue_filled ? head : burst;
    end
  end

  assign bst_dst  = outgoing.destination;
  assign bst_data = {{(BST_W - BURST_BITS){1'b0}}, outgoing.burst};

endmodule
