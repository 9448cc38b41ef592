// ============================================================================
// slip_counters.sv  Slip counters, slip capture and word counter
// ============================================================================

module slip_counters (
  input  logic          clk,
  input  logic          rst,
  input  logic          out_valid,
  input  logic [7:0]    slip,
  input  logic [15:0]   out_quadrant,
  input  logic [47:0]   out_margin,
  input  logic [79:0]   out_residual,
  input  logic [7:0]    clear_slip,
  input  logic          clear_words,
  output logic [127:0]  slip_count,
  output logic [151:0]  slip_capture,
  output logic [31:0]   word_count
);

  logic [7:0]  slipped;

  assign slipped = out_valid ? slip : 8'h00;

  // ==========================================================================
  // Per-trace counter and capture
  // ==========================================================================

  // A clear meeting a slip leaves the counter at 1 and the capture loaded
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst)
        slip_count[16*k +: 16] <= 16'h0;
      else if (clear_slip[k])
        slip_count[16*k +: 16] <= 16'(slipped[k]);
      else if (slipped[k])
        slip_count[16*k +: 16] <= slip_count[16*k +: 16] + 16'(~&slip_count[16*k +: 16]);
    end
  end

  // Capture: captured flag, quadrant, margin, residual. Revision 1.3 keeps the first slip until a clear
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst)
        slip_capture[19*k +: 19] <= 19'h0;
      else if (slipped[k] && (!nenagh_revision::FIRST_SLIP_CAPTURE || !slip_capture[19*k + 18] || clear_slip[k]))
        slip_capture[19*k +: 19] <= {1'b1, out_quadrant[2*k +: 2], out_margin[6*k +: 6], out_residual[10*k +: 10]};
      else if (clear_slip[k])
        slip_capture[19*k +: 19] <= 19'h0;
    end
  end

  // ==========================================================================
  // Word counter
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      word_count <= 32'h0;
    else if (clear_words)
      word_count <= 32'(out_valid);
    else if (out_valid)
      word_count <= word_count + 32'h1;
  end

endmodule
