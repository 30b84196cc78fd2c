# =============================================================================
# gulch_idb.common.toml  Top-level sign-off settings of every top build
# =============================================================================

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gulch_idb.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gulch_idb.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets beyond the specification's
# -----------------------------------------------------------------------------
# Scan ports take the budget of their chain's clock in functional mode. In
# shift mode the tester gets 2 ns of the 10 ns period on every port.
[[timing.port]]
name      = ["scan_in[0]", "scan_in[2]", "scan_in[4]", "scan_in[6]", "scan_in[8]",
             "scan_out[0]", "scan_out[2]", "scan_out[4]", "scan_out[6]", "scan_out[8]"]
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = ["scan_in[1]", "scan_in[3]", "scan_in[5]", "scan_in[7]", "scan_in[9]",
             "scan_out[1]", "scan_out[3]", "scan_out[5]", "scan_out[7]", "scan_out[9]"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = ["scan_in[10]", "scan_out[10]"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# -----------------------------------------------------------------------------
# Macros and the hardened partition
# -----------------------------------------------------------------------------
# Path table, the kit's macro with the project's model. The layout is made
# with a run-time copy of the kit's abstract whose M4 obstruction stops 0.1 um
# short of the pin edge, so that vias can land on the pins of the turned
# macro.
[[macro]]
name  = "fakeram7_2048x39"
lef   = "$build/flow/top/fakeram7_2048x39.lef"
model = ["macros/fakeram7_2048x39.v"]

# Elastic buffer inside each bank
[[macro]]
name  = "sram_2clk_128x64"
lef   = "$build/lib/sram_2clk_128x64.lef"
lib   = { typical = "$build/lib/sram_2clk_128x64.lib" }
model = ["macros/sram_2clk_128x64.v"]

# Its whole run must have passed on the same GDS; make signoff writes it to
# bank_full in the outline's build folder.
[[macro]]
name   = "crossing_bank"
report = "$build/signoff/bank_full/report.json"
lef    = "$bank_views/crossing_bank.lef"
gds    = "$bank_views/final.gds"
lib    = { slow = "$bank_views/crossing_bank_slow.lib", typical = "$bank_views/crossing_bank_typical.lib", fast = "$bank_views/crossing_bank_fast.lib" }

# -----------------------------------------------------------------------------
# Resets and clock domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_a_n", "rst_b_n", "rst_cfg_n"]
reason = "shift mode takes each reset from its pin through the bypass multiplexer, and the tester holds it steady while it shifts"

[[crossing]]
scheme = "reset"
from   = ["rst_a_n", "rst_b_n", "rst_cfg_n"]
reason = "outside reset pins, each through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_side_a.u_reset.req*", "u_side_a.u_reset.ack*",
          "u_side_b.u_reset.req*", "u_side_b.u_reset.ack*",
          "u_ring.a_req*", "u_ring.b_req*", "u_ring.snap_req*",
          "u_side_a.u_registers.ack*", "u_side_b.u_registers.ack*",
          "u_time.a_req*", "u_time.b_ack*", "u_time.snap_ack*",
          "u_side_a.u_reset.u_reset_sync.delay2*", "u_side_b.u_reset.u_reset_sync.delay2*"]
reason = "four-phase requests and acknowledges of the flush, ring access and time snapshot, and the domains' reset flags"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.access_addr*", "u_ring.access_wdata*", "u_ring.access_write*",
          "u_side_a.u_registers.rdata*", "u_side_b.u_registers.rdata*",
          "u_side_a.u_registers.error*", "u_side_b.u_registers.error*",
          "u_time.a_snap*", "u_time.b_snap*"]
reason = "held access and snapshot data, read only after the synchronized request or acknowledge that follows their capture"

[[crossing]]
scheme = "synchroniser"
from   = ["u_time.a_held*", "u_time.b_held*"]
reason = "flags that a domain holds its snapshot, raised with its acknowledge and crossed through the synchronizer of the domain that reads them"

[[crossing]]
scheme = "qualified"
from   = ["u_time.b_error*", "u_time.snap_error*"]
reason = "snapshot error flags, held with their acknowledge and read only after the synchronized acknowledge that follows their capture"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"
