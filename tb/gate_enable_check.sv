// ============================================================================
// gate_enable_check.sv  Regional gate enables low while their region idles
// ============================================================================

// Seen to fail with the phm enable register tied to 1 and with the output
// window's enable tied to 1 (mutants 101 and 104 of the mutant check).

// Bound to the ICG cell rather than to gate_control, because the cell stays an
// instance when the mutant check flattens the design. The block's ports are
// read by upward reference.
module gate_enable_check (
  input  logic  clock,
  input  logic  enable,
  input  logic  test_enable
);

  // Windows of the longest accepted smoother (24 taps). They end no earlier
  // than those of the length built, so the rule holds at every length.
  localparam int  PHM_WINDOW = 24 + 12;
  localparam int  OUT_WINDOW = 110 + 24 / 2 + 4;
  localparam int  STRETCH    = 8;
  localparam int  BUS_QUIET  = 32;
  localparam int  SATURATED  = 255;

  // The weight divider keeps phm open for up to 74 cycles after a write of
  // CTRL or WEIGHT takes effect, which comes before the transfer ends, or a
  // few cycles after it when an AHB reset cuts the transfer
  localparam int  NORMALIZE_WINDOW = 74 + 16;

  typedef enum {REGION_CTL, REGION_PHM, REGION_VIT, REGION_SYM, REGION_NONE} region_t;

  region_t  region        = REGION_NONE;
  bit       armed         = 1'b0;
  int       since_release = 0;
  int       idle_cycles   = SATURATED;
  int       quiet_cycles  = 0;
  int       bus_events    = 0;
  int       bus_seen      = 0;
  bit       weight_write  = 1'b0;
  int       since_weight  = SATURATED;

  // ==========================================================================
  // Region from the instance path
  // ==========================================================================

  function automatic bit path_has(input string path, input string name);
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string path;

    path = $sformatf("%m");
    if (path_has(path, "u_gate_ctl."))
      region = REGION_CTL;
    else if (path_has(path, "u_gate_phm."))
      region = REGION_PHM;
    else if (path_has(path, "u_gate_vit."))
      region = REGION_VIT;
    else if (path_has(path, "u_gate_sym."))
      region = REGION_SYM;
    else
      $error("%s is not a regional clock gate", path);
  end

  // ==========================================================================
  // Bus activity, for the ctl region
  // ==========================================================================

  // A transfer, a wait state or the AHB reset can leave an access pending or
  // the hclk reset visible in the core domain for a few cycles afterwards
  always @(posedge nenagh_csc.hclk) begin
    if (!nenagh_csc.hresetn || !nenagh_csc.hreadyout
        || (nenagh_csc.hsel && nenagh_csc.htrans[1] && nenagh_csc.hready))
      bus_events++;
  end

  // A write of CTRL (0x010) or WEIGHT (0x020 to 0x03C), from its address
  // phase to the end of its data phase
  always @(posedge nenagh_csc.hclk) begin
    if (!nenagh_csc.hresetn || nenagh_csc.hreadyout)
      weight_write = 1'b0;
    if (nenagh_csc.hresetn && nenagh_csc.hsel && nenagh_csc.htrans[1] && nenagh_csc.hready
        && nenagh_csc.hwrite
        && (nenagh_csc.haddr[11:2] == 10'h004 || nenagh_csc.haddr[11:5] == 7'h01))
      weight_write = 1'b1;
  end

  // ==========================================================================
  // Closing rule
  // ==========================================================================

  // Sampled mid-cycle, where the enable and the port inputs of the cycle are
  // settled. in_ready low is the synchronized core reset, and a word offered
  // with in_ready high stands for an accepted one, which can only shorten the
  // idle count.
  always @(negedge clock) begin
    if (armed && nenagh_csc.in_ready && since_release >= STRETCH && enable) begin
      case (region)
        REGION_PHM:
          if (!nenagh_csc.in_valid && idle_cycles >= PHM_WINDOW
              && since_weight >= NORMALIZE_WINDOW)
            $error("phm gate open %0d cycles after the last word and %0d after a weight write",
                   idle_cycles, since_weight);
        REGION_VIT, REGION_SYM:
          if (idle_cycles >= OUT_WINDOW)
            $error("%s gate open %0d cycles after the last word",
                   region == REGION_VIT ? "vit" : "sym", idle_cycles);
        REGION_CTL:
          if (idle_cycles >= OUT_WINDOW && quiet_cycles >= BUS_QUIET)
            $error("ctl gate open %0d cycles after the last word, bus quiet", idle_cycles);
        default: ;
      endcase
    end

    // next cycle
    if (test_enable) begin
      armed = 1'b0;
    end else if (!nenagh_csc.in_ready) begin
      armed         = 1'b1;
      since_release = 0;
      idle_cycles   = SATURATED;
    end else begin
      if (since_release < STRETCH)
        since_release++;
      if (nenagh_csc.in_valid)
        idle_cycles = 0;
      else if (idle_cycles < SATURATED)
        idle_cycles++;
    end

    if (weight_write)
      since_weight = 0;
    else if (since_weight < SATURATED)
      since_weight++;

    if (bus_events != bus_seen) begin
      bus_seen     = bus_events;
      quiet_cycles = 0;
    end else if (quiet_cycles < BUS_QUIET) begin
      quiet_cycles++;
    end
  end

endmodule

bind ICGx2_ASAP7_75t_R gate_enable_check u_gate_enable_check (
  .clock       (CLK),
  .enable      (ENA),
  .test_enable (SE)
);
