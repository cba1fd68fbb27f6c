// ===========================================================================
// mtt_slice_pkg.sv : slice widths and pipeline records
// ===========================================================================

package mtt_slice_pkg;

  // Sizes
  localparam int CONTEXT_BITS     = (mtt_pkg::CONTEXTS > 1) ? $clog2(mtt_pkg::CONTEXTS) : 1;
  localparam int QUEUE_COUNT_BITS = $clog2(mtt_pkg::OUT_QUEUE + 1);
  localparam int CREDIT_BITS      = $clog2(mtt_pkg::BST_CREDITS + 1);
  localparam int BURST_BITS       = 95;

  typedef logic [CONTEXT_BITS-1:0] context_id_t;

  // Request fields kept for the life of a context
  typedef struct packed {
    logic [31:0] key;
    logic [11:0] tag;
    logic        write;
    logic [2:0]  source;
    logic        format;
  } request_t;

  // Progress fields rewritten by every pass
  typedef struct packed {
    logic [31:0] offset;
    logic [15:0] remaining;
    logic [15:0] position;
  } progress_t;

  // Lookup pass carried through the stages
  typedef struct packed {
    context_id_t context_id;
    logic [11:0] tag;
    logic        write;
    logic [2:0]  source;
    logic [2:0]  slice;
    logic [3:0]  status;
    progress_t   progress;
  } pass_t;

  // Update carried through the stages
  typedef struct packed {
    logic [2:0]   table_code;
    logic [9:0]   index;
    logic         refused;
    logic         half_parity;
    logic [127:0] word;
  } update_t;

  // Burst waiting for a lane credit
  typedef struct packed {
    logic [2:0]            destination;
    logic [BURST_BITS-1:0] burst;
  } queued_burst_t;

endpackage
