export PLATFORM = asap7
export DESIGN_NAME = hn_xfer

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MEMORIES = fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/partition_setup.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SDC_FILE = $(PROJECT)/constraints/hn_xfer/func.sdc
export SCAN_ENABLE_FREE = 1

# floorplan
export DIE_AREA = 0 0 108.864 224.91
export CORE_AREA = 1.08 1.08 107.784 223.83
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_LIB)/partition_grid.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/scan_stitch.tcl
export SCAN_CHAINS = clk scan_in scan_out
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/placed.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_LIB)/placed.tcl
# The port buffers are BUFx4. Left to choose, buffer_ports took the kit's hold buffer HB3xp67, which
# hn_xfer's run xfer_final_16 found 64 ps deep on input paths and 96 ps on outputs at SS.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L
export PLACE_DENSITY = 0.65
export TNS_END_PERCENT = 100

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

include $(LEVEL_DIR)/finish.mk
