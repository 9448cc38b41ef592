// ============================================================================
// nenagh_csc.sv  Nenagh-CSC cycle-slip detector and corrector, top level
// ============================================================================

module nenagh_csc #(
  parameter int SMOOTHER_TAPS = 8
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          in_valid,
  input  logic [591:0]  in_data,
  output logic          in_ready,
  output logic          out_valid,
  output logic [519:0]  out_data,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic          hreadyout,
  output logic          hresp,
  output logic [31:0]   hrdata,
  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The flow stitches the chains to scan_in and scan_out after placement
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  // Resets and clocks
  logic                        core_rst;
  logic                        hrst;
  logic                        core_reset_direct;
  logic                        clk_ctl;
  logic                        clk_phm;
  logic                        clk_vit;
  logic                        clk_sym;
  logic                        enable_ctl;
  logic                        enable_phm;
  logic                        enable_vit;
  logic                        enable_sym;
  logic [6:0]                  step;
  logic                        accept;

  // Access handshake
  logic                        request;
  logic [5:0]                  request_address;
  logic                        request_write;
  logic [11:0]                 request_data;
  logic                        hclk_reset_state;
  logic                        hclk_reset;
  logic                        acknowledge;
  logic                        core_active;
  logic                        response_ok;
  logic [31:0]                 response_data;
  logic                        access_pending;
  logic                        access;
  logic                        bridge_ready;
  logic                        bridge_idle;
  logic                        core_reset;
  logic                        core_blocked;
  logic                        issue;
  logic [5:0]                  issue_address;
  logic                        issue_write;
  logic [11:0]                 issue_data;

  // Registers and counters
  logic [3:0]                  carrier_en;
  logic [3:0]                  track_shift;
  logic [7:0]                  penalty;
  logic [63:0]                 weight;
  logic                        weight_epoch;
  logic                        normalize_wake;
  logic                        slave_ready;
  logic                        slave_response;
  logic [SMOOTHER_TAPS*4-1:0]  coef;
  logic [7:0]                  clear_slip;
  logic                        clear_words;
  logic [31:0]                 read_data;
  logic [127:0]                slip_count;
  logic [151:0]                slip_capture;
  logic [31:0]                 word_count;
  logic [15:0]                 out_quadrant;
  logic [47:0]                 out_margin;
  logic [79:0]                 out_residual;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_hclk_reset (
    .clk       (hclk),
    .rst_n     (hresetn),
    .test_mode (test_mode),
    .rst       (hrst)
  );

  // core_rst_n straight into hclk, for a core_clk that is not running
  reset_sync u_core_reset_hclk (
    .clk       (hclk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_reset_direct)
  );

  // ==========================================================================
  // Symbol interface
  // ==========================================================================

  assign in_ready = ~core_rst;
  assign accept   = in_valid & in_ready & (|carrier_en);

  // ==========================================================================
  // Regional clock gates
  // ==========================================================================

  gate_control #(
    .SMOOTHER_TAPS (SMOOTHER_TAPS)
  ) u_gate_control (
    .clk            (core_clk),
    .rst            (core_rst),
    .in_valid       (in_valid),
    .accept         (accept),
    .access_pending (access_pending),
    .normalize_wake (normalize_wake),
    .hclk_reset     (hclk_reset),
    .step           (step),
    .enable_phm     (enable_phm),
    .enable_vit     (enable_vit),
    .enable_sym     (enable_sym),
    .enable_ctl     (enable_ctl)
  );

  clock_gate u_gate_ctl (
    .clk         (core_clk),
    .enable      (enable_ctl),
    .test_enable (scan_en),
    .gated_clk   (clk_ctl)
  );

  clock_gate u_gate_phm (
    .clk         (core_clk),
    .enable      (enable_phm),
    .test_enable (scan_en),
    .gated_clk   (clk_phm)
  );

  clock_gate u_gate_vit (
    .clk         (core_clk),
    .enable      (enable_vit),
    .test_enable (scan_en),
    .gated_clk   (clk_vit)
  );

  clock_gate u_gate_sym (
    .clk         (core_clk),
    .enable      (enable_sym),
    .test_enable (scan_en),
    .gated_clk   (clk_sym)
  );

  // ==========================================================================
  // AHB-Lite slave and the hclk half of the handshake
  // ==========================================================================

  ahb_slave #(
    .SMOOTHER_TAPS (SMOOTHER_TAPS)
  ) u_ahb_slave (
    .hclk          (hclk),
    .hrst          (hrst),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (slave_ready),
    .hresp         (slave_response),
    .hrdata        (hrdata),
    .core_reset    (core_reset),
    .core_blocked  (core_blocked),
    .bridge_ready  (bridge_ready),
    .bridge_idle   (bridge_idle),
    .response_ok   (response_ok),
    .response_data (response_data),
    .issue         (issue),
    .issue_address (issue_address),
    .issue_write   (issue_write),
    .issue_data    (issue_data)
  );

  // AHB-Lite wants HREADYOUT high throughout reset, and hresetn takes two
  // hclk edges to reach the slave, so the port itself forces the idle answer
  assign hreadyout = slave_ready | ~hresetn;
  assign hresp     = slave_response & hresetn;

  access_bridge_h u_bridge_h (
    .hclk              (hclk),
    .hrst              (hrst),
    .core_reset_direct (core_reset_direct),
    .core_active       (core_active),
    .acknowledge       (acknowledge),
    .issue             (issue),
    .issue_address     (issue_address),
    .issue_write       (issue_write),
    .issue_data        (issue_data),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_data      (request_data),
    .hclk_reset_state  (hclk_reset_state),
    .ready             (bridge_ready),
    .idle              (bridge_idle),
    .core_reset        (core_reset),
    .core_blocked      (core_blocked)
  );

  // ==========================================================================
  // Core-side registers (ctl region)
  // ==========================================================================

  access_bridge_c u_bridge_c (
    .clk              (core_clk),
    .clk_ctl          (clk_ctl),
    .rst              (core_rst),
    .request          (request),
    .hclk_reset_state (hclk_reset_state),
    .read_data        (read_data),
    .core_active      (core_active),
    .acknowledge      (acknowledge),
    .response_ok      (response_ok),
    .response_data    (response_data),
    .hclk_reset       (hclk_reset),
    .pending          (access_pending),
    .access           (access)
  );

  core_regs #(
    .SMOOTHER_TAPS (SMOOTHER_TAPS)
  ) u_core_regs (
    .clk            (clk_ctl),
    .rst            (core_rst),
    .access         (access),
    .access_write   (request_write),
    .access_address (request_address),
    .access_data    (request_data),
    .slip_count     (slip_count),
    .slip_capture   (slip_capture),
    .word_count     (word_count),
    .carrier_en     (carrier_en),
    .track_shift    (track_shift),
    .penalty        (penalty),
    .weight         (weight),
    .weight_epoch   (weight_epoch),
    .coef           (coef),
    .clear_slip     (clear_slip),
    .clear_words    (clear_words),
    .read_data      (read_data)
  );

  slip_counters u_slip_counters (
    .clk          (clk_ctl),
    .rst          (core_rst),
    .out_valid    (out_valid),
    .slip         (out_data[519:512]),
    .out_quadrant (out_quadrant),
    .out_margin   (out_margin),
    .out_residual (out_residual),
    .clear_slip   (clear_slip),
    .clear_words  (clear_words),
    .slip_count   (slip_count),
    .slip_capture (slip_capture),
    .word_count   (word_count)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  csc_datapath #(
    .SMOOTHER_TAPS (SMOOTHER_TAPS)
  ) u_datapath (
    .clk_phm        (clk_phm),
    .clk_vit        (clk_vit),
    .clk_sym        (clk_sym),
    .rst            (core_rst),
    .step           (step),
    .accept         (accept),
    .in_data        (in_data),
    .carrier_en     (carrier_en),
    .track_shift    (track_shift),
    .penalty        (penalty),
    .weight         (weight),
    .weight_epoch   (weight_epoch),
    .coef           (coef),
    .normalize_wake (normalize_wake),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_quadrant   (out_quadrant),
    .out_margin     (out_margin),
    .out_residual   (out_residual)
  );

  assign scan_out = 16'h0;

endmodule
