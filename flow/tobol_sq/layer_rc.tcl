# The flow's wire model, and resistance for the supply layers M8 and M9, which the platform leaves
# without any and so stops the power grid analysis (PSM-0021)

source $::env(PLATFORM_DIR)/setRC.tcl

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
