// ===========================================================================
// goshen_mtt.sv : Goshen-MTT top level
// ===========================================================================

module goshen_mtt
  import mtt_pkg::*;
(
  // Request ports, west
  input  logic [ENGINES-1:0]       req_valid,
  output logic [ENGINES-1:0]       req_ready,
  input  logic [ENGINES*REQ_W-1:0] req_data,

  // Burst ports, east
  output logic [ENGINES-1:0]       bst_valid,
  input  logic [ENGINES-1:0]       bst_ready,
  output logic [ENGINES*BST_W-1:0] bst_data,

  // Update port, south
  input  logic                     upd_valid,
  output logic                     upd_ready,
  input  logic [UPD_W-1:0]         upd_data,

  // APB
  input  logic                     pclk,
  input  logic                     presetn,
  input  logic                     psel,
  input  logic                     penable,
  input  logic                     pwrite,
  input  logic [11:0]              paddr,
  input  logic [31:0]              pwdata,
  output logic [31:0]              prdata,
  output logic                     pready,
  output logic                     pslverr,

  // Core clock and reset
  input  logic                     clk,
  input  logic                     rst_n,

  // Scan, stitched in the layout
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]               scan_out
);

  // Request bits carried to the slices, the reserved field folded into one
  localparam int REQ_LANE_W = REQ_RSVD_LSB + 1;

  // Resets
  // The synchronised core reset clears the port flops at once and the other
  // registers at the next edge. The slice receivers leave reset last.
  /* verilator lint_off SYNCASYNCNET */
  logic                                core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                                apb_rst_n;
  logic                                receive_rst_n;
  logic [SLICES-1:0]                   slice_rst_n;
  logic                                ports_open;

  // Request crossbar
  logic [ENGINES-1:0]                  req_head_valid;
  logic [ENGINES-1:0][REQ_LANE_W-1:0]  req_head_data;
  logic [ENGINES-1:0][2:0]             req_head_slice;
  logic [SLICES-1:0][ENGINES-1:0]      req_grant;
  logic [ENGINES-1:0]                  req_pop;
  logic [SLICES-1:0]                   req_lane_valid;
  logic [SLICES-1:0][REQ_LANE_W-1:0]   req_lane_data;
  logic [SLICES-1:0][2:0]              req_lane_src;
  logic [SLICES-1:0]                   req_credit;

  // Slice request inputs
  logic [SLICES-1:0]                   slice_req_valid;
  logic [SLICES-1:0]                   slice_req_ready;
  logic [SLICES-1:0][REQ_LANE_W-1:0]   slice_req_data;
  logic [SLICES-1:0][2:0]              slice_req_src;

  // Slice burst outputs
  logic [SLICES-1:0]                   slice_bst_valid;
  logic [SLICES-1:0]                   slice_bst_ready;
  logic [SLICES-1:0][BST_W-1:0]        slice_bst_data;
  logic [SLICES-1:0][2:0]              slice_bst_dst;

  // Burst crossbar
  logic [SLICES-1:0]                   bst_head_valid;
  logic [SLICES-1:0][BST_LANE_W-1:0]   bst_head_data;
  logic [SLICES-1:0][2:0]              bst_head_dst;
  logic [ENGINES-1:0][SLICES-1:0]      bst_grant;
  logic [SLICES-1:0]                   bst_pop;
  logic [ENGINES-1:0]                  bst_out_valid;
  logic [ENGINES-1:0]                  bst_out_ready;
  logic [ENGINES-1:0][BST_LANE_W-1:0]  bst_out_data;
  logic [ENGINES-1:0]                  delivered;
  logic [ENGINES-1:0][2:0]             delivered_slice;

  // Update lanes
  logic [SLICES-1:0]                   slice_upd_valid;
  logic [SLICES-1:0]                   slice_upd_ready;
  logic [SLICES-1:0][SLICE_UPD_W-1:0]  slice_upd_data;

  // Slice status and events
  logic [SLICES-1:0]                   tables_ready;
  logic [SLICES-1:0]                   evt_request;
  logic [SLICES-1:0]                   evt_burst;
  logic [SLICES-1:0]                   evt_error;
  logic [SLICES-1:0]                   evt_parity;
  logic [SLICES-1:0]                   evt_update;
  logic [SLICES-1:0]                   evt_refused;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0][7:0]              slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register handshake
  logic                                access_request;
  logic                                access_clear;
  logic [2:0]                          access_slice;
  logic [2:0]                          access_field;
  logic                                access_ack;
  logic [31:0]                         core_read_data;

  // Scan chains are stitched in the layout
  assign scan_out = 9'd0;

  // ===========================================================================
  // Resets and port opening
  // ===========================================================================

  mtt_reset_ctrl u_reset_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n),
    .receive_rst_n (receive_rst_n),
    .slice_rst_n   (slice_rst_n),
    .tables_ready  (tables_ready),
    .ports_open    (ports_open)
  );

  // ===========================================================================
  // Request crossbar
  // ===========================================================================

  for (genvar e = 0; e < ENGINES; e++) begin : g_req_port
    mtt_req_skid u_skid (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .port_clear_n (core_rst_n),
      .ports_open   (ports_open),
      .scan_en      (scan_en),
      .req_valid    (req_valid[e]),
      .req_ready    (req_ready[e]),
      .req_data     (req_data[REQ_W*e +: REQ_W]),
      .head_valid   (req_head_valid[e]),
      .head_data    (req_head_data[e]),
      .head_slice   (req_head_slice[e]),
      .pop          (req_pop[e])
    );
  end

  always_comb begin
    req_pop = '0;
    for (int s = 0; s < SLICES; s++) begin
      req_pop = req_pop | req_grant[s];
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_req_lane
    mtt_req_arbiter #(
      .SLICE (3'(s))
    ) u_arbiter (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .head_valid    (req_head_valid),
      .head_slice    (req_head_slice),
      .head_data     (req_head_data),
      .grant         (req_grant[s]),
      .credit_return (req_credit[s]),
      .lane_valid    (req_lane_valid[s]),
      .lane_data     (req_lane_data[s]),
      .lane_src      (req_lane_src[s])
    );

    mtt_landing_fifo #(
      .DEPTH (REQ_FIFO_DEPTH),
      .TAG_W (3),
      .WIDTH (REQ_LANE_W)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .lane_valid (req_lane_valid[s]),
      .lane_tag   (req_lane_src[s]),
      .lane_data  (req_lane_data[s]),
      .head_valid (slice_req_valid[s]),
      .head_tag   (slice_req_src[s]),
      .head_data  (slice_req_data[s]),
      .pop        (slice_req_valid[s] && slice_req_ready[s]),
      .credit     (req_credit[s])
    );
  end

  // ===========================================================================
  // Burst crossbar
  // ===========================================================================

  for (genvar s = 0; s < SLICES; s++) begin : g_bst_lane
    mtt_landing_fifo #(
      .DEPTH (BST_CREDITS),
      .TAG_W (3),
      .WIDTH (BST_LANE_W)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (receive_rst_n),
      .scan_en    (scan_en),
      .lane_valid (slice_bst_valid[s]),
      .lane_tag   (slice_bst_dst[s]),
      .lane_data  (slice_bst_data[s][BST_LANE_W-1:0]),
      .head_valid (bst_head_valid[s]),
      .head_tag   (bst_head_dst[s]),
      .head_data  (bst_head_data[s]),
      .pop        (bst_pop[s]),
      .credit     (slice_bst_ready[s])
    );
  end

  always_comb begin
    bst_pop = '0;
    for (int e = 0; e < ENGINES; e++) begin
      bst_pop = bst_pop | bst_grant[e];
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_bst_port
    mtt_bst_arbiter #(
      .ENGINE (3'(e))
    ) u_arbiter (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .head_valid (bst_head_valid),
      .head_dst   (bst_head_dst),
      .head_data  (bst_head_data),
      .grant      (bst_grant[e]),
      .out_ready  (bst_out_ready[e]),
      .out_valid  (bst_out_valid[e]),
      .out_data   (bst_out_data[e])
    );

    mtt_bst_skid u_skid (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .port_clear_n    (core_rst_n),
      .ports_open      (ports_open),
      .scan_en         (scan_en),
      .in_valid        (bst_out_valid[e]),
      .in_ready        (bst_out_ready[e]),
      .in_data         (bst_out_data[e]),
      .bst_valid       (bst_valid[e]),
      .bst_ready       (bst_ready[e]),
      .bst_data        (bst_data[BST_W*e +: BST_LANE_W]),
      .delivered       (delivered[e]),
      .delivered_slice (delivered_slice[e])
    );

    // Reserved burst bits are zero, so the lanes do not carry them
    assign bst_data[BST_W*e+BST_LANE_W +: BST_W-BST_LANE_W] = '0;
  end

  // ===========================================================================
  // Update distribution
  // ===========================================================================

  mtt_upd_dist u_upd_dist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_clear_n (core_rst_n),
    .ports_open   (ports_open),
    .scan_en      (scan_en),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_data     (upd_data),
    .lane_valid   (slice_upd_valid),
    .lane_ready   (slice_upd_ready),
    .lane_data    (slice_upd_data)
  );

  // ===========================================================================
  // Registers
  // ===========================================================================

  mtt_apb u_apb (
    .pclk           (pclk),
    .presetn        (presetn),
    .rst_n          (rst_n),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .tables_ready   (ports_open),
    .access_request (access_request),
    .access_clear   (access_clear),
    .access_slice   (access_slice),
    .access_field   (access_field),
    .access_ack     (access_ack),
    .core_read_data (core_read_data)
  );

  mtt_core_regs u_core_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .receive_rst_n   (receive_rst_n),
    .apb_rst_n       (apb_rst_n),
    .access_request  (access_request),
    .access_clear    (access_clear),
    .access_slice    (access_slice),
    .access_field    (access_field),
    .access_ack      (access_ack),
    .read_data       (core_read_data),
    .evt_request     (evt_request),
    .evt_burst       (evt_burst),
    .evt_error       (evt_error),
    .evt_parity      (evt_parity),
    .evt_update      (evt_update),
    .evt_refused     (evt_refused),
    .burst_made      (slice_bst_valid),
    .made_engine     (slice_bst_dst),
    .delivered       (delivered),
    .delivered_slice (delivered_slice)
  );

  // ===========================================================================
  // Slices
  // ===========================================================================

  mtt_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .req_valid    (slice_req_valid[0]),
    .req_ready    (slice_req_ready[0]),
    .req_data     ({{(REQ_W-REQ_LANE_W){1'b0}}, slice_req_data[0]}),
    .req_src      (slice_req_src[0]),
    .bst_valid    (slice_bst_valid[0]),
    .bst_ready    (slice_bst_ready[0]),
    .bst_data     (slice_bst_data[0]),
    .bst_dst      (slice_bst_dst[0]),
    .upd_valid    (slice_upd_valid[0]),
    .upd_ready    (slice_upd_ready[0]),
    .upd_data     (slice_upd_data[0]),
    .tables_ready (tables_ready[0]),
    .evt_request  (evt_request[0]),
    .evt_burst    (evt_burst[0]),
    .evt_error    (evt_error[0]),
    .evt_parity   (evt_parity[0]),
    .evt_update   (evt_update[0]),
    .evt_refused  (evt_refused[0]),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     (slice_scan_out[0])
  );

  mtt_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .req_valid    (slice_req_valid[1]),
    .req_ready    (slice_req_ready[1]),
    .req_data     ({{(REQ_W-REQ_LANE_W){1'b0}}, slice_req_data[1]}),
    .req_src      (slice_req_src[1]),
    .bst_valid    (slice_bst_valid[1]),
    .bst_ready    (slice_bst_ready[1]),
    .bst_data     (slice_bst_data[1]),
    .bst_dst      (slice_bst_dst[1]),
    .upd_valid    (slice_upd_valid[1]),
    .upd_ready    (slice_upd_ready[1]),
    .upd_data     (slice_upd_data[1]),
    .tables_ready (tables_ready[1]),
    .evt_request  (evt_request[1]),
    .evt_burst    (evt_burst[1]),
    .evt_error    (evt_error[1]),
    .evt_parity   (evt_parity[1]),
    .evt_update   (evt_update[1]),
    .evt_refused  (evt_refused[1]),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     (slice_scan_out[1])
  );

  mtt_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .req_valid    (slice_req_valid[2]),
    .req_ready    (slice_req_ready[2]),
    .req_data     ({{(REQ_W-REQ_LANE_W){1'b0}}, slice_req_data[2]}),
    .req_src      (slice_req_src[2]),
    .bst_valid    (slice_bst_valid[2]),
    .bst_ready    (slice_bst_ready[2]),
    .bst_data     (slice_bst_data[2]),
    .bst_dst      (slice_bst_dst[2]),
    .upd_valid    (slice_upd_valid[2]),
    .upd_ready    (slice_upd_ready[2]),
    .upd_data     (slice_upd_data[2]),
    .tables_ready (tables_ready[2]),
    .evt_request  (evt_request[2]),
    .evt_burst    (evt_burst[2]),
    .evt_error    (evt_error[2]),
    .evt_parity   (evt_parity[2]),
    .evt_update   (evt_update[2]),
    .evt_refused  (evt_refused[2]),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     (slice_scan_out[2])
  );

  mtt_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .req_valid    (slice_req_valid[3]),
    .req_ready    (slice_req_ready[3]),
    .req_data     ({{(REQ_W-REQ_LANE_W){1'b0}}, slice_req_data[3]}),
    .req_src      (slice_req_src[3]),
    .bst_valid    (slice_bst_valid[3]),
    .bst_ready    (slice_bst_ready[3]),
    .bst_data     (slice_bst_data[3]),
    .bst_dst      (slice_bst_dst[3]),
    .upd_valid    (slice_upd_valid[3]),
    .upd_ready    (slice_upd_ready[3]),
    .upd_data     (slice_upd_data[3]),
    .tables_ready (tables_ready[3]),
    .evt_request  (evt_request[3]),
    .evt_burst    (evt_burst[3]),
    .evt_error    (evt_error[3]),
    .evt_parity   (evt_parity[3]),
    .evt_update   (evt_update[3]),
    .evt_refused  (evt_refused[3]),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     (slice_scan_out[3])
  );

  mtt_slice u_slice4 (
    .clk          (clk),
    .rst_n        (slice_rst_n[4]),
    .req_valid    (slice_req_valid[4]),
    .req_ready    (slice_req_ready[4]),
    .req_data     ({{(REQ_W-REQ_LANE_W){1'b0}}, slice_req_data[4]}),
    .req_src      (slice_req_src[4]),
    .bst_valid    (slice_bst_valid[4]),
    .bst_ready    (slice_bst_ready[4]),
    .bst_data     (slice_bst_data[4]),
    .bst_dst      (slice_bst_dst[4]),
    .upd_valid    (slice_upd_valid[4]),
    .upd_ready    (slice_upd_ready[4]),
    .upd_data     (slice_upd_data[4]),
    .tables_ready (tables_ready[4]),
    .evt_request  (evt_request[4]),
    .evt_burst    (evt_burst[4]),
    .evt_error    (evt_error[4]),
    .evt_parity   (evt_parity[4]),
    .evt_update   (evt_update[4]),
    .evt_refused  (evt_refused[4]),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     (slice_scan_out[4])
  );

  mtt_slice u_slice5 (
    .clk          (clk),
    .rst_n        (slice_rst_n[5]),
    .req_valid    (slice_req_valid[5]),
    .req_ready    (slice_req_ready[5]),
    .req_data     ({{(REQ_W-REQ_LANE_W){1'b0}}, slice_req_data[5]}),
    .req_src      (slice_req_src[5]),
    .bst_valid    (slice_bst_valid[5]),
    .bst_ready    (slice_bst_ready[5]),
    .bst_data     (slice_bst_data[5]),
    .bst_dst      (slice_bst_dst[5]),
    .upd_valid    (slice_upd_valid[5]),
    .upd_ready    (slice_upd_ready[5]),
    .upd_data     (slice_upd_data[5]),
    .tables_ready (tables_ready[5]),
    .evt_request  (evt_request[5]),
    .evt_burst    (evt_burst[5]),
    .evt_error    (evt_error[5]),
    .evt_parity   (evt_parity[5]),
    .evt_update   (evt_update[5]),
    .evt_refused  (evt_refused[5]),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     (slice_scan_out[5])
  );

  mtt_slice u_slice6 (
    .clk          (clk),
    .rst_n        (slice_rst_n[6]),
    .req_valid    (slice_req_valid[6]),
    .req_ready    (slice_req_ready[6]),
    .req_data     ({{(REQ_W-REQ_LANE_W){1'b0}}, slice_req_data[6]}),
    .req_src      (slice_req_src[6]),
    .bst_valid    (slice_bst_valid[6]),
    .bst_ready    (slice_bst_ready[6]),
    .bst_data     (slice_bst_data[6]),
    .bst_dst      (slice_bst_dst[6]),
    .upd_valid    (slice_upd_valid[6]),
    .upd_ready    (slice_upd_ready[6]),
    .upd_data     (slice_upd_data[6]),
    .tables_ready (tables_ready[6]),
    .evt_request  (evt_request[6]),
    .evt_burst    (evt_burst[6]),
    .evt_error    (evt_error[6]),
    .evt_parity   (evt_parity[6]),
    .evt_update   (evt_update[6]),
    .evt_refused  (evt_refused[6]),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     (slice_scan_out[6])
  );

  mtt_slice u_slice7 (
    .clk          (clk),
    .rst_n        (slice_rst_n[7]),
    .req_valid    (slice_req_valid[7]),
    .req_ready    (slice_req_ready[7]),
    .req_data     ({{(REQ_W-REQ_LANE_W){1'b0}}, slice_req_data[7]}),
    .req_src      (slice_req_src[7]),
    .bst_valid    (slice_bst_valid[7]),
    .bst_ready    (slice_bst_ready[7]),
    .bst_data     (slice_bst_data[7]),
    .bst_dst      (slice_bst_dst[7]),
    .upd_valid    (slice_upd_valid[7]),
    .upd_ready    (slice_upd_ready[7]),
    .upd_data     (slice_upd_data[7]),
    .tables_ready (tables_ready[7]),
    .evt_request  (evt_request[7]),
    .evt_burst    (evt_burst[7]),
    .evt_error    (evt_error[7]),
    .evt_parity   (evt_parity[7]),
    .evt_update   (evt_update[7]),
    .evt_refused  (evt_refused[7]),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     (slice_scan_out[7])
  );

endmodule
