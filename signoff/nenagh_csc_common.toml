# ============================================================================
# nenagh_csc_common.toml  Sign-off settings shared by both revisions
# ============================================================================

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- inserted test logic
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "htrans[0]",
          "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]",
          "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]",
          "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]",
          "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "only word transfers are served, so haddr[1:0] is ignored, htrans[0] only tells SEQ from NONSEQ, and no register field lies above hwdata[11]"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_hclk.u_sync.stage"]
modes  = ["func"]
reason = "core reset synchronized into hclk as well, so the bus side sees it while core_clk is stopped"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "hresetn"]
modes  = ["func"]
reason = "asynchronous reset ports, each released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge_h.request", "u_bridge_c.acknowledge"]
reason = "request and acknowledge toggles of the register access handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge_c.core_active", "u_bridge_h.hclk_reset_state"]
reason = "each domain's reset state, synchronized into the other"

[[crossing]]
scheme   = "qualified"
from     = ["u_bridge_h.request_address", "u_bridge_h.request_write", "u_bridge_h.request_data"]
gated_by = ["u_bridge_c.u_sync_request.q"]
reason   = "request fields held from the toggle until the acknowledge returns"

[[crossing]]
scheme   = "qualified"
from     = ["u_bridge_c.response_data", "u_bridge_c.response_ok"]
gated_by = ["u_bridge_h.u_sync_acknowledge.q"]
reason   = "response held from the acknowledge toggle until the next request"

# ---------------------------------------------------------------- extra benches
# Both benches carry the regional gate checker, which is bound inside the
# block and so may not join the release bench. The second run of
# hreset_repeat_tb stops core_clk at each cycle of the second AHB reset.
[[extra_bench]]
top       = "nenagh_csc_tb"
files     = ["tb/nenagh_csc_tb.sv", "tb/gate_enable_check.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+test=bubbles", "+test=carriers", "+test=core_reset",
             "+test=hreset", "+test=clock_stopped"]

[[extra_bench]]
top       = "hreset_repeat_tb"
files     = ["tb/hreset_repeat_tb.sv", "tb/gate_enable_check.sv"]
timescale = "1ns/1ps"
plusargs  = ["+clock=running", "+clock=stopping"]
