# Wire values of the platform, and for M8 and M9, which carry the bump grid
# and which the platform leaves without resistance
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
