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

  // Send while a credit is held, the queue head first, else the new burst
  logic [CREDIT_BITS-1:0] credits;
  logic                   from_queue;
  logic                   push;
  logic                   pop;

  assign from_queue = queue_count != '0;
  assign send       = ((credits != '0) | bst_ready_q) & (from_queue | burst_valid);
  assign push       = burst_valid & ~(send & ~from_queue);
  assign pop        = send & from_queue;

  // Entries
  logic [QUEUE_BITS-1:0] write_pointer;
  logic [QUEUE_BITS-1:0] read_pointer;
  queued_burst_t         entries [OUT_QUEUE];

  for (genvar entry = 0; entry < OUT_QUEUE; entry++) begin : gen_entry
    logic          entry_clock;
    queued_burst_t stored;

    mtt_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == QUEUE_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= burst;
    end

    assign entries[entry] = stored;
  end

  function automatic logic [QUEUE_BITS-1:0] advance(input logic [QUEUE_BITS-1:0] pointer);
    return (pointer == QUEUE_BITS'(OUT_QUEUE - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Pointers, credits and reservations
  logic [QUEUE_COUNT_BITS-1:0] reserved;
  logic [QUEUE_COUNT_BITS-1:0] reserved_next;

  assign reserved_next = reserved + QUEUE_COUNT_BITS'(lookup_issue) - QUEUE_COUNT_BITS'(send);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
      credits       <= CREDIT_BITS'(BST_CREDITS);
      reserved      <= '0;
      reserve_ok    <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      queue_count <= queue_count + QUEUE_COUNT_BITS'(push) - QUEUE_COUNT_BITS'(pop);
      credits     <= credits + CREDIT_BITS'(bst_ready_q) - CREDIT_BITS'(send);
      reserved    <= reserved_next;
      reserve_ok  <= reserved_next < QUEUE_COUNT_BITS'(OUT_QUEUE);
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
      outgoing <= from_queue ? entries[read_pointer] : burst;
    end
  end

  assign bst_dst  = outgoing.destination;
  assign bst_data = {{(BST_W - BURST_BITS){1'b0}}, outgoing.burst};

endmodule
