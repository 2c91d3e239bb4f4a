source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M4 and M5 (MIN_CLK_ROUTING_LAYER), whose resistance is under
# 21 ohm/um, against the platform's clock estimate of 51 ohm/um.
set_wire_rc -clock -layer M5
