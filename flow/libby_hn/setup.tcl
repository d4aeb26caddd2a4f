# parasitics
# The top's clock trunk runs hundreds of um on M5 up and M6 across, so clock nets are estimated on those
# two layers by direction rather than on M5 alone as in the partitions. M8 and M9 carry only the supply
# mesh, and the platform gives them no resistance, which stops the grid analysis.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# repair
set_dont_use $::env(DONT_USE_CELLS)
