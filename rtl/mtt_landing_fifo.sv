// ===========================================================================
// mtt_landing_fifo.sv : lane landing FIFO with credit return
// ===========================================================================

module mtt_landing_fifo #(
  parameter int DEPTH = 5,
  parameter int TAG_W = 3,
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Lane
  input  logic             lane_valid,
  input  logic [TAG_W-1:0] lane_tag,
  input  logic [WIDTH-1:0] lane_data,

  // Head
  output logic             head_valid,
  output logic [TAG_W-1:0] head_tag,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,

  // One pulse for each entry popped
  output logic             credit
);

  localparam int INDEX_W = DEPTH > 8 ? 4 : 3;

  logic [DEPTH-1:0]   entry_valid;
  logic [DEPTH-1:0]   write_select;
  logic [DEPTH-1:0]   read_select;
  logic [INDEX_W-1:0] read_index;
  logic [DEPTH-1:0]   entry_clock;
  logic [TAG_W-1:0]   entry_tag  [DEPTH];
  logic [WIDTH-1:0]   entry_data [DEPTH];

  // Entries
  // The free entry under the write pointer loads the lane every cycle, so
  // the lane ends on flops with no logic and lane_valid only moves the
  // pointer. The sender holds one credit per entry and never overruns.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [TAG_W-1:0] stored_tag;
    logic [WIDTH-1:0] stored_data;

    mtt_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[i] && !entry_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      stored_tag  <= lane_tag;
      stored_data <= lane_data;
    end

    assign entry_tag[i]  = stored_tag;
    assign entry_data[i] = stored_data;
  end

  // Head
  // Valid and tag are read through their own pointer, so the wide data
  // select does not load the arbitration path.
  always_comb begin
    head_valid = 1'b0;
    head_tag   = '0;
    head_data  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_index == INDEX_W'(i)) begin
        head_valid = entry_valid[i];
        head_tag   = entry_tag[i];
      end
      head_data = head_data | (entry_data[i] & {WIDTH{read_select[i]}});
    end
  end

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= '0;
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      read_index   <= '0;
      credit       <= 1'b0;
    end else begin
      entry_valid <= (entry_valid & ~(read_select & {DEPTH{pop}})) | (write_select & {DEPTH{lane_valid}});
      if (lane_valid)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        if (read_index == INDEX_W'(DEPTH - 1))
          read_index <= '0;
        else
          read_index <= read_index + 1'b1;
      end
      credit <= pop;
    end
  end

endmodule
