# ============================================================================
# func.sdc  Functional mode constraints of nenagh_csc
# ============================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 40 [get_clocks hclk]
set_clock_uncertainty -hold   8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- test controls
# Functional mode holds test_mode and scan_en low. The flow's own runs set
# TEST_CONTROLS_FREE and leave both free, so that its repair also sees the scan
# and clock-gate test paths that shift mode uses.
if {![info exists ::env(TEST_CONTROLS_FREE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ---------------------------------------------------------------- west: symbol input
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 400 [get_ports {in_valid in_data[*]}]
set_input_delay  {*}$core_outside -min  40 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports in_ready]
set_output_delay {*}$core_outside -min   0 [get_ports in_ready]

# ---------------------------------------------------------------- east: symbol output
set_output_delay {*}$core_outside -max 450 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_outside -min   0 [get_ports {out_valid out_data[*]}]

# ---------------------------------------------------------------- south: AHB-Lite
set bus_outside [at_mean_arrival hclk]
set bus_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]

set_input_delay  {*}$bus_outside -max 1000 $bus_inputs
set_input_delay  {*}$bus_outside -min    0 $bus_inputs
set_output_delay {*}$bus_outside -max 1000 $bus_outputs
set_output_delay {*}$bus_outside -min    0 $bus_outputs

# ---------------------------------------------------------------- south: scan
# Chains 0 to 13 hold core_clk flops and chains 14 and 15 hold hclk flops.
# Each port takes 40% of its own domain's period.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set bus_scan_in   [get_ports {scan_in[14] scan_in[15]}]
set bus_scan_out  [get_ports {scan_out[14] scan_out[15]}]

set_input_delay  {*}$core_outside -max 400 [get_ports scan_en]
set_input_delay  {*}$core_outside -min   0 [get_ports scan_en]
set_input_delay  {*}$bus_outside  -max 800 -add_delay [get_ports scan_en]
set_input_delay  {*}$bus_outside  -min   0 -add_delay [get_ports scan_en]

set_input_delay  {*}$core_outside -max 400 $core_scan_in
set_input_delay  {*}$core_outside -min   0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min   0 $core_scan_out

set_input_delay  {*}$bus_outside  -max 800 $bus_scan_in
set_input_delay  {*}$bus_outside  -min   0 $bus_scan_in
set_output_delay {*}$bus_outside  -max 800 $bus_scan_out
set_output_delay {*}$bus_outside  -min   0 $bus_scan_out

# ---------------------------------------------------------------- resets
# core_rst_n and hresetn are asynchronous at the port and each enters a
# two-stage synchronizer. Setup is bounded to one core_clk period from the pin
# and hold is not checked, because the synchronizer takes either edge. The
# zero input delay names each reset's domain.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$bus_outside  0 [get_ports hresetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# hresetn also forces hreadyout high and hresp OKAY through one gate each.
# Its fall is asynchronous to hclk, so that path has no edge to meet, and a
# bound would take in the ports' output delay. The bench holds both outputs
# at every hclk edge of the reset (hreset_wait).
set_false_path -setup -from [get_ports hresetn] -to [get_ports {hreadyout hresp}]

# ---------------------------------------------------------------- crossings
# core_clk and hclk are asynchronous. Every crossing enters a synchronizer or
# is data held stable behind a synchronized toggle, so setup is bounded to one
# core_clk period and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
