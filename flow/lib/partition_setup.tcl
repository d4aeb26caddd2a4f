# parasitics
# Clock nets are estimated on M5, where the tree is routed, not at the platform's average of 51 ohm/um.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# repair
set_dont_use $::env(DONT_USE_CELLS)
