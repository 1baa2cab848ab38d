# ============================================================================
# hameln_rlt.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/hameln_rlt.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/hameln_rlt/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/hameln_rlt/eco/6_final.odb"
gds   = "build/flow/results/asap7/hameln_rlt/eco/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by placement before the clock tree; scan_out is tied low in the RTL"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from ring_clk to clk flops, open while its launching clock is low"

[[allow]]
what   = "unread_input"
names  = ["s_axis_tuser[15]", "s_axis_tuser[16]", "s_axis_tuser[17]", "s_axis_tuser[18]",
          "s_axis_tuser[19]", "s_axis_tuser[20]", "s_axis_tuser[21]", "s_axis_tuser[22]",
          "s_axis_tuser[23]", "s_axis_tuser[24]", "s_axis_tuser[25]", "s_axis_tuser[26]",
          "s_axis_tuser[27]", "s_axis_tuser[28]", "s_axis_tuser[29]", "s_axis_tuser[30]",
          "s_axis_tuser[31]"]
reason = "TUSER bits 31:15 are reserved and ignored by the interface specification"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_sync.meta"]
reason = "core reset, asserted asynchronously at the pin and synchronized into clk by a two-stage rlt_sync"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring.u_rst_sync.meta"]
reason = "ring reset, asserted asynchronously at the pin and synchronized into ring_clk by a two-stage rlt_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.cmd_ack", "u_core_regs.mirror_req", "u_core_reset.core_ready",
          "u_ring.cmd_req", "u_ring.mirror_ack"]
reason = "four-phase handshake levels (command request and acknowledge, mirror request and acknowledge) and the core ready level, each into a two-stage rlt_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.cmd_word", "u_ring.slot_group", "u_ring.nominal", "u_ring.cfg_min_sweeps",
          "u_ring.cfg_max_iter", "u_ring.cfg_init_variance", "u_ring.init_mean",
          "u_ring.cfg_conv_threshold"]
reason = "command word and configuration held in ring_clk from the command request until its acknowledge; the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.mirror_result", "u_core_regs.mirror_counters",
          "u_core_regs.mirror_config_valid"]
reason = "status mirror held in clk from the mirror request until its acknowledge; the ring copies it only on the synchronized request"
