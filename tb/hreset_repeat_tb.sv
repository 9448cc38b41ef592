// ============================================================================
// hreset_repeat_tb.sv  AHB resets in close succession around held accesses
// ============================================================================

// Seen to fail in the run with core_clk stopping when the bridge's ready is
// taken in the first cycle of the synchronized AHB reset (mutant 5 of the
// mutant check). The read held by the second reset then ends with ERROR.

module hreset_repeat_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real HCLK_PERIOD    = 2.0;
  localparam real HCLK_OFFSET    = 0.37;
  localparam real HCLK_SKEW      = 0.2;
  localparam real WATCHDOG_NS    = 200000.0;
  localparam int  CORE_WAIT_MAX  = 9;
  localparam int  HELD_WAIT_MAX  = 16;
  localparam int  RESTART_CYCLES = 6;
  localparam int  MAX_PRINTED    = 20;

  // assertion points of a reset, in ns after an hclk edge
  localparam real PHASES [3] = '{0.3, 1.0, 1.6};

  localparam logic [1:0]  IDLE   = 2'b00;
  localparam logic [1:0]  NONSEQ = 2'b10;
  localparam logic [2:0]  WORD   = 3'b010;

  localparam logic [11:0] ADDR_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_PENALTY = 12'h014;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic         hclk       = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hresetn    = 1'b0;
  logic         in_ready;
  logic         out_valid;
  logic [519:0] out_data;
  logic         hsel       = 1'b0;
  logic [11:0]  haddr      = '0;
  logic [1:0]   htrans     = IDLE;
  logic         hwrite     = 1'b0;
  logic [31:0]  hwdata     = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [15:0]  scan_out;

  nenagh_csc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (1'b0),
    .in_data    (592'h0),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (WORD),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period   = 1.0;
  bit  core_clock_on = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever begin
      wait (core_clock_on);
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #(HCLK_OFFSET);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0) hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  int    error_count = 0;
  string case_label  = "power-up";

  task automatic fail(input string message);
    error_count++;
    if (error_count <= MAX_PRINTED)
      $display("%0.3f ns ERROR [%s] %s", $realtime, case_label, message);
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog at %0.0f ns in %s", WATCHDOG_NS, case_label);
    $finish;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  task automatic hclk_step(input int cycles);
    repeat (cycles) @(posedge hclk);
    #(HCLK_SKEW);
  endtask

  // Address phase from now until an edge with hreadyout high
  task automatic address_phase(input bit write, input logic [11:0] address);
    hsel   = 1'b1;
    haddr  = address;
    htrans = NONSEQ;
    hwrite = write;
    do
      @(posedge hclk);
    while (hreadyout !== 1'b1);
    #(HCLK_SKEW);
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    haddr  = '0;
  endtask

  task automatic data_phase(input logic [31:0] data, output bit error,
                            output logic [31:0] read_data, output int waits);
    hwdata = data;
    waits  = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout === 1'b1 || waits > 64)
        break;
      waits++;
    end
    error     = hresp === 1'b1;
    read_data = hrdata;
    if (error)
      waits--;
    #(HCLK_SKEW);
  endtask

  task automatic register_read(input logic [11:0] address, input int wait_limit,
                               output logic [31:0] value, output bit okay, input string label);
    bit error;
    int waits;

    address_phase(1'b0, address);
    data_phase(32'h0, error, value, waits);
    okay = !error && waits <= wait_limit;
    if (error)
      fail($sformatf("%s: read of %h ended with ERROR", label, address));
    else if (waits > wait_limit)
      fail($sformatf("%s: read of %h took %0d wait states", label, address, waits));
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value,
                                input string label);
    bit          error;
    logic [31:0] unused;
    int          waits;

    address_phase(1'b1, address);
    data_phase(value, error, unused, waits);
    if (error)
      fail($sformatf("%s: write of %h ended with ERROR", label, address));
    else if (waits > CORE_WAIT_MAX)
      fail($sformatf("%s: write of %h took %0d wait states", label, address, waits));
  endtask

  // ==========================================================================
  // AHB reset
  // ==========================================================================

  // Asserted at any point of the cycle and released just after the first edge
  // that leaves it low for the given number of whole cycles. The master drives
  // IDLE while hresetn is low.
  realtime reset_fall = 0.0;

  task automatic hreset_assert(input real phase);
    #(phase);
    hresetn    = 1'b0;
    hsel       = 1'b0;
    htrans     = IDLE;
    hwrite     = 1'b0;
    haddr      = '0;
    reset_fall = $realtime;
  endtask

  task automatic hreset_hold(input int cycles);
    int edges;

    edges = 0;
    do begin
      @(posedge hclk);
      edges++;
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b at edge %0d of hresetn", hreadyout, hresp, edges));
    end while ($realtime + HCLK_SKEW - reset_fall < cycles * HCLK_PERIOD);
    #(HCLK_SKEW);
    hresetn = 1'b1;
  endtask

  // ==========================================================================
  // Two resets around a held write
  // ==========================================================================

  // A write whose address phase comes just after the first reset is held
  // until that reset ends, and the second reset cuts its data phase. The
  // write takes effect once or not at all. A read in the first cycle after
  // the second reset is held in turn and must then be performed normally.
  // core_clk may stop at any cycle of the second reset and restart once the
  // read waits, because the bus is specified with core_clk not running.
  task automatic two_resets(input int first_cycles, input int start_delay, input int gap,
                            input real phase, input int second_cycles, input int stop,
                            input int read_delay, input logic [7:0] previous,
                            input logic [7:0] cut_value);
    bit          ended;
    bit          ended_error;
    logic [31:0] value;
    logic [31:0] again;
    bit          okay;
    bit          again_okay;

    case_label = $sformatf("first %0d, start %0d, gap %0d, phase %0.1f, second %0d, stop %0d",
                           first_cycles, start_delay, gap, phase, second_cycles, stop);
    case_label = $sformatf("%s, read %0d", case_label, read_delay);
    register_write(ADDR_PENALTY, {24'h0, previous}, "write before the resets");

    // first reset
    hreset_assert(phase);
    hreset_hold(first_cycles);
    hclk_step(start_delay);

    // write held by the synchronized reset
    hsel   = 1'b1;
    haddr  = ADDR_PENALTY;
    htrans = NONSEQ;
    hwrite = 1'b1;
    @(posedge hclk);
    if (hreadyout !== 1'b1)
      fail("address phase after the first reset not accepted");
    #(HCLK_SKEW);
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    haddr  = '0;
    hwdata = {24'h0, cut_value};

    // second reset, unless the write has ended first
    ended       = 1'b0;
    ended_error = 1'b0;
    for (int i = 0; i < gap; i++) begin
      @(posedge hclk);
      if (!ended && hreadyout === 1'b1) begin
        ended       = 1'b1;
        ended_error = hresp === 1'b1;
      end
    end
    if (gap > 0)
      #(HCLK_SKEW);
    hreset_assert(phase);
    if (stop >= 0)
      fork
        begin
          repeat (stop + 1) @(posedge core_clk);
          core_clock_on = 1'b0;
        end
      join_none
    hreset_hold(second_cycles);
    hclk_step(read_delay);

    // read held by the second reset
    fork
      begin
        hclk_step(RESTART_CYCLES);
        core_clock_on = 1'b1;
      end
    join_none
    register_read(ADDR_PENALTY, HELD_WAIT_MAX + RESTART_CYCLES, value, okay,
                  "read after the second reset");
    if (okay && !ended && value[7:0] !== previous && value[7:0] !== cut_value)
      fail($sformatf("PENALTY reads %h after a cut write of %h, before %h", value[7:0], cut_value,
                     previous));
    if (okay && ended && !ended_error && value[7:0] !== cut_value)
      fail($sformatf("PENALTY reads %h after an OKAY write of %h", value[7:0], cut_value));
    if (okay && ended && ended_error && value[7:0] !== previous)
      fail($sformatf("PENALTY reads %h after an ERROR write, before %h", value[7:0], previous));

    // a cut write performed late would show here
    hclk_step(8);
    register_read(ADDR_PENALTY, CORE_WAIT_MAX, again, again_okay, "second read");
    if (okay && again_okay && again[7:0] !== value[7:0])
      fail($sformatf("PENALTY reads %h, then %h", value[7:0], again[7:0]));
    register_read(ADDR_STATUS, 0, value, okay, "STATUS after the resets");
    if (okay && value !== 32'h0)
      fail($sformatf("STATUS reads %h after the AHB resets", value));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    logic [31:0] status;
    bit          okay;
    int          polls;
    int          count;
    string       clock;
    int          stop_first;
    int          stop_last;

    if (!$value$plusargs("clock=%s", clock))
      clock = "running";
    stop_first = clock == "stopping" ? 0 : -1;
    stop_last  = clock == "stopping" ? 9 : -1;

    hclk_step(12);
    hresetn    = 1'b1;
    core_rst_n = 1'b1;
    hclk_step(3);
    polls = 0;
    do begin
      register_read(ADDR_STATUS, 0, status, okay, "STATUS poll");
      polls++;
    end while (status[0] !== 1'b0 && polls < 100);
    if (polls >= 100)
      fail("STATUS.CORE_RESET stays high after core reset release");
    hclk_step(3);

    // sweep of reset widths, start cycles, reset phase and core_clk stop
    count = 0;
    for (int first_cycles = 3; first_cycles <= 4; first_cycles++)
      for (int start_delay = 0; start_delay <= 1; start_delay++)
        for (int gap = 0; gap <= 2; gap++)
          for (int phase = 0; phase < 3; phase++)
            for (int second_cycles = 3; second_cycles <= 4; second_cycles++)
              for (int stop = stop_first; stop <= stop_last; stop++) begin
                two_resets(first_cycles, start_delay, gap, PHASES[phase], second_cycles, stop,
                           count % 2, 8'(8'h30 + 2 * count), 8'(8'h31 + 2 * count));
                count++;
              end

    $display("%0d cases", count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
