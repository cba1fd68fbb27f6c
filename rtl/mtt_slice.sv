// ===========================================================================
// mtt_slice.sv : Goshen-MTT slice partition
// ===========================================================================

module mtt_slice
  import mtt_pkg::*;
  import mtt_slice_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Request port
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [REQ_W-1:0]       req_data,
  input  logic [2:0]             req_src,

  // Burst port
  output logic                   bst_valid,
  input  logic                   bst_ready,
  output logic [BST_W-1:0]       bst_data,
  output logic [2:0]             bst_dst,

  // Update port
  input  logic                   upd_valid,
  output logic                   upd_ready,
  input  logic [SLICE_UPD_W-1:0] upd_data,

  // Status and events
  output logic                   tables_ready,
  output logic                   evt_request,
  output logic                   evt_burst,
  output logic                   evt_error,
  output logic                   evt_parity,
  output logic                   evt_update,
  output logic                   evt_refused,

  // Scan
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]             scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Reset register
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // Table clear
  logic       clear_active;
  logic [3:0] clear_run_data;
  logic       clear_validity;
  logic [7:0] clear_address;

  mtt_slice_clear u_clear (
    .clk            (clk),
    .reset          (reset),
    .clear_active   (clear_active),
    .clear_run_data (clear_run_data),
    .clear_validity (clear_validity),
    .clear_address  (clear_address),
    .tables_ready   (tables_ready)
  );

  // Update unit
  logic         update_room;
  logic         update_issue;
  logic         region_update;
  logic [7:0]   region_update_index;
  logic [127:0] region_update_word;
  logic         level1_update;
  logic [8:0]   level1_update_index;
  logic [63:0]  level1_update_word;
  logic         run_update;
  logic [9:0]   run_update_index;
  logic [127:0] run_update_word;
  logic         validity_update;
  logic [6:0]   validity_update_index;
  logic [255:0] validity_update_row;
  logic         update_done;
  logic         update_refused;

  mtt_slice_update u_update (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .tables_ready          (tables_ready),
    .update_room           (update_room),
    .upd_valid             (upd_valid),
    .upd_ready             (upd_ready),
    .upd_data              (upd_data),
    .update_issue          (update_issue),
    .region_update         (region_update),
    .region_update_index   (region_update_index),
    .region_update_word    (region_update_word),
    .level1_update         (level1_update),
    .level1_update_index   (level1_update_index),
    .level1_update_word    (level1_update_word),
    .run_update            (run_update),
    .run_update_index      (run_update_index),
    .run_update_word       (run_update_word),
    .validity_update       (validity_update),
    .validity_update_index (validity_update_index),
    .validity_update_row   (validity_update_row),
    .update_done           (update_done),
    .update_refused        (update_refused)
  );

  // Stage I
  logic                reserve_ok;
  logic                lookup_issue;
  logic                request_taken;
  logic [CONTEXTS-1:0] alloc_write;
  request_t            alloc_request;
  progress_t           alloc_progress;
  logic [CONTEXTS-1:0] grant;
  request_t            read_request;
  progress_t           read_progress;
  logic                writeback_valid;
  logic                writeback_last;
  logic [CONTEXTS-1:0] writeback_select;
  progress_t           writeback_progress;
  logic                ending_v;
  logic                region_enable;
  logic                region_write;
  logic [7:0]          region_address;
  logic [127:0]        region_write_data;
  logic [127:0]        region_word;
  logic                valid_r;
  pass_t               pass_r;
  logic [23:0]         key_tag_r;

  mtt_slice_issue u_issue (
    .clk                 (clk),
    .reset               (reset),
    .tables_ready        (tables_ready),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_data            (req_data),
    .req_src             (req_src),
    .update_issue        (update_issue),
    .reserve_ok          (reserve_ok),
    .lookup_issue        (lookup_issue),
    .request_taken       (request_taken),
    .alloc_write         (alloc_write),
    .alloc_request       (alloc_request),
    .alloc_progress      (alloc_progress),
    .grant               (grant),
    .read_request        (read_request),
    .read_progress       (read_progress),
    .writeback_valid     (writeback_valid),
    .writeback_last      (writeback_last),
    .writeback_select    (writeback_select),
    .ending_v            (ending_v),
    .clear_active        (clear_active),
    .clear_address       (clear_address),
    .region_update       (region_update),
    .region_update_index (region_update_index),
    .region_update_word  (region_update_word),
    .region_enable       (region_enable),
    .region_write        (region_write),
    .region_address      (region_address),
    .region_write_data   (region_write_data),
    .valid_r             (valid_r),
    .pass_r              (pass_r),
    .key_tag_r           (key_tag_r)
  );

  mtt_slice_context u_context (
    .clk                (clk),
    .scan_en            (scan_en),
    .alloc_write        (alloc_write),
    .alloc_request      (alloc_request),
    .alloc_progress     (alloc_progress),
    .writeback_write    (writeback_select & {CONTEXTS{~writeback_last}}),
    .writeback_progress (writeback_progress),
    .read_select        (grant),
    .read_request       (read_request),
    .read_progress      (read_progress)
  );

  mtt_sram_256x128 u_region (
    .clk        (clk),
    .enable     (region_enable),
    .write      (region_write),
    .address    (region_address),
    .write_data (region_write_data),
    .read_data  (region_word)
  );

  // Stage R
  logic [1:0]       level1_enable;
  logic [1:0]       level1_write;
  logic [7:0]       level1_address;
  logic [63:0]      level1_write_data;
  logic [1:0][63:0] level1_word;
  logic             valid_l;
  pass_t            pass_l;
  logic             bank_l;

  mtt_slice_region u_region_stage (
    .clk                 (clk),
    .reset               (reset),
    .valid_r             (valid_r),
    .pass_r              (pass_r),
    .key_tag_r           (key_tag_r),
    .region_word         (region_word),
    .clear_active        (clear_active),
    .clear_address       (clear_address),
    .level1_update       (level1_update),
    .level1_update_index (level1_update_index),
    .level1_update_word  (level1_update_word),
    .level1_enable       (level1_enable),
    .level1_write        (level1_write),
    .level1_address      (level1_address),
    .level1_write_data   (level1_write_data),
    .valid_l             (valid_l),
    .pass_l              (pass_l),
    .bank_l              (bank_l)
  );

  mtt_sram_256x64 u_l1_0 (
    .clk        (clk),
    .enable     (level1_enable[0]),
    .write      (level1_write[0]),
    .address    (level1_address),
    .write_data (level1_write_data),
    .read_data  (level1_word[0])
  );

  mtt_sram_256x64 u_l1_1 (
    .clk        (clk),
    .enable     (level1_enable[1]),
    .write      (level1_write[1]),
    .address    (level1_address),
    .write_data (level1_write_data),
    .read_data  (level1_word[1])
  );

  // Stage L
  logic [3:0]        run_enable;
  logic [3:0]        run_write;
  logic [3:0][7:0]   run_address;
  logic [127:0]      run_write_data;
  logic [3:0][127:0] run_word;
  logic              valid_u;
  pass_t             pass_u;
  logic [1:0]        first_bank_u;
  logic [3:0]        in_chunk_u;

  mtt_slice_level1 u_level1_stage (
    .clk              (clk),
    .reset            (reset),
    .valid_l          (valid_l),
    .pass_l           (pass_l),
    .bank_l           (bank_l),
    .level1_word      (level1_word),
    .clear_active     (clear_active),
    .clear_run_data   (clear_run_data),
    .clear_address    (clear_address),
    .run_update       (run_update),
    .run_update_index (run_update_index),
    .run_update_word  (run_update_word),
    .run_enable       (run_enable),
    .run_write        (run_write),
    .run_address      (run_address),
    .run_write_data   (run_write_data),
    .valid_u          (valid_u),
    .pass_u           (pass_u),
    .first_bank_u     (first_bank_u),
    .in_chunk_u       (in_chunk_u)
  );

  mtt_sram_256x128 u_run0 (
    .clk        (clk),
    .enable     (run_enable[0]),
    .write      (run_write[0]),
    .address    (run_address[0]),
    .write_data (run_write_data),
    .read_data  (run_word[0])
  );

  mtt_sram_256x128 u_run1 (
    .clk        (clk),
    .enable     (run_enable[1]),
    .write      (run_write[1]),
    .address    (run_address[1]),
    .write_data (run_write_data),
    .read_data  (run_word[1])
  );

  mtt_sram_256x128 u_run2 (
    .clk        (clk),
    .enable     (run_enable[2]),
    .write      (run_write[2]),
    .address    (run_address[2]),
    .write_data (run_write_data),
    .read_data  (run_word[2])
  );

  mtt_sram_256x128 u_run3 (
    .clk        (clk),
    .enable     (run_enable[3]),
    .write      (run_write[3]),
    .address    (run_address[3]),
    .write_data (run_write_data),
    .read_data  (run_word[3])
  );

  // Stage U
  logic        valid_a;
  pass_t       pass_a;
  logic [47:0] base_a;
  logic [20:0] delta_a;
  logic [21:0] length_a;
  logic        all_valid_a;
  logic [6:0]  bitmap_row_a;
  logic        hit_a;
  logic        parity_bad_a;

  mtt_slice_run u_run_stage (
    .clk          (clk),
    .reset        (reset),
    .valid_u      (valid_u),
    .pass_u       (pass_u),
    .first_bank_u (first_bank_u),
    .in_chunk_u   (in_chunk_u),
    .run_word     (run_word),
    .valid_a      (valid_a),
    .pass_a       (pass_a),
    .base_a       (base_a),
    .delta_a      (delta_a),
    .length_a     (length_a),
    .all_valid_a  (all_valid_a),
    .bitmap_row_a (bitmap_row_a),
    .hit_a        (hit_a),
    .parity_bad_a (parity_bad_a)
  );

  // Stage A
  logic [1:0]        validity_enable;
  logic [1:0]        validity_write;
  logic [5:0]        validity_address;
  logic [255:0]      validity_write_data;
  logic [1:0][255:0] validity_word;
  logic              valid_v;
  pass_t             pass_v;
  logic [47:0]       host_v;
  logic [21:0]       run_left_v;
  logic [12:0]       page_left_v;
  logic [7:0]        column_v;
  logic              bank_v;
  logic              check_v;

  mtt_slice_address u_address_stage (
    .clk                   (clk),
    .reset                 (reset),
    .valid_a               (valid_a),
    .pass_a                (pass_a),
    .base_a                (base_a),
    .delta_a               (delta_a),
    .length_a              (length_a),
    .all_valid_a           (all_valid_a),
    .bitmap_row_a          (bitmap_row_a),
    .hit_a                 (hit_a),
    .parity_bad_a          (parity_bad_a),
    .clear_active          (clear_validity),
    .clear_address         (clear_address[5:0]),
    .validity_update       (validity_update),
    .validity_update_index (validity_update_index),
    .validity_update_row   (validity_update_row),
    .validity_enable       (validity_enable),
    .validity_write        (validity_write),
    .validity_address      (validity_address),
    .validity_write_data   (validity_write_data),
    .valid_v               (valid_v),
    .pass_v                (pass_v),
    .host_v                (host_v),
    .run_left_v            (run_left_v),
    .page_left_v           (page_left_v),
    .column_v              (column_v),
    .bank_v                (bank_v),
    .check_v               (check_v)
  );

  mtt_sram_64x256 u_valid0 (
    .clk        (clk),
    .enable     (validity_enable[0]),
    .write      (validity_write[0]),
    .address    (validity_address),
    .write_data (validity_write_data),
    .read_data  (validity_word[0])
  );

  mtt_sram_64x256 u_valid1 (
    .clk        (clk),
    .enable     (validity_enable[1]),
    .write      (validity_write[1]),
    .address    (validity_address),
    .write_data (validity_write_data),
    .read_data  (validity_word[1])
  );

  // Stage V
  logic        valid_s;
  pass_t       pass_s;
  logic [47:0] host_s;
  logic [9:0]  length_s;
  logic        fits_s;
  logic        check_s;
  logic        parity_bad_s;
  logic        page_valid_s;

  mtt_slice_validity u_validity_stage (
    .clk           (clk),
    .reset         (reset),
    .valid_v       (valid_v),
    .pass_v        (pass_v),
    .host_v        (host_v),
    .run_left_v    (run_left_v),
    .page_left_v   (page_left_v),
    .column_v      (column_v),
    .bank_v        (bank_v),
    .check_v       (check_v),
    .validity_word (validity_word),
    .ending_v      (ending_v),
    .valid_s       (valid_s),
    .pass_s        (pass_s),
    .host_s        (host_s),
    .length_s      (length_s),
    .fits_s        (fits_s),
    .check_s       (check_s),
    .parity_bad_s  (parity_bad_s),
    .page_valid_s  (page_valid_s)
  );

  // Stage S
  logic          burst_valid;
  queued_burst_t burst;
  logic          good_burst;
  logic          error_burst;
  logic          parity_error;

  mtt_slice_splitter u_splitter (
    .valid_s            (valid_s),
    .pass_s             (pass_s),
    .host_s             (host_s),
    .length_s           (length_s),
    .fits_s             (fits_s),
    .check_s            (check_s),
    .parity_bad_s       (parity_bad_s),
    .page_valid_s       (page_valid_s),
    .burst_valid        (burst_valid),
    .burst              (burst),
    .writeback_valid    (writeback_valid),
    .writeback_last     (writeback_last),
    .writeback_select   (writeback_select),
    .writeback_progress (writeback_progress),
    .good_burst         (good_burst),
    .error_burst        (error_burst),
    .parity_error       (parity_error)
  );

  // Burst output
  logic                        send;
  logic [QUEUE_COUNT_BITS-1:0] queue_count;

  mtt_slice_queue u_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .burst_valid  (burst_valid),
    .burst        (burst),
    .lookup_issue (lookup_issue),
    .reserve_ok   (reserve_ok),
    .send         (send),
    .queue_count  (queue_count),
    .bst_valid    (bst_valid),
    .bst_ready    (bst_ready),
    .bst_data     (bst_data),
    .bst_dst      (bst_dst)
  );

  // Events
  mtt_slice_events u_events (
    .clk            (clk),
    .reset          (reset),
    .request_taken  (request_taken),
    .good_burst     (good_burst),
    .error_burst    (error_burst),
    .parity_error   (parity_error),
    .update_issue   (update_issue),
    .update_done    (update_done),
    .update_refused (update_refused),
    .update_room    (update_room),
    .valid_v        (valid_v),
    .valid_s        (valid_s),
    .queue_count    (queue_count),
    .send           (send),
    .evt_request    (evt_request),
    .evt_burst      (evt_burst),
    .evt_error      (evt_error),
    .evt_parity     (evt_parity),
    .evt_update     (evt_update),
    .evt_refused    (evt_refused)
  );

endmodule
