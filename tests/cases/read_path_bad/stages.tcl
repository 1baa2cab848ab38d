# ============================================================================
# stages.tcl : fit select stage under a register name not held
# ============================================================================

# Another synthesis tool's name for the capture register
stage fit 2 "Macro output, bank and word select, capture register" \
    {{u_hist_store.fit_word_reg[*/D} {u_hist_store.fit_word_valid*/D}}
