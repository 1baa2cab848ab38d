# ============================================================================
# bad.sed : LEF abstract with pins dropped, moved and relayered
# ============================================================================

# irq dropped
/^  PIN irq$/,/^  END irq$/d

# rst_n lifted 1 um off the south edge
/^  PIN rst_n$/,/^  END rst_n$/s/RECT  \([0-9.]*\) 0 \([0-9.]*\) 0\.084 ;/RECT  \1 1 \2 1.084 ;/

# clk on M6
/^  PIN clk$/,/^  END clk$/s/LAYER M5 ;/LAYER M6 ;/

# Die 1.79 um taller
s/^  SIZE \([0-9.]*\) BY [0-9.]* ;/  SIZE \1 BY 170 ;/
