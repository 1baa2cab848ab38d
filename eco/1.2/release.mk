# ============================================================================
# release.mk : ECO settings of release 1.2
# ============================================================================

# Release 1.2 applies 1.1's patches and then its own, on the database of
# release 1.1.1. The assertion patch is read by synthesis too, which skips
# it under SYNTHESIS.
REL_NAME          := 1.2
REL_PATCH_LISTS   := 1.1 1.2
REL_REQUIRED      := 1.1/rtl 1.1/model 1.1/run 1.2/rtl 1.2/assert 1.2/model 1.2/tb
REL_RTL_PATCHES   := 1.1/rtl.patch 1.2/assert.patch 1.2/rtl.patch
REL_SYNTH_VARIANT := synth12
REL_VARIANT       := eco12
REL_TOML          := signoff/hameln_rlt_eco12.toml
REL_SIGNOFF       := build/signoff/hameln_rlt_eco12

# Base: the final database of release 1.1.1 and 1.1's resynthesis, built
# with ECO_REL=1.1 when absent, and the folder of its sign-off run under
# the base's build folder.
REL_BASE_VARIANT  := eco11
REL_BASE_NETLIST  := synth11/1_2_yosys.v
REL_BASE_SHA256   := 4cabcf0c02764ad81422a6201e71cc6643a1fb661e5ecaec9357f0638bdc8cb4
REL_BASE_MAKE     := eco-build ECO_REL=1.1 REL_ROUTE=reroute
REL_BASE_SIGNOFF  := signoff/hameln_rlt_eco

# Patch, placement and scan. New cells take the prefix and stand beside the
# core registers, the new flops are clocked by clk and each is spliced
# between two clk flops of a chain, so that no other flop changes chain.
REL_PREFIX        := eco12_
REL_ANCHOR        := u_core_regs.
REL_CLOCK         := clk
REL_SCAN_JOIN     := splice
REL_SCAN_CHAIN    :=
REL_SCAN_LOCKUP   :=

# A leaf register of the patch's cones, renamed in a copy of the base by
# make eco-patch-bad, which the patch must then stop on: the second stage
# of the mirror acknowledge's synchronizer, read by the request's and the
# load's cones.
REL_BAD_LEAF      := u_core_regs.u_mirror_ack_sync.q

# Routing and sign-off. The changed nets are routed by the stock router
# among the regular 1.1.1 wiring (eco-route-trial). REL_ROUTE=reroute on
# the command line takes the whole-block route of 1.1 instead.
REL_ROUTE         := trial
REL_FROZEN_TREE   := clk
REL_FROZEN_REASON := the status mirror's request and holding registers take a new load enable and a wait \
                     counter adds scan flops on clk leaves, the old gates of their cones are swept, and \
                     every other cell keeps its place and master
