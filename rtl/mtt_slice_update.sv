// ===========================================================================
// mtt_slice_update.sv : update checks, parity and table writes
// ===========================================================================

module mtt_slice_update
  import mtt_pkg::*;
  import mtt_slice_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   tables_ready,
  input  logic                   update_room,

  // Update port
  input  logic                   upd_valid,
  output logic                   upd_ready,
  input  logic [SLICE_UPD_W-1:0] upd_data,

  // Issue slot
  output logic                   update_issue,

  // Region write at I
  output logic                   region_update,
  output logic [7:0]             region_update_index,
  output logic [127:0]           region_update_word,

  // Level-1 write at R
  output logic                   level1_update,
  output logic [8:0]             level1_update_index,
  output logic [63:0]            level1_update_word,

  // Run write at L
  output logic                   run_update,
  output logic [9:0]             run_update_index,
  output logic [127:0]           run_update_word,

  // Validity write at A
  output logic                   validity_update,
  output logic [6:0]             validity_update_index,
  output logic [255:0]           validity_update_row,

  // Completion at A
  output logic                   update_done,
  output logic                   update_refused
);

  // Field positions without the slice field
  localparam int SLICE_BITS = UPD_TABLE_LSB - UPD_SLICE_LSB;
  localparam int TABLE_LSB  = UPD_TABLE_LSB - SLICE_BITS;
  localparam int INDEX_LSB  = UPD_INDEX_LSB - SLICE_BITS;
  localparam int INVERT_BIT = UPD_INVERT_BIT - SLICE_BITS;
  localparam int RSVD_LSB   = UPD_RSVD_LSB - SLICE_BITS;
  localparam int DATA_LSB   = UPD_DATA_LSB - SLICE_BITS;

  localparam logic [22:0] CHUNK_BYTES = 23'd2097152;

  // Port registers
  logic                   upd_valid_q;
  logic                   upd_ready_q;
  logic [SLICE_UPD_W-1:0] upd_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      upd_valid_q <= 1'b0;
      upd_ready_q <= 1'b0;
    end else begin
      upd_valid_q <= upd_valid;
      upd_ready_q <= upd_ready;
    end
  end

  always_ff @(posedge clk) begin
    upd_data_q <= upd_data;
  end

  // Ready is raised every other cycle at most, so lookups keep at least
  // half the issue slots.
  logic taken;

  assign taken = upd_valid_q & upd_ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      upd_ready <= 1'b0;
    end else begin
      upd_ready <= tables_ready & update_room & ~upd_ready;
    end
  end

  // Fields
  logic [2:0]   table_code;
  logic [9:0]   index;
  logic         invert;
  logic [14:0]  reserved;
  logic [127:0] data;

  assign table_code = upd_data_q[TABLE_LSB +: 3];
  assign index      = upd_data_q[INDEX_LSB +: 10];
  assign invert     = upd_data_q[INVERT_BIT];
  assign reserved   = upd_data_q[RSVD_LSB +: 15];
  assign data       = upd_data_q[DATA_LSB +: 128];

  // Refusal rules
  logic        code_over;
  logic        index_over;
  logic        outside;
  logic        count_over;
  logic [22:0] run_end;
  logic        run_over;
  logic        refused;

  always_comb begin
    index_over = 1'b0;
    outside    = 1'b0;
    case (table_code)
      TABLE_REGION: begin
        index_over = |index[9:8];
        outside    = |data[127:68];
      end
      TABLE_LEVEL1: begin
        index_over = index[9];
        outside    = |data[127:13];
      end
      TABLE_RUN: begin
        outside    = |data[127:99];
      end
      TABLE_VALID_LOW: begin
        index_over = |index[9:7];
      end
      TABLE_VALID_HIGH: begin
        index_over = |index[9:7];
        outside    = data[127];
      end
      default: ;
    endcase
  end

  assign code_over  = table_code > TABLE_VALID_HIGH;
  assign count_over = (table_code == TABLE_LEVEL1) & (data[12:10] > 3'd4);
  assign run_end    = 23'(data[68:48]) + 23'(data[90:69]);
  assign run_over   = (table_code == TABLE_RUN) & (run_end > CHUNK_BYTES);
  assign refused    = code_over | index_over | outside | count_over | run_over | (|reserved);

  // Stored words with even parity
  logic    parity;
  update_t checked;

  assign parity = ^data[126:0];

  always_comb begin
    checked.table_code = table_code;
    checked.index      = index;
    checked.refused    = refused;
    case (table_code)
      TABLE_LEVEL1: begin
        checked.word        = {64'd0, parity ^ invert, data[62:0]};
        checked.half_parity = 1'b0;
      end
      TABLE_VALID_LOW: begin
        checked.word        = data;
        checked.half_parity = parity ^ data[127];
      end
      TABLE_VALID_HIGH: begin
        checked.word        = data;
        checked.half_parity = parity ^ invert;
      end
      default: begin
        checked.word        = {parity ^ invert, data[126:0]};
        checked.half_parity = 1'b0;
      end
    endcase
  end

  // Prepared update, checked in the next cycle
  logic    prepare_clock;
  update_t prepared;

  mtt_clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      (taken),
    .test_enable (scan_en),
    .gated_clk   (prepare_clock)
  );

  always_ff @(posedge prepare_clock) begin
    prepared <= checked;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_issue <= 1'b0;
    end else begin
      update_issue <= taken;
    end
  end

  // Region write at I
  assign region_update       = update_issue & (prepared.table_code == TABLE_REGION) & ~prepared.refused;
  assign region_update_index = prepared.index[7:0];
  assign region_update_word  = prepared.word;

  // Update stages R, L, U and A
  localparam int STAGES = 4;

  logic    [STAGES-1:0] stage_valid;
  logic    [STAGES-1:0] stage_load;
  update_t              stage_input  [STAGES];
  update_t              stage_update [STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  assign stage_load = {stage_valid[STAGES-2:0], update_issue};

  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    logic    stage_clock;
    update_t stored;

    if (stage == 0) begin : gen_first
      assign stage_input[stage] = prepared;
    end else begin : gen_next
      assign stage_input[stage] = stage_update[stage-1];
    end

    mtt_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      stored <= stage_input[stage];
    end

    assign stage_update[stage] = stored;
  end

  // Level-1 write at R
  assign level1_update       = stage_valid[0] & (stage_update[0].table_code == TABLE_LEVEL1) & ~stage_update[0].refused;
  assign level1_update_index = stage_update[0].index[8:0];
  assign level1_update_word  = stage_update[0].word[63:0];

  // Run write at L
  assign run_update       = stage_valid[1] & (stage_update[1].table_code == TABLE_RUN) & ~stage_update[1].refused;
  assign run_update_index = stage_update[1].index;
  assign run_update_word  = stage_update[1].word;

  // Validity staging register
  update_t      update_a;
  logic         low_half;
  logic         high_half;
  logic         staged_valid;
  logic [6:0]   staged_index;
  logic [127:0] staged_half;
  logic         staged_parity;
  logic         staged_match;
  logic         stage_low;
  logic         staging_clock;

  assign update_a     = stage_update[3];
  assign low_half     = update_a.table_code == TABLE_VALID_LOW;
  assign high_half    = update_a.table_code == TABLE_VALID_HIGH;
  assign staged_match = staged_valid & (staged_index == update_a.index[6:0]);
  assign stage_low    = stage_valid[3] & low_half & ~update_a.refused;

  mtt_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (stage_low),
    .test_enable (scan_en),
    .gated_clk   (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    staged_index  <= update_a.index[6:0];
    staged_half   <= update_a.word;
    staged_parity <= update_a.half_parity;
  end

  // Validity write at A, using up the staged half
  assign validity_update       = stage_valid[3] & high_half & ~update_a.refused & staged_match;
  assign validity_update_index = update_a.index[6:0];
  assign validity_update_row   = {staged_parity ^ update_a.half_parity, update_a.word[126:0], staged_half};

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= stage_low | (staged_valid & ~validity_update);
    end
  end

  // Completion
  assign update_done    = stage_valid[3];
  assign update_refused = update_a.refused | (high_half & ~staged_match);

endmodule
