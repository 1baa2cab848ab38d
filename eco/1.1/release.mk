# ============================================================================
# release.mk : ECO settings of releases 1.1 and 1.1.1
# ============================================================================

# Release 1.1.1 builds 1.1's patches on 1.0's database. Its build repeats
# byte for byte, which 1.1's did not, so 1.1.1 replaces 1.1's database.
REL_NAME          := 1.1.1
REL_PATCH_LISTS   := 1.1
REL_REQUIRED      := 1.1/rtl 1.1/model 1.1/run
REL_RTL_PATCHES   := 1.1/rtl.patch
REL_SYNTH_VARIANT := synth11
REL_VARIANT       := eco11
REL_TOML          := signoff/hameln_rlt_eco.toml
REL_SIGNOFF       := build/signoff/hameln_rlt_eco

# Base: the final database of 1.0's ECO stage and 1.0's synthesis, and the
# folder of its sign-off run under the base's build folder. The checksum is
# that of 1.0's release run, which make signoff repeats.
REL_BASE_VARIANT  := eco
REL_BASE_NETLIST  := base/1_2_yosys.v
REL_BASE_SHA256   := 71416ab656765feca13df3706128ebc2e7c3136d41dcb76a08e43bba8f88b399
REL_BASE_MAKE     := flow-eco
REL_BASE_SIGNOFF  := signoff/hameln_rlt

# Patch, placement and scan. New cells take the prefix and stand by the ring
# node, the new flops are clocked by ring_clk and join chain 5 ahead of its
# lockup latch, whose tail moves to the other chains.
REL_PREFIX        := eco11_
REL_ANCHOR        := u_ring.
REL_CLOCK         := ring_clk
REL_SCAN_JOIN     := lockup
REL_SCAN_CHAIN    := 5
REL_SCAN_LOCKUP   := scan_lockup_5

# A leaf register of the patch's cones, renamed in a copy of the base by
# make eco-patch-bad, which the patch must then stop on.
REL_BAD_LEAF      := u_ring.counter_copy[6][0]

# Routing and sign-off. The changed nets could not be routed alone to a
# clean layout, so the whole block is routed again (eco-reroute).
REL_ROUTE         := reroute
REL_FROZEN_TREE   := ring
REL_FROZEN_REASON := the corrected-error interrupt adds scan flops on ring_clk leaves and replaces the \
                     next-state cones of six ring registers, whose old gates are swept; every other cell \
                     keeps its place and master
