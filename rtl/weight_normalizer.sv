// ============================================================================
// weight_normalizer.sv  Weights scaled to a sum of 256
// ============================================================================

module weight_normalizer (
  input  logic         clk,
  input  logic         rst,
  input  logic [63:0]  weight,
  input  logic [3:0]   carrier_en,
  input  logic         epoch,
  output logic         wake,
  output logic [63:0]  normalized
);

  logic          epoch_seen;
  logic          restart;
  logic          busy;
  logic          dividing;
  logic [2:0]    trace;
  logic [2:0]    step;
  logic [10:0]   total;
  logic [10:0]   remainder;
  logic [6:0]    quotient;
  logic [7:0]    selected;
  logic [10:0]   partial;
  logic [11:0]   doubled;
  logic          fits;
  logic          last_step;

  // A write of CTRL or WEIGHT toggles the epoch, and a pass starts at the
  // first edge that sees it. The divider never writes a weight while a newer
  // epoch waits, so no n_k mixes two settings.
  assign restart = epoch != epoch_seen;
  assign wake    = restart | busy;

  // ==========================================================================
  // Divider datapath
  // ==========================================================================

  assign selected  = weight[8*trace +: 8] & {8{carrier_en[trace[2:1]]}};
  assign partial   = (step == 3'd0) ? {3'd0, selected} : remainder;
  assign doubled   = {partial, 1'b0};
  assign fits      = doubled >= {1'b0, total};
  assign last_step = step == 3'd7;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_seen <= 1'b0;
      busy       <= 1'b0;
      dividing   <= 1'b0;
      trace      <= 3'd0;
      step       <= 3'd0;
      total      <= 11'd0;
    end else if (restart) begin
      epoch_seen <= epoch;
      busy       <= 1'b1;
      dividing   <= 1'b0;
      trace      <= 3'd0;
      step       <= 3'd0;
      total      <= 11'd0;
    end else if (busy && !dividing) begin
      total <= total + {3'd0, selected};
      trace <= trace + 3'd1;
      if (trace == 3'd7)
        dividing <= 1'b1;
    end else if (busy) begin
      step <= step + 3'd1;
      if (last_step) begin
        trace <= trace + 3'd1;
        if (trace == 3'd7) begin
          busy     <= 1'b0;
          dividing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && dividing) begin
      remainder <= 11'(fits ? doubled - {1'b0, total} : doubled);
      quotient  <= {quotient[5:0], fits};
    end
  end

  // ==========================================================================
  // Normalized weights
  // ==========================================================================

  // With W = 0 every quotient bit would read 1, so the weight is forced to 0.
  // With no carrier enabled the divider leaves the weights alone. A disabled
  // carrier's weights are cleared in every cycle, so the register also stands
  // in for the word's masked copy, and the pass that the enabling CTRL write
  // starts restores them.
  logic store;

  assign store = busy && dividing && last_step && !restart && carrier_en != 4'd0;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst)
        normalized[8*k +: 8] <= 8'd32;
      else if (store && trace == 3'(k))
        normalized[8*k +: 8] <= ((total == 11'd0) ? 8'd0 : {quotient, fits}) & {8{carrier_en[k/2]}};
      else
        normalized[8*k +: 8] <= normalized[8*k +: 8] & {8{carrier_en[k/2]}};
    end
  end

endmodule
