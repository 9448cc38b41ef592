// ============================================================================
// core_regs.sv  Core-side configuration registers and read multiplexer
// ============================================================================

module core_regs #(
  parameter int SMOOTHER_TAPS = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        access,
  input  logic                        access_write,
  input  logic [5:0]                  access_address,
  input  logic [11:0]                 access_data,
  input  logic [127:0]                slip_count,
  input  logic [151:0]                slip_capture,
  input  logic [31:0]                 word_count,
  output logic [3:0]                  carrier_en,
  output logic [3:0]                  track_shift,
  output logic [7:0]                  penalty,
  output logic [63:0]                 weight,
  output logic                        weight_epoch,
  output logic [SMOOTHER_TAPS*4-1:0]  coef,
  output logic [7:0]                  clear_slip,
  output logic                        clear_words,
  output logic [31:0]                 read_data
);

  localparam int          COEF_WORDS = SMOOTHER_TAPS / 2;
  localparam logic [7:0]  COEF_RESET = 8'(256 / SMOOTHER_TAPS);

  // Word addresses (byte offset / 4)
  localparam logic [5:0]  CTRL         = 6'h04;
  localparam logic [5:0]  PENALTY      = 6'h05;
  localparam logic [5:0]  CLEAR        = 6'h06;
  localparam logic [5:0]  WEIGHT       = 6'h08;
  localparam logic [5:0]  COEF         = 6'h10;
  localparam logic [5:0]  SLIP_COUNT   = 6'h20;
  localparam logic [5:0]  SLIP_CAPTURE = 6'h28;
  localparam logic [5:0]  WORD_COUNT   = 6'h30;

  logic  write;

  assign write = access & access_write;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      carrier_en  <= 4'hF;
      track_shift <= 4'd8;
    end else if (write && access_address == CTRL) begin
      carrier_en  <= access_data[3:0];
      track_shift <= access_data[11:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      penalty <= 8'h30;
    else if (write && access_address == PENALTY)
      penalty <= access_data[7:0];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst)
        weight[8*k +: 8] <= 8'h20;
      else if (write && access_address == WEIGHT + 6'(k))
        weight[8*k +: 8] <= access_data[7:0];
    end
  end

  // Toggles at every write that can change the normalized weights
  always_ff @(posedge clk) begin
    if (rst)
      weight_epoch <= 1'b0;
    else if (write && (access_address == CTRL || access_address[5:3] == WEIGHT[5:3]))
      weight_epoch <= ~weight_epoch;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COEF_WORDS; i++) begin
      if (rst)
        coef[8*i +: 8] <= COEF_RESET;
      else if (write && access_address == COEF + 6'(i))
        coef[8*i +: 8] <= access_data[7:0];
    end
  end

  // Clear strobes act at the same ctl edge as the write
  assign clear_slip  = (write && access_address == CLEAR) ? access_data[7:0] : 8'h00;
  assign clear_words = write && access_address == CLEAR && access_data[8];

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  // Only mapped words reach this side, the hclk side answers the rest
  always_comb begin
    read_data = 32'h0;
    if (access_address == CTRL)
      read_data = {20'h0, track_shift, 4'h0, carrier_en};
    if (access_address == PENALTY)
      read_data = {24'h0, penalty};
    for (int k = 0; k < 8; k++) begin
      if (access_address == WEIGHT + 6'(k))
        read_data = {24'h0, weight[8*k +: 8]};
    end
    for (int i = 0; i < COEF_WORDS; i++) begin
      if (access_address == COEF + 6'(i))
        read_data = {24'h0, coef[8*i +: 8]};
    end
    for (int k = 0; k < 8; k++) begin
      if (access_address == SLIP_COUNT + 6'(k))
        read_data = {16'h0, slip_count[16*k +: 16]};
    end
    for (int k = 0; k < 8; k++) begin
      if (access_address == SLIP_CAPTURE + 6'(k))
        read_data = {slip_capture[19*k + 18], 5'h0,
                     slip_capture[19*k + 16 +: 2], 2'h0,
                     slip_capture[19*k + 10 +: 6], 6'h0,
                     slip_capture[19*k +: 10]};
    end
    if (access_address == WORD_COUNT)
      read_data = word_count;
  end

endmodule
