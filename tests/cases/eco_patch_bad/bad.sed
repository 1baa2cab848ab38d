# ============================================================================
# bad.sed : ring node patch with one context line that HEAD lacks
# ============================================================================

# IRQ_STATUS moved to 0x14 in the first line of context
s/^ \(    localparam logic \[7:0\] ADDR_IRQ_STATUS *= \)8'h04;$/ \18'h14;/
