# ============================================================================
# hameln_rlt_eco.toml : sign-off configuration of release 1.1.1
# ============================================================================

include = "signoff/hameln_rlt.limits.toml"
name    = "hameln_rlt"
design  = "build/eco/1.1/src/design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/hameln_rlt/synth11/1_2_yosys.v"
odb   = "build/flow/results/asap7/hameln_rlt/eco11/6_final.odb"
gds   = "build/flow/results/asap7/hameln_rlt/eco11/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["build/eco/1.1/src/tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/1.1/src/tb/models/fakeram_256x64.v"]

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

# ----------------------------------------------------------------------------
# Against release 1.0
# ----------------------------------------------------------------------------

# ---- [frozen] written by eco/frozen_except.py ----
[frozen]
start  = "build/flow/results/asap7/hameln_rlt/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # 17 new flops, new sinks of the ring tree
    "u_ring.irq_corrected_acked*",
    "u_ring.irq_corrected_enable*",
    # 185 gates of the replaced cones, swept by the patch
    "_202589_",
    "_202590_",
    "_202595_",
    "_202596_",
    "_202601_",
    "_202602_",
    "_202605_",
    "_202608_",
    "_202609_",
    "_202610_",
    "_202611_",
    "_202614_",
    "_202617_",
    "_202618_",
    "_202621_",
    "_202624_",
    "_202625_",
    "_202628_",
    "_202631_",
    "_202632_",
    "_202635_",
    "_202638_",
    "_202639_",
    "_202640_",
    "_202641_",
    "_202643_",
    "_202645_",
    "_202646_",
    "_202648_",
    "_202649_",
    "_202650_",
    "_202651_",
    "_202652_",
    "_202653_",
    "_202654_",
    "_202655_",
    "_202656_",
    "_202657_",
    "_202658_",
    "_202659_",
    "_202660_",
    "_202661_",
    "_202662_",
    "_202663_",
    "_202664_",
    "_202666_",
    "_202667_",
    "_202668_",
    "_202669_",
    "_202670_",
    "_202671_",
    "_202672_",
    "_202673_",
    "_202674_",
    "_202675_",
    "_202676_",
    "_202677_",
    "_202678_",
    "_202679_",
    "_202680_",
    "_202685_",
    "_202686_",
    "_202691_",
    "_202692_",
    "_202696_",
    "_202697_",
    "_202698_",
    "_202699_",
    "_202700_",
    "_202703_",
    "_202704_",
    "_202707_",
    "_202710_",
    "_202711_",
    "_202712_",
    "_202713_",
    "_202718_",
    "_202719_",
    "_202723_",
    "_202724_",
    "_202726_",
    "_202727_",
    "_202728_",
    "_202729_",
    "_202730_",
    "_202733_",
    "_202734_",
    "_202737_",
    "_202740_",
    "_202741_",
    "_202742_",
    "_202743_",
    "_202744_",
    "_202745_",
    "_202746_",
    "_202747_",
    "_202749_",
    "_202750_",
    "_202751_",
    "_202752_",
    "_202753_",
    "_202754_",
    "_202755_",
    "_202756_",
    "_202757_",
    "_202758_",
    "_202760_",
    "_202762_",
    "_202763_",
    "_202764_",
    "_202765_",
    "_202766_",
    "_202768_",
    "_202769_",
    "_202770_",
    "_202771_",
    "_202772_",
    "_202773_",
    "_202774_",
    "_202775_",
    "_202776_",
    "_202777_",
    "_202778_",
    "_202779_",
    "_202780_",
    "_202783_",
    "_202786_",
    "_202787_",
    "_202790_",
    "_202793_",
    "_202794_",
    "_202797_",
    "_202800_",
    "_202801_",
    "_202804_",
    "_202807_",
    "_202808_",
    "_202809_",
    "_202812_",
    "_202815_",
    "_202816_",
    "_202819_",
    "_202822_",
    "_202823_",
    "_202826_",
    "_202829_",
    "_202830_",
    "_202833_",
    "_202836_",
    "_202837_",
    "_202838_",
    "_202839_",
    "_202840_",
    "_202841_",
    "_202844_",
    "_202847_",
    "_202848_",
    "_202852_",
    "_202853_",
    "_202856_",
    "_202859_",
    "_202860_",
    "_202861_",
    "_202862_",
    "_202863_",
    "_202864_",
    "_202869_",
    "_202870_",
    "_202873_",
    "_202876_",
    "_202877_",
    "_202878_",
    "_202879_",
    "_202880_",
    "_209705_",
    "_209706_",
    "_209707_",
    "_225623_",
    "_225624_",
    "_225744_",
    "_225745_",
    "_240482_",
    "_240483_",
    "_240484_",
    "_240485_",
]
reason = "the corrected-error interrupt adds scan flops on ring_clk leaves and replaces the next-state cones of six ring registers, whose old gates are swept; every other cell keeps its place and master"
# ---- end of the written table ----

# ----------------------------------------------------------------------------
# Bounds of the ECO
# ----------------------------------------------------------------------------

# Counts of the frozen check on the repaired trial database: 656 cells of the
# patch and 35 scan buffers added, the 185 swept gates removed and no 1.0
# cell moved. Fill and decap cells are not counted. The block is routed
# again as a whole, because the changed nets could not be routed alone to a
# clean layout, so nets_rerouted has no bound. The frozen check reports it
# in every run. A goal that only computes it would add a recorded figure,
# which the record of 1.0 in runs/signoff.csv does not hold, and recording
# it there would fail the record check of make signoff for 1.0.
[[goal]]
figure = "cells_added"
max = 691

[[goal]]
figure = "cells_removed"
max = 185

[[goal]]
figure = "cells_moved"
max = 0
