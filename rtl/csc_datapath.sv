// ============================================================================
// csc_datapath.sv  Datapath from input register to output register
// ============================================================================

module csc_datapath #(
  parameter int SMOOTHER_TAPS = 8
) (
  input  logic                        clk_phm,
  input  logic                        clk_vit,
  input  logic                        clk_sym,
  input  logic                        rst,
  input  logic [6:0]                  step,
  input  logic                        accept,
  input  logic [591:0]                in_data,
  input  logic [3:0]                  carrier_en,
  input  logic [3:0]                  track_shift,
  input  logic [7:0]                  penalty,
  input  logic [63:0]                 weight,
  input  logic                        weight_epoch,
  input  logic [SMOOTHER_TAPS*4-1:0]  coef,
  output logic                        normalize_wake,
  output logic                        out_valid,
  output logic [519:0]                out_data,
  output logic [15:0]                 out_quadrant,
  output logic [47:0]                 out_margin,
  output logic [79:0]                 out_residual
);

  logic          word_valid;
  logic [79:0]   phase;
  logic [511:0]  write_symbols;
  logic          residual_valid;
  logic [79:0]   residual;
  logic          y_valid;
  logic [79:0]   y;
  logic [6:0]    y_step;
  logic          dec_valid;
  logic [15:0]   dec_quadrant;
  logic [79:0]   dec_residual;
  logic [47:0]   dec_margin;
  logic [511:0]  read_symbols;

  // ==========================================================================
  // Phase model region
  // ==========================================================================

  ingress u_ingress (
    .clk_phm       (clk_phm),
    .clk_sym       (clk_sym),
    .rst           (rst),
    .accept        (accept),
    .in_data       (in_data),
    .word_valid    (word_valid),
    .phase         (phase),
    .write_symbols (write_symbols)
  );

  phase_model u_phase_model (
    .clk            (clk_phm),
    .rst            (rst),
    .word_valid     (word_valid),
    .phase          (phase),
    .carrier_en     (carrier_en),
    .track_shift    (track_shift),
    .weight         (weight),
    .weight_epoch   (weight_epoch),
    .normalize_wake (normalize_wake),
    .residual_valid (residual_valid),
    .residual       (residual)
  );

  smoother #(
    .SMOOTHER_TAPS (SMOOTHER_TAPS)
  ) u_smoother (
    .clk            (clk_phm),
    .rst            (rst),
    .residual_valid (residual_valid),
    .residual       (residual),
    .coef           (coef),
    .y_valid        (y_valid),
    .y              (y)
  );

  // ==========================================================================
  // Viterbi region
  // ==========================================================================

  assign y_step = step - 7'(7 + SMOOTHER_TAPS / 2);

  csc_viterbi u_viterbi (
    .clk          (clk_vit),
    .rst          (rst),
    .y_step       (y_step),
    .y_valid      (y_valid),
    .y            (y),
    .penalty      (penalty),
    .dec_valid    (dec_valid),
    .dec_quadrant (dec_quadrant),
    .dec_residual (dec_residual),
    .dec_margin   (dec_margin)
  );

  // ==========================================================================
  // Symbol region
  // ==========================================================================

  symbol_store #(
    .SMOOTHER_TAPS (SMOOTHER_TAPS)
  ) u_symbol_store (
    .clk           (clk_sym),
    .step          (step),
    .write_symbols (write_symbols),
    .read_symbols  (read_symbols)
  );

  rewrite u_rewrite (
    .clk          (clk_sym),
    .rst          (rst),
    .dec_valid    (dec_valid),
    .dec_quadrant (dec_quadrant),
    .dec_margin   (dec_margin),
    .dec_residual (dec_residual),
    .symbols      (read_symbols),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_quadrant (out_quadrant),
    .out_margin   (out_margin),
    .out_residual (out_residual)
  );

endmodule
