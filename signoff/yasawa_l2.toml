# yasawa_l2 sign-off configuration

include = ["signoff/yasawa_l2.limits.toml", "signoff/yasawa_l2.bumps.toml"]
design = "design.json"

# Flat 60,000 cells: give every tool three times its usual time
patience = 3

# clk and cfg_clk come from one source, cfg_clk divided by two with rising edges aligned
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/yasawa_l2/synth.v"
odb = "build/yasawa_l2/final.odb"
gds = "build/yasawa_l2/final.gds"

# Coverage exclusions
[[coverage.exclude]]
module = "yl2_slice_ctrl"
text = ["default: begin"]
reason = "every assignment to state names one of the nine declared states and the state register is reset, so no input leads to an unused state code"

[[coverage.exclude]]
module = "yl2_status"
text = ["st_err_corrected <= corrected_sum[32]", "st_err_uncorrected <= uncorrected_sum[32]", "st_axi_errors <= axi_sum[32]"]
reason = "the 32-bit error counters saturate only after 2^32 counted events, beyond the length of any simulation"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Corners
[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

# SRAM macros
# Power is computed at the typical corner, whose views are run-time copies without
# power tables, so that each macro counts exactly its power.macro_mw.
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib", typical = "build/lib/fakeram7_2048x39.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib" }

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib", typical = "build/lib/fakeram7_256x34.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "build/lib/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }

# Power workload
[power]
workload = "test=workload"
mode = "func"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the pin and released through the reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the pin and released through the reset synchronizer on cfg_clk"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "strapped at the chip level and never changes while rst_n is high"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional ones and the chains are stitched during placement, so scan_in and scan_out reach the chains only in the layout"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every burst is an INCR burst of two 32-byte beats"

[[allow]]
what = "constant_output"
names = ["m_axi_wstrb"]
reason = "writebacks carry whole lines, so every write strobe is set"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]",
         "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]"]
reason = "AXI4 addresses are line-aligned, so the six offset bits are zero"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY, unmapped addresses included"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "every burst has exactly two beats, so the fill buffers count beats and do not read rlast"

[[allow]]
what = "unread_input"
names = ["req_addr[2]", "req_addr[3]"]
reason = "req_addr[3:2] carry address bits 7:6, on which the crossbar has already routed the request to this slice, so the slice takes its line's bits 7:6 from slice_id and ignores them"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last bit wherever a scan chain passes from one clock tree to the other, or steps into a clock leaf whose arrival its hold slack cannot cover"
