# ============================================================================
# set_rc.tcl : layer parasitics, with the power-only layers
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis. Values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Clock wires are estimated with M5's resistance. The platform's average of
# 51 ohm/um overstates the tree's delay.
set_wire_rc -clock -layer M5
