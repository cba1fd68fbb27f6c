// ===========================================================================
// mtt_apb.sv : APB slave and local registers on pclk
// ===========================================================================

module mtt_apb
  import mtt_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core status
  input  logic        tables_ready,

  // Handshake to the core side
  output logic        access_request,
  output logic        access_clear,
  output logic [2:0]  access_slice,
  output logic [2:0]  access_field,
  input  logic        access_ack,
  input  logic [31:0] core_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    CORE,
    RESPOND,
    SETTLE
  } state_t;

  logic        apb_rst_n;
  logic        core_rst_n;
  logic        core_running;
  logic        tables_ready_sync;
  logic        ack_sync;
  state_t      state;

  logic        sel_q;
  logic        enable_q;
  logic        write_q;
  logic [11:0] address_q;
  logic [31:0] write_data_q;

  logic        access;
  logic        counter_page;
  logic        counter_read;
  logic        is_id;
  logic        is_status;
  logic        is_scratch;
  logic        is_clear;
  logic        is_core;
  logic        is_local;
  logic [31:0] local_data;
  logic [31:0] status;
  logic [31:0] scratch;

  // Reset and status synchronisers
  mtt_reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_rst_n)
  );

  // The transfer control and STATUS read the core reset state only through
  // its synchronised copy, which asserts two or three pclk edges after
  // rst_n falls. The error bit of a core answer also reads the reset at
  // once, so that an access that the reset meets before its answer still
  // ends with PSLVERR. It is the one flop that does, and it decides nothing
  // else. Neither copy is cleared by the APB reset, so STATUS reads the
  // same across one.
  mtt_reset_state u_core_reset (
    .clk         (pclk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n),
    .state_rst_n (core_running)
  );

  mtt_sync u_tables_ready_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (tables_ready),
    .sync_out (tables_ready_sync)
  );

  mtt_sync u_ack_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (access_ack),
    .sync_out (ack_sync)
  );

  // Input registers
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      sel_q    <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      sel_q    <= psel;
      enable_q <= penable;
    end
  end

  always_ff @(posedge pclk) begin
    write_q      <= pwrite;
    address_q    <= paddr;
    write_data_q <= pwdata;
  end

  // Address decode
  assign access       = sel_q && enable_q;
  assign counter_page = address_q[11:8] == 4'h1 && address_q[1:0] == 2'b00;
  assign counter_read = counter_page && address_q[4:2] < 3'd6 && !write_q;
  assign is_id        = address_q == 12'h000;
  assign is_status    = address_q == 12'h004;
  assign is_scratch   = address_q == 12'h008;
  assign is_clear     = address_q == 12'h00C;
  assign is_core      = counter_read || (is_clear && write_q);
  assign is_local     = ((is_id || is_status) && !write_q) || is_scratch;

  assign status = {18'd0, 6'(CONTEXTS), 6'd0, tables_ready_sync && core_running, !core_running};

  always_comb begin
    local_data = 32'd0;
    if (!write_q && is_id)
      local_data = ID_VALUE;
    if (!write_q && is_status)
      local_data = status;
    if (!write_q && is_scratch)
      local_data = scratch;
  end

  // Transfer control
  // The input registers still show the finished access for one cycle after
  // pready, so SETTLE skips that cycle. The request to the core is high
  // only in CORE.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      state          <= IDLE;
      access_request <= 1'b0;
      pready         <= 1'b0;
      pslverr        <= 1'b0;
      prdata         <= 32'd0;
      scratch        <= 32'd0;
    end else begin
      access_request <= 1'b0;
      pready         <= 1'b0;
      pslverr        <= 1'b0;
      prdata         <= 32'd0;
      case (state)
        IDLE: begin
          if (access) begin
            if (is_core && core_running) begin
              state <= CORE;
            end else begin
              state   <= RESPOND;
              pready  <= 1'b1;
              pslverr <= !is_local;
              prdata  <= local_data;
              if (is_scratch && write_q)
                scratch <= write_data_q;
            end
          end
        end
        CORE: begin
          if (!core_running) begin
            state   <= RESPOND;
            pready  <= 1'b1;
            pslverr <= 1'b1;
          end else if (access_request && ack_sync) begin
            state   <= RESPOND;
            pready  <= 1'b1;
            pslverr <= !core_rst_n;
            if (!write_q)
              prdata <= core_read_data;
          end else begin
            access_request <= access_request || !ack_sync;
          end
        end
        RESPOND: begin
          state <= SETTLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Access fields, held while the request is high
  always_ff @(posedge pclk) begin
    if (state == IDLE) begin
      access_clear <= is_clear && write_data_q[0];
      access_slice <= address_q[7:5];
      access_field <= address_q[4:2];
    end
  end

endmodule
