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
  logic [7:0]  capture_load;

  assign slipped = out_valid ? slip : 8'h00;

  // With first-slip capture a slip loads only an empty capture or one
  // cleared in the same cycle, so later slips wait for the next clear
  always_comb begin
    for (int k = 0; k < 8; k++)
      capture_load[k] = slipped[k] & (~nenagh_revision::FIRST_SLIP_CAPTURE | ~slip_capture[19*k + 18] | clear_slip[k]);
  end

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

  // Capture: captured flag, quadrant, margin, residual
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst)
        slip_capture[19*k +: 19] <= 19'h0;
      else if (capture_load[k])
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
