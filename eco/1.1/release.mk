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

# Base: the final database of 1.0's ECO stage and 1.0's synthesis. The
# checksum is that of 1.0's release run, which make signoff repeats.
REL_BASE_VARIANT  := eco
REL_BASE_NETLIST  := base/1_2_yosys.v
REL_BASE_SHA256   := 71416ab656765feca13df3706128ebc2e7c3136d41dcb76a08e43bba8f88b399
REL_BASE_MAKE     := flow-eco
