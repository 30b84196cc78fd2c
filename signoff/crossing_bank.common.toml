# =============================================================================
# crossing_bank.common.toml  Crossing bank sign-off settings of every outline
# =============================================================================

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/crossing_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/crossing_bank.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every bank port is registered on both sides of the corridor. The bank keeps
# 200 ps of each cycle and the corridor gets the rest.
[[timing.port]]
name      = ["a_*", "scan_in[0]", "scan_out[0]"]
modes     = ["func"]
input_ns  = [0.0, 0.633]
output_ns = [0.0, 0.633]

[[timing.port]]
name      = ["b_*", "scan_in[1]", "scan_out[1]"]
modes     = ["func"]
input_ns  = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 9.8]
output_ns = [0.0, 9.8]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Elastic buffer, the project's view generated at build time (typical only)
[[macro]]
name  = "sram_2clk_128x64"
lef   = "$build/lib/sram_2clk_128x64.lef"
lib   = { typical = "$build/lib/sram_2clk_128x64.lib" }
model = ["macros/sram_2clk_128x64.v"]

# Path table of the top, named so that the top's bench, which tests the bank
# where it stands, builds
[[macro]]
name  = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.v"]

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the bank receives its resets already through the top's shift-mode bypass, so scan_mode is part of its scan port set only and is not read inside"

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ab_packet_sync.gray*", "u_ab_beat_sync.gray*",
          "u_ba_packet_sync.gray*", "u_ba_beat_sync.gray*"]
reason = "Gray packet and beat counts of each slot, one bit changing per source clock"

[[crossing]]
scheme = "qualified"
from   = ["u_ab_writer.slot_out_hopid*", "u_ab_writer.slot_tsync*", "u_ab_writer.slot_base*",
          "u_ab_writer.slot_budget*", "u_ab_writer.slot_restart*",
          "u_ba_writer.slot_out_hopid*", "u_ba_writer.slot_tsync*", "u_ba_writer.slot_base*",
          "u_ba_writer.slot_budget*", "u_ba_writer.slot_restart*"]
reason = "slot registers load only at an idle slot, before the packet count that the reader synchronizes shows the packet"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"
