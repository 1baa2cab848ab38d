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
# with ECO_REL=1.1 when absent.
REL_BASE_VARIANT  := eco11
REL_BASE_NETLIST  := synth11/1_2_yosys.v
REL_BASE_SHA256   := 4cabcf0c02764ad81422a6201e71cc6643a1fb661e5ecaec9357f0638bdc8cb4
REL_BASE_MAKE     := eco-build ECO_REL=1.1
