# ============================================================================
# hameln_rlt_eco12.toml : sign-off configuration of release 1.2
# ============================================================================

include = "signoff/hameln_rlt.limits.toml"
name    = "hameln_rlt"
design  = "build/eco/1.2/src/design.json"

# The comparison of the final netlist with the RTL takes about 40 minutes
# before its proof on this block. Twice the patience of 1.0 leaves the
# host's load room.
patience = 8

[files]
synth = "build/flow/results/asap7/hameln_rlt/synth12/1_2_yosys.v"
odb   = "build/flow/results/asap7/hameln_rlt/eco12/6_final.odb"
gds   = "build/flow/results/asap7/hameln_rlt/eco12/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["build/eco/1.2/src/tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/1.2/src/tb/models/fakeram_256x64.v"]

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
reason = "status mirror loaded in clk only while the mirror request and its synchronized acknowledge are low, core_ready is high and 33 clk cycles have passed since the request fell, longer than the ring's synchronized request can stay high after a core or ring reset, and the request rises with the load; the ring copies the mirror only on the synchronized request"

# ----------------------------------------------------------------------------
# Against release 1.1.1
# ----------------------------------------------------------------------------

# ---- [frozen] written by eco/frozen_except.py ----
[frozen]
start  = "build/flow/results/asap7/hameln_rlt/eco11/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # 6 new flops, new sinks of the clk tree
    "u_core_regs.mirror_wait*",
    "u_core_regs.mirror_wait_done*",
    # 367 gates of the replaced cones, swept by the patch
    "_206867_",
    "_206871_",
    "_206872_",
    "_206874_",
    "_206875_",
    "_206877_",
    "_206878_",
    "_206880_",
    "_206881_",
    "_206883_",
    "_206884_",
    "_206886_",
    "_206887_",
    "_206889_",
    "_206890_",
    "_206892_",
    "_206893_",
    "_206895_",
    "_206896_",
    "_206900_",
    "_206901_",
    "_206904_",
    "_206905_",
    "_206907_",
    "_206908_",
    "_206910_",
    "_206911_",
    "_206913_",
    "_206914_",
    "_206916_",
    "_206917_",
    "_206919_",
    "_206920_",
    "_206922_",
    "_206923_",
    "_206925_",
    "_206926_",
    "_206928_",
    "_206929_",
    "_206932_",
    "_206933_",
    "_206936_",
    "_206937_",
    "_206939_",
    "_206940_",
    "_206942_",
    "_206943_",
    "_206945_",
    "_206946_",
    "_206948_",
    "_206949_",
    "_206951_",
    "_206952_",
    "_206954_",
    "_206955_",
    "_206957_",
    "_206958_",
    "_206960_",
    "_206961_",
    "_206965_",
    "_206966_",
    "_206969_",
    "_206970_",
    "_206972_",
    "_206973_",
    "_206975_",
    "_206976_",
    "_206978_",
    "_206979_",
    "_206981_",
    "_206982_",
    "_206984_",
    "_206985_",
    "_206987_",
    "_206988_",
    "_206990_",
    "_206991_",
    "_206993_",
    "_206994_",
    "_206997_",
    "_206998_",
    "_207002_",
    "_207003_",
    "_207005_",
    "_207006_",
    "_207008_",
    "_207009_",
    "_207011_",
    "_207012_",
    "_207014_",
    "_207015_",
    "_207017_",
    "_207018_",
    "_207020_",
    "_207021_",
    "_207023_",
    "_207024_",
    "_207026_",
    "_207027_",
    "_207030_",
    "_207031_",
    "_207034_",
    "_207035_",
    "_207037_",
    "_207038_",
    "_207040_",
    "_207041_",
    "_207043_",
    "_207044_",
    "_207046_",
    "_207047_",
    "_207049_",
    "_207050_",
    "_207052_",
    "_207053_",
    "_207055_",
    "_207056_",
    "_207058_",
    "_207059_",
    "_207062_",
    "_207063_",
    "_207066_",
    "_207067_",
    "_207069_",
    "_207070_",
    "_207072_",
    "_207073_",
    "_207075_",
    "_207076_",
    "_207078_",
    "_207079_",
    "_207081_",
    "_207082_",
    "_207084_",
    "_207085_",
    "_207087_",
    "_207088_",
    "_207090_",
    "_207091_",
    "_207094_",
    "_207095_",
    "_207098_",
    "_207099_",
    "_207101_",
    "_207102_",
    "_207104_",
    "_207105_",
    "_207107_",
    "_207108_",
    "_207110_",
    "_207111_",
    "_207113_",
    "_207114_",
    "_207116_",
    "_207117_",
    "_207119_",
    "_207120_",
    "_207122_",
    "_207123_",
    "_207126_",
    "_207127_",
    "_207130_",
    "_207131_",
    "_207133_",
    "_207134_",
    "_207136_",
    "_207137_",
    "_207139_",
    "_207140_",
    "_207142_",
    "_207143_",
    "_207145_",
    "_207146_",
    "_207148_",
    "_207149_",
    "_207151_",
    "_207152_",
    "_207154_",
    "_207155_",
    "_207158_",
    "_207159_",
    "_207162_",
    "_207163_",
    "_207165_",
    "_207166_",
    "_207168_",
    "_207169_",
    "_207171_",
    "_207172_",
    "_207174_",
    "_207175_",
    "_207177_",
    "_207178_",
    "_207180_",
    "_207181_",
    "_207183_",
    "_207184_",
    "_207186_",
    "_207187_",
    "_207190_",
    "_207191_",
    "_207194_",
    "_207195_",
    "_207197_",
    "_207198_",
    "_207200_",
    "_207201_",
    "_207203_",
    "_207204_",
    "_207206_",
    "_207207_",
    "_207209_",
    "_207210_",
    "_207212_",
    "_207213_",
    "_207215_",
    "_207216_",
    "_207218_",
    "_207219_",
    "_207222_",
    "_207223_",
    "_207226_",
    "_207227_",
    "_207229_",
    "_207230_",
    "_207232_",
    "_207233_",
    "_207235_",
    "_207236_",
    "_207238_",
    "_207239_",
    "_207241_",
    "_207242_",
    "_207244_",
    "_207245_",
    "_207247_",
    "_207248_",
    "_207250_",
    "_207251_",
    "_207254_",
    "_207255_",
    "_207258_",
    "_207259_",
    "_207261_",
    "_207262_",
    "_207264_",
    "_207265_",
    "_207267_",
    "_207268_",
    "_207270_",
    "_207271_",
    "_207273_",
    "_207274_",
    "_207276_",
    "_207277_",
    "_207279_",
    "_207280_",
    "_207282_",
    "_207283_",
    "_207286_",
    "_207287_",
    "_207290_",
    "_207291_",
    "_207293_",
    "_207294_",
    "_207296_",
    "_207297_",
    "_207299_",
    "_207300_",
    "_207302_",
    "_207303_",
    "_207305_",
    "_207306_",
    "_207308_",
    "_207309_",
    "_207311_",
    "_207312_",
    "_207314_",
    "_207315_",
    "_207318_",
    "_207319_",
    "_207322_",
    "_207323_",
    "_207325_",
    "_207326_",
    "_207328_",
    "_207329_",
    "_207331_",
    "_207332_",
    "_207334_",
    "_207335_",
    "_207337_",
    "_207338_",
    "_207340_",
    "_207341_",
    "_207343_",
    "_207344_",
    "_207346_",
    "_207347_",
    "_207350_",
    "_207351_",
    "_207354_",
    "_207355_",
    "_207357_",
    "_207358_",
    "_207360_",
    "_207361_",
    "_207363_",
    "_207364_",
    "_207366_",
    "_207367_",
    "_207369_",
    "_207370_",
    "_207372_",
    "_207373_",
    "_207375_",
    "_207376_",
    "_207378_",
    "_207379_",
    "_207382_",
    "_207383_",
    "_207386_",
    "_207387_",
    "_207389_",
    "_207390_",
    "_207392_",
    "_207393_",
    "_207395_",
    "_207396_",
    "_207398_",
    "_207399_",
    "_207401_",
    "_207402_",
    "_207404_",
    "_207405_",
    "_207407_",
    "_207408_",
    "_207410_",
    "_207411_",
    "_207414_",
    "_207415_",
    "_207417_",
    "_207418_",
    "_207420_",
    "_207421_",
    "_207423_",
    "_207424_",
    "_207426_",
    "_207427_",
    "_207429_",
    "_207430_",
    "_207432_",
    "_207433_",
    "_228019_",
    "_228020_",
    "_228022_",
    "_228023_",
    "_228025_",
    "_228026_",
    "_228027_",
    "place13649",
    "place13650",
    "place13651",
    "place13652",
    "place13653",
    "place13654",
    "place13655",
]
reason = "the status mirror's request and holding registers take a new load enable and a wait counter adds scan flops on clk leaves, the old gates of their cones are swept, and every other cell keeps its place and master"
# ---- end of the written table ----

# ----------------------------------------------------------------------------
# Bounds of the ECO
# ----------------------------------------------------------------------------

# Counts of the patch, placement and repair on 1.1.1's database: 608 cells
# of the patch (6 flops and 602 cone gates) and 4 buffers on the two
# spliced scan connections longer than 50 um added (612), 367 gates of the
# replaced cones removed, and no 1.1.1 cell moved (eco/check_place.py).
# Fill and decap cells are not counted. The routing changes no cell, so the
# bounds hold for the routed database. nets_rerouted has no bound.
[[goal]]
figure = "cells_added"
max = 612

[[goal]]
figure = "cells_removed"
max = 367

[[goal]]
figure = "cells_moved"
max = 0
