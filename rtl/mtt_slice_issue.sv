// ===========================================================================
// mtt_slice_issue.sv : stage I, allocation and issue arbitration
// ===========================================================================

module mtt_slice_issue
  import mtt_pkg::*;
  import mtt_slice_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                tables_ready,

  // Request port
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [REQ_W-1:0]    req_data,
  input  logic [2:0]          req_src,

  // Slot sharing
  input  logic                update_issue,
  input  logic                reserve_ok,
  output logic                lookup_issue,
  output logic                request_taken,

  // Context table
  output logic [CONTEXTS-1:0] alloc_write,
  output request_t            alloc_request,
  output progress_t           alloc_progress,
  output logic [CONTEXTS-1:0] grant,
  input  request_t            read_request,
  input  progress_t           read_progress,

  // Writeback from stage S
  input  logic                writeback_valid,
  input  logic                writeback_last,
  input  logic [CONTEXTS-1:0] writeback_select,
  input  logic                ending_v,

  // Region table port
  input  logic                clear_active,
  input  logic [7:0]          clear_address,
  input  logic                region_update,
  input  logic [7:0]          region_update_index,
  input  logic [127:0]        region_update_word,
  output logic                region_enable,
  output logic                region_write,
  output logic [7:0]          region_address,
  output logic [127:0]        region_write_data,

  // Stage R
  output logic                valid_r,
  output pass_t               pass_r,
  output logic [23:0]         key_tag_r
);

  localparam int COUNT_BITS = $clog2(CONTEXTS + 2);

  // Bits below each position, as a log-depth prefix OR
  function automatic logic [CONTEXTS-1:0] lower_any(input logic [CONTEXTS-1:0] bits);
    logic [CONTEXTS-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < CONTEXTS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return below;
  endfunction

  function automatic logic [CONTEXTS-1:0] lowest_one(input logic [CONTEXTS-1:0] bits);
    return bits & ~lower_any(bits);
  endfunction

  function automatic context_id_t encode(input logic [CONTEXTS-1:0] onehot);
    context_id_t id;
    id = '0;
    for (int entry = 0; entry < CONTEXTS; entry++) begin
      if (onehot[entry]) begin
        id = id | CONTEXT_BITS'(entry);
      end
    end
    return id;
  endfunction

  // Slice input register
  logic             req_valid_q;
  logic             req_ready_q;
  logic [REQ_W-1:0] req_data_q;
  logic [2:0]       req_src_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid_q <= 1'b0;
      req_ready_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      req_ready_q <= req_ready;
    end
  end

  always_ff @(posedge clk) begin
    req_data_q <= req_data;
    req_src_q  <= req_src;
  end

  // A request in the input register always finds a free context
  logic new_valid;

  assign new_valid     = req_valid_q & req_ready_q;
  assign request_taken = new_valid;

  assign alloc_request.key    = req_data_q[REQ_KEY_LSB +: 32];
  assign alloc_request.tag    = req_data_q[REQ_TAG_LSB +: 12];
  assign alloc_request.write  = req_data_q[REQ_WRITE_BIT];
  assign alloc_request.source = req_src_q;
  assign alloc_request.format = (|req_data_q[REQ_W-1:REQ_RSVD_LSB]) | (req_data_q[REQ_LENGTH_LSB +: 16] == 16'd0);

  assign alloc_progress.offset    = req_data_q[REQ_OFFSET_LSB +: 32];
  assign alloc_progress.remaining = req_data_q[REQ_LENGTH_LSB +: 16];
  assign alloc_progress.position  = 16'd0;

  // Context state
  logic [CONTEXTS-1:0]   free;
  logic [CONTEXTS-1:0]   eligible;
  logic [CONTEXTS-1:0]   alloc_slot;
  logic [CONTEXTS-1:0]   round_robin;
  logic [COUNT_BITS-1:0] busy;

  assign alloc_write = alloc_slot & {CONTEXTS{new_valid}};

  // Round-robin arbitration
  logic [CONTEXTS-1:0] candidates;
  logic [CONTEXTS-1:0] upper;
  logic [CONTEXTS-1:0] upper_grant;
  logic [CONTEXTS-1:0] any_grant;

  assign candidates  = eligible | alloc_write;
  assign upper       = candidates & round_robin;
  assign upper_grant = lowest_one(upper);
  assign any_grant   = lowest_one(candidates);

  assign lookup_issue = ~update_issue & reserve_ok & (|candidates);
  assign grant        = ((|upper) ? upper_grant : any_grant) & {CONTEXTS{lookup_issue}};

  // Context read, with the new request passed around the table
  logic      take_new;
  request_t  request;
  progress_t progress;

  assign take_new = |(grant & alloc_write);
  assign request  = take_new ? alloc_request : read_request;
  assign progress = take_new ? alloc_progress : read_progress;

  // State update
  logic [CONTEXTS-1:0]   freed;
  logic [CONTEXTS-1:0]   returned;
  logic [CONTEXTS-1:0]   free_next;
  logic [COUNT_BITS-1:0] busy_next;

  assign freed     = writeback_select & {CONTEXTS{writeback_valid & writeback_last}};
  assign returned  = writeback_select & {CONTEXTS{writeback_valid & ~writeback_last}};
  assign free_next = (free & ~alloc_write) | freed;
  assign busy_next = busy + COUNT_BITS'(new_valid) - COUNT_BITS'(writeback_valid & writeback_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      free        <= '1;
      eligible    <= '0;
      alloc_slot  <= CONTEXTS'(1);
      round_robin <= '0;
      busy        <= '0;
    end else begin
      free       <= free_next;
      eligible   <= (eligible | alloc_write | returned) & ~grant;
      alloc_slot <= lowest_one(free_next);
      busy       <= busy_next;
      if (lookup_issue) begin
        round_robin <= lower_any(grant);
      end
    end
  end

  // Request ready. A ready raised now can be followed by a request next
  // cycle, so one context beyond the one being allocated must stay free.
  // The context that the pass in V frees next cycle counts as free.
  logic [COUNT_BITS-1:0] ready_load;
  logic [COUNT_BITS-1:0] ready_room;

  assign ready_load = busy_next + COUNT_BITS'(req_ready);
  assign ready_room = COUNT_BITS'(CONTEXTS) + COUNT_BITS'(ending_v);

  always_ff @(posedge clk) begin
    if (reset) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= tables_ready & (ready_load < ready_room);
    end
  end

  // Region table port
  assign region_enable     = clear_active | region_update | lookup_issue;
  assign region_write      = clear_active | region_update;
  assign region_write_data = clear_active ? 128'd0 : region_update_word;

  always_comb begin
    if (clear_active) begin
      region_address = clear_address;
    end else if (region_update) begin
      region_address = region_update_index;
    end else begin
      region_address = request.key[7:0];
    end
  end

  // Slice of the request, by the key hash of the request crossbar
  logic [2:0] slice;

  always_comb begin
    slice = 3'd0;
    for (int group = 0; group < 8; group++) begin
      slice = slice ^ request.key[3 * group +: 3];
    end
  end

  // Stage R registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_r <= 1'b0;
    end else begin
      valid_r <= lookup_issue;
    end
  end

  always_ff @(posedge clk) begin
    pass_r.context_id <= encode(grant);
    pass_r.tag        <= request.tag;
    pass_r.write      <= request.write;
    pass_r.source     <= request.source;
    pass_r.slice      <= slice;
    pass_r.status     <= request.format ? STATUS_FORMAT : STATUS_OK;
    pass_r.progress   <= progress;
    key_tag_r         <= request.key[31:8];
  end

endmodule
