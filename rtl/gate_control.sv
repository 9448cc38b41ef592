// ============================================================================
// gate_control.sv  Reset stretch, activity and step counters, gate enables
// ============================================================================

module gate_control #(
  parameter int SMOOTHER_TAPS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        accept,
  input  logic        access_pending,
  input  logic        normalize_wake,
  input  logic        hclk_reset,
  output logic [6:0]  step,
  output logic        enable_phm,
  output logic        enable_vit,
  output logic        enable_sym,
  output logic        enable_ctl
);

  localparam int          LATENCY    = 110 + SMOOTHER_TAPS / 2;
  localparam logic [7:0]  PHM_WINDOW = 8'(SMOOTHER_TAPS + 12);
  localparam logic [7:0]  OUT_WINDOW = 8'(LATENCY + 4);

  logic [3:0]  stretch_count;
  logic        stretch_next;
  logic [7:0]  activity;
  logic        phm_next;
  logic        out_next;
  logic        enable_phm_q;
  logic        enable_vit_q;
  logic        enable_sym_q;
  logic        enable_ctl_q;

  // ==========================================================================
  // Reset stretch
  // ==========================================================================

  // Every gate stays open through reset and 8 cycles past its release
  always_ff @(posedge clk) begin
    if (rst)
      stretch_count <= 4'd8;
    else if (stretch_count != 4'd0)
      stretch_count <= stretch_count - 4'd1;
  end

  assign stretch_next = rst | (stretch_count > 4'd1);

  // ==========================================================================
  // Activity and step counters
  // ==========================================================================

  // Cycles since the last accepted word, saturating at 255
  always_ff @(posedge clk) begin
    if (rst)
      activity <= 8'd255;
    else if (accept)
      activity <= 8'd0;
    else if (activity != 8'd255)
      activity <= activity + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      step <= 7'd0;
    else
      step <= step + 7'd1;
  end

  // ==========================================================================
  // Enable registers
  // ==========================================================================

  // Each register holds the enable of the next cycle, so the windows are
  // compared against the counter's next value (activity + 1 unless accept)
  // The weight normalizer lives in phm and runs with no words flowing
  assign phm_next = stretch_next | accept | (activity < PHM_WINDOW - 8'd1) | normalize_wake;
  assign out_next = stretch_next | accept | (activity < OUT_WINDOW - 8'd1);

  always_ff @(posedge clk) begin
    enable_phm_q <= phm_next;
    enable_vit_q <= out_next;
    enable_sym_q <= out_next;
    enable_ctl_q <= out_next | access_pending | hclk_reset;
  end

  // in_valid reaches the phm gate straight from the port
  assign enable_phm = in_valid | enable_phm_q;
  assign enable_vit = enable_vit_q;
  assign enable_sym = enable_sym_q;
  assign enable_ctl = enable_ctl_q;

endmodule
