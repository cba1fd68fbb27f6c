// ===========================================================================
// mtt_event_counter.sv : 32-bit status counter
// ===========================================================================

module mtt_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        event_pulse,
  output logic [31:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      count <= 32'd0;
    else
      count <= count + 32'(event_pulse);
  end

endmodule
