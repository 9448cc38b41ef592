// ============================================================================
// ahb_slave.sv  AHB-Lite slave, address decode and response
// ============================================================================

module ahb_slave #(
  parameter int SMOOTHER_TAPS = 8
) (
  input  logic         hclk,
  input  logic         hrst,
  input  logic         hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  // haddr[1:0] is ignored, htrans[0] only tells SEQ from NONSEQ, and no
  // writable field sits above hwdata[11]
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         core_reset,
  input  logic         core_blocked,
  input  logic         bridge_ready,
  input  logic         bridge_idle,
  input  logic         response_ok,
  input  logic [31:0]  response_data,
  output logic         issue,
  output logic [5:0]   issue_address,
  output logic         issue_write,
  output logic [11:0]  issue_data
);

  localparam logic [31:0]  ID_VALUE = {16'h4E43, nenagh_revision::VERSION, 8'(SMOOTHER_TAPS)};
  localparam logic [9:0]   COEF_END = 10'(16 + SMOOTHER_TAPS / 2);

  logic        start;
  logic [9:0]  word;
  logic        id_word;
  logic        status_word;
  logic        core_rw_word;
  logic        core_ro_word;
  logic        rejected;
  logic        start_local;
  logic        start_core;
  logic        start_error;

  logic        waiting;
  logic        error_first;
  logic        error_second;
  logic        issued;
  logic [2:0]  recent;
  logic [5:0]  address;
  logic        write;
  logic [11:0] write_data;
  logic        keep;
  logic        held;
  logic        complete;

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  // Decode and capture keep working in reset, where the master drives IDLE
  assign start = hsel & hready & htrans[1];
  assign word  = haddr[11:2];

  assign id_word      = word == 10'h000;
  assign status_word  = word == 10'h001;
  assign core_rw_word = (word >= 10'h004 && word <= 10'h006) || (word >= 10'h008 && word < COEF_END);
  assign core_ro_word = word >= 10'h020 && word <= 10'h030;

  assign rejected = (hsize != 3'b010)
                  | ~(id_word | status_word | core_rw_word | core_ro_word)
                  | (hwrite & ~core_rw_word);

  assign start_local = start & ~rejected & (id_word | status_word);
  assign start_core  = start & ~rejected & (core_rw_word | core_ro_word) & ~core_blocked;
  assign start_error = start & (rejected | ((core_rw_word | core_ro_word) & core_blocked));

  // ==========================================================================
  // Data phase
  // ==========================================================================

  // In reset only a transfer captured in the last three cycles is kept, so a
  // first-cycle transfer waits out the reset while power-up state clears
  assign keep     = ~hrst | (|recent);
  assign held     = waiting & keep;
  assign complete = held & issued & bridge_idle;

  // Reads are issued with the address phase, writes with the data
  assign issue = (start_core & ~hwrite & bridge_ready)
               | (held & ~issued & ~core_blocked & bridge_ready);

  always_ff @(posedge hclk) begin
    waiting      <= start_core | (held & ~core_blocked & ~complete);
    error_first  <= start_error | (held & (core_blocked | (complete & ~response_ok)));
    error_second <= error_first & keep;
    issued       <= issue | (issued & held & ~core_blocked & ~complete);
    recent       <= {recent[1:0], start};
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      address <= word[5:0];
      write   <= hwrite;
    end
  end

  // Write data is taken in the first data-phase cycle. No writable field
  // sits above bit 11.
  always_ff @(posedge hclk) begin
    if (waiting & recent[0])
      write_data <= hwdata[11:0];
  end

  assign issue_address = waiting ? address : word[5:0];
  assign issue_write   = waiting ? write : hwrite;
  assign issue_data    = recent[0] ? hwdata[11:0] : write_data;

  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge hclk) begin
    if (start_local)
      hrdata <= id_word ? ID_VALUE : {31'h0, core_reset};
    else if (complete & ~write)
      hrdata <= response_data;
  end

  assign hreadyout = ~(waiting | error_first);
  assign hresp     = error_first | error_second;

endmodule
