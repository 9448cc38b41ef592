// ============================================================================
// phase_model.sv  Offset tracking, weighted common phase, residuals
// ============================================================================

module phase_model (
  input  logic         clk,
  input  logic         rst,
  input  logic         word_valid,
  input  logic [79:0]  phase,
  input  logic [3:0]   carrier_en,
  input  logic [3:0]   track_shift,
  input  logic [63:0]  weight,
  input  logic         weight_epoch,
  output logic         normalize_wake,
  output logic         residual_valid,
  output logic [79:0]  residual
);

  // ==========================================================================
  // Product tree shape
  // ==========================================================================

  // 64 weight-bit rows and one constant row, reduced by 3:2 levels. The
  // agreed quarter turn joins as one more row at level JOIN, the last level
  // of P2, because its vote and tie-break are as deep as the levels before.
  // The first SPLIT levels run in P2, the others in P3.
  localparam int ROWS  = 65;
  localparam int JOIN  = 8;
  localparam int SPLIT = 8;

  function automatic int rows_into(int level);
    int rows;
    rows = ROWS;
    for (int l = 1; l <= level; l++) begin
      if (l == JOIN)
        rows = rows + 1;
      if (l < level)
        rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int rows_after(int levels);
    int rows;
    rows = rows_into(levels + 1);
    if (levels + 1 == JOIN)
      rows = rows - 1;
    return rows;
  endfunction

  function automatic int tree_depth();
    int depth;
    depth = 0;
    while (rows_after(depth) > 2)
      depth++;
    return depth;
  endfunction

  localparam int LEVELS  = tree_depth();
  localparam int CARRIED = rows_after(SPLIT);

  // ==========================================================================
  // Loop state and stage registers
  // ==========================================================================

  // Per-trace values of 16 bits sit at [16k +: 16], errors at [14k +: 14]
  logic                  seeded;
  logic [127:0]          offset;
  logic [15:0]           slip_state;
  logic [63:0]           normalized;

  logic                  p1_valid;
  logic [127:0]          p1_y;
  logic [3:0]            p1_enable;
  logic [1:0]            p1_reference;
  logic [7:0]            p1_reference_phase;
  logic [7:0]            frame;

  logic                  p2_valid;
  logic [127:0]          p2_y_inverted;
  logic [24*CARRIED-1:0] p2_row;

  logic [111:0]          p3_error;

  // ==========================================================================
  // Weight normalization
  // ==========================================================================

  weight_normalizer u_normalizer (
    .clk        (clk),
    .rst        (rst),
    .weight     (weight),
    .carrier_en (carrier_en),
    .epoch      (weight_epoch),
    .wake       (normalize_wake),
    .normalized (normalized)
  );

  // ==========================================================================
  // P1 reference and offset removal
  // ==========================================================================

  logic [3:0]   entry_first;
  logic [1:0]   reference;
  logic         seed;
  logic [9:0]   seed_phase;
  logic [127:0] x;
  logic [15:0]  x_reference;
  logic [127:0] y;

  assign seed = word_valid & ~seeded;

  // The reference follows the enables that accepted the word, decoded into
  // a local one-hot register so that the reference select is one AND-OR deep
  always_ff @(posedge clk) begin
    entry_first <= (carrier_en == 4'd0) ? 4'b0001 : carrier_en & (~carrier_en + 4'd1);
  end

  always_comb begin
    reference   = {entry_first[3] | entry_first[2], entry_first[3] | entry_first[1]};
    seed_phase  = 10'd0;
    x_reference = 16'd0;
    for (int c = 0; c < 4; c++) begin
      seed_phase  = seed_phase  | (phase[20*c +: 10] & {10{entry_first[c]}});
      x_reference = x_reference | (x[32*c +: 16] & {16{entry_first[c]}});
    end
  end

  // y_k = (phi_k - o_k) - (phi_r - o_r), each difference taken first, so
  // that the reference select sits between two short adders
  always_comb begin
    for (int k = 0; k < 8; k++)
      x[16*k +: 16] = {phase[10*k +: 10], 6'd0} - offset[16*k +: 16];
    for (int k = 0; k < 8; k++)
      y[16*k +: 16] = x[16*k +: 16] - x_reference;
  end

  always_ff @(posedge clk) begin
    if (rst)
      p1_valid <= 1'b0;
    else
      p1_valid <= word_valid;
  end

  // Bits 15:8 of Cref go on to the tie-break of P2. For the first word the
  // offsets are still zero, so this is {phi_r, 6'b0} as well.
  always_ff @(posedge clk) begin
    p1_y               <= seed ? 128'd0 : y;
    p1_enable          <= carrier_en;
    p1_reference       <= reference;
    p1_reference_phase <= x_reference[15:8];
  end

  always_ff @(posedge clk) begin
    if (rst)
      seeded <= 1'b0;
    else if (word_valid)
      seeded <= 1'b1;
  end

  // ==========================================================================
  // P2 quarter-turn agreement
  // ==========================================================================

  // Each enabled trace votes for its quarter turn from the reference, less
  // its own slip state against the reference's, and the value with the most
  // votes wins. A trace that slipped long ago thus votes with the others, and
  // only a slip newer than its state stands out. On a tie the value that
  // keeps the word's quarter frame nearest the previous accepted word's wins
  // (preferred), so that a slip of the reference itself is told from a slip
  // of the trace it ties with; if the preferred value is not among the most
  // votes, the lowest of them wins.
  logic [3:0] votes [4];
  logic [3:0] most;
  logic [1:0] lowest_most;
  logic [7:0] frame_delta;
  logic [1:0] turn;
  logic [1:0] preferred;
  logic [1:0] agreed;
  logic [1:0] reference_state;

  always_comb begin
    case (p1_reference)
      2'd1:    reference_state = slip_state[4 +: 2];
      2'd2:    reference_state = slip_state[8 +: 2];
      2'd3:    reference_state = slip_state[12 +: 2];
      default: reference_state = slip_state[0 +: 2];
    endcase
  end

  always_comb begin
    for (int v = 0; v < 4; v++)
      votes[v] = 4'd0;
    for (int k = 0; k < 8; k++) begin
      logic [1:0] quarter;

      quarter = p1_y[16*k+14 +: 2] + {1'b0, p1_y[16*k+13]} - slip_state[2*k +: 2] + reference_state;
      for (int v = 0; v < 4; v++)
        votes[v] = votes[v] + {3'd0, p1_enable[k/2] && quarter == 2'(v)};
    end
  end

  // t, the whole quarter turns from the previous frame to Cref, rounded on
  // bits 15:8, and the value p = s_r - t that keeps the frame where it was
  always_comb begin
    frame_delta = p1_reference_phase - frame;
    turn        = frame_delta[7:6] + {1'b0, frame_delta[5]};
    preferred   = reference_state - turn;
  end

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      most[v] = 1'b1;
      for (int u = 0; u < 4; u++)
        if (u != v && votes[u] > votes[v])
          most[v] = 1'b0;
    end
    if (most[0])
      lowest_most = 2'd0;
    else if (most[1])
      lowest_most = 2'd1;
    else if (most[2])
      lowest_most = 2'd2;
    else
      lowest_most = 2'd3;
    agreed = most[preferred] ? preferred : lowest_most;
  end

  // Bits 15:8 of the quarter frame F = Cref + (A - s_r) * 2^14 of the last
  // accepted word
  always_ff @(posedge clk) begin
    if (rst)
      frame <= 8'd0;
    else if (p1_valid)
      frame <= {p1_reference_phase[7:6] + agreed - reference_state, p1_reference_phase[5:0]};
  end

  // ==========================================================================
  // P2 weighting, P3 end of the carry-save sum
  // ==========================================================================

  // Rows enter unsigned with the sign bit inverted, ordered by weight bit so
  // that each 3:2 group adds aligned rows. The 64 corrections of -2^(13+j)
  // add up to +2^16 modulo 2^24, which is the last row.
  logic [24*CARRIED-1:0] split_rows;

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [23:0] row [rows_after(level)];

    if (level == 0) begin : g_product
      for (genvar k = 0; k < 8; k++) begin : g_trace
        logic [7:0] trace_weight;

        assign trace_weight = normalized[8*k +: 8];

        for (genvar j = 0; j < 8; j++) begin : g_bit
          assign row[8*j+k] = {10'd0, ~(trace_weight[j] & p1_y[16*k+13]), p1_y[16*k +: 13] & {13{trace_weight[j]}}} << j;
        end
      end

      // The reference's slip state comes off the agreed quarter turn
      assign row[64] = {2'd0 - reference_state, 22'h01_0000};
    end else begin : g_compress
      localparam int INPUTS = rows_into(level);
      localparam int GROUPS = INPUTS / 3;

      logic [23:0] source [INPUTS];

      for (genvar r = 0; r < rows_after(level - 1); r++) begin : g_source
        if (level == SPLIT + 1) begin : g_registered
          assign source[r] = p2_row[24*r +: 24];
        end else begin : g_direct
          assign source[r] = g_level[level-1].row[r];
        end
      end

      if (level == JOIN) begin : g_join
        assign source[INPUTS-1] = {agreed, 22'd0};
      end

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [23:0] a;
        logic [23:0] b;
        logic [23:0] c;

        assign a          = source[3*g];
        assign b          = source[3*g+1];
        assign c          = source[3*g+2];
        assign row[2*g]   = a ^ b ^ c;
        assign row[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < INPUTS; r++) begin : g_pass
        assign row[r-GROUPS] = source[r];
      end
    end
  end

  for (genvar r = 0; r < CARRIED; r++) begin : g_split
    assign split_rows[24*r +: 24] = g_level[SPLIT].row[r];
  end

  always_ff @(posedge clk) begin
    if (rst)
      p2_valid <= 1'b0;
    else
      p2_valid <= p1_valid;
  end

  // y passes P2 inverted, so with QN-only flops it loads the P1 register's
  // QN and the copy needs no inverters
  always_ff @(posedge clk) begin
    p2_y_inverted <= ~p1_y;
    p2_row        <= split_rows;
  end

  // ==========================================================================
  // P3 mean and residual
  // ==========================================================================

  // The mean is bits 23:8 of the sum plus the carry out of its low byte, and
  // every y - mean takes it in carry-save form
  logic [23:0]  total_sum;
  logic [23:0]  total_carry;
  logic         low_carry;
  logic [127:0] difference;

  assign total_sum   = g_level[LEVELS].row[0];
  assign total_carry = g_level[LEVELS].row[1];
  assign low_carry   = 1'(({1'b0, total_sum[7:0]} + {1'b0, total_carry[7:0]}) >> 8);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [15:0] a;
      logic [15:0] b;
      logic [15:0] c;

      a                      = ~p2_y_inverted[16*k +: 16];
      b                      = ~total_sum[23:8];
      c                      = ~total_carry[23:8];
      difference[16*k +: 16] = (a ^ b ^ c) + {((a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0])), 1'b1} + {15'd0, ~low_carry};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      residual_valid <= 1'b0;
    else
      residual_valid <= p2_valid;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      residual[10*k +: 10] <= difference[16*k+6 +: 10];
      p3_error[14*k +: 14] <= difference[16*k +: 14];
    end
  end

  // ==========================================================================
  // P4 offset and slip state update
  // ==========================================================================

  // Quarter turn of each residual, rounded
  always_ff @(posedge clk) begin
    if (rst) begin
      slip_state <= 16'd0;
    end else if (residual_valid) begin
      for (int k = 0; k < 8; k++)
        slip_state[2*k +: 2] <= residual[10*k+8 +: 2] + {1'b0, residual[10*k+7]};
    end
  end

  // (e + 2^(ts-1)) >>> ts is taken as (e >>> ts) plus bit ts-1 of e, and
  // that bit becomes the carry-in of the offset adder
  logic [127:0] shifted;
  logic [7:0]   round;
  logic [3:0]   shift_q;

  // Local copy of TRACK_SHIFT, because the register file's own flop sat
  // across the block from the eight shifters
  always_ff @(posedge clk) begin
    shift_q <= track_shift;
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic signed [15:0] error_wide;

      error_wide          = {{2{p3_error[14*k+13]}}, p3_error[14*k +: 14]};
      shifted[16*k +: 16] = error_wide >>> shift_q;
      round[k]            = error_wide[shift_q - 4'd1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= 128'd0;
    end else if (residual_valid && shift_q != 4'd0) begin
      for (int k = 0; k < 8; k++)
        offset[16*k +: 16] <= offset[16*k +: 16] + shifted[16*k +: 16] + {15'd0, round[k]};
    end else if (seed) begin
      for (int k = 0; k < 8; k++)
        offset[16*k +: 16] <= {phase[10*k +: 10] - seed_phase, 6'd0};
    end
  end

endmodule
