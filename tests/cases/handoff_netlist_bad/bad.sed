# ============================================================================
# bad.sed : netlists with a port dropped, narrowed and turned round
# ============================================================================

/^ input scan_en;$/d
s/^ input \[31:0\] s_axis_tuser;$/ input [30:0] s_axis_tuser;/
s/^ output irq;$/ input irq;/
