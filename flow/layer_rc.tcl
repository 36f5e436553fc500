# Wire values of the platform, with M8 and M9 added
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives the power-only layers no resistance, and the power grid
# analysis stops without it. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
