export PLATFORM = asap7
export DESIGN_NAME = libby_hn

# libraries
# The partitions come in as the views of their own builds beside this one. The path is made absolute before
# the test, because a wildcard through .. finds nothing while this level's own folder does not exist yet.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export PARTITIONS = hn_tag_slice hn_xfer
PARTITION_BUILD := $(abspath $(WORK_HOME)/..)
PARTITION_VIEWS_BUILT := $(wildcard $(foreach level,$(PARTITIONS),$(PARTITION_BUILD)/$(level)/views/$(level).lef))
ifneq ($(words $(PARTITION_VIEWS_BUILT)),$(words $(PARTITIONS)))
# Without the partitions' views, as in a clean checkout, the partitions are read as RTL and kept as
# black boxes. That netlist serves the early constraint check, not the floorplan.
export SYNTH_BLACKBOXES = $(PARTITIONS)
export ADDITIONAL_LIBS = $(foreach memory,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
else
export ADDITIONAL_LEFS = $(foreach level,$(PARTITIONS),$(PARTITION_BUILD)/$(level)/views/$(level).lef)
export ADDITIONAL_LIBS = $(foreach level,$(PARTITIONS),$(PARTITION_BUILD)/$(level)/views/$(level)_slow.lib)
export ADDITIONAL_GDS = $(foreach level,$(PARTITIONS),$(PARTITION_BUILD)/$(level)/final.gds)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach level,$(PARTITIONS),$(PARTITION_BUILD)/$(level)/views/$(level)_fast.lib)
endif
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/setup.tcl

# synthesis
# The partitions are hardened, so only the top's own RTL is read and the views stand for the rest. Read as
# RTL, a blackboxed hn_xfer keeps its parameters, which its view does not have.
ifndef SYNTH_BLACKBOXES
override export VERILOG_FILES := $(filter $(PROJECT)/rtl/top/% $(PROJECT)/rtl/common/%,$(VERILOG_FILES))
endif
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SDC_FILE = $(PROJECT)/constraints/libby_hn/func.sdc
export SCAN_ENABLE_FREE = 1

# floorplan
# The die holds one row of partitions between a south band of 16 um and a north band of 25 um. outline.tcl
# sizes it from the partitions' abstracts and gives each partition's place in the row.
ifndef SYNTH_BLACKBOXES
OUTLINE := $(shell tclsh $(LEVEL_DIR)/outline.tcl $(ADDITIONAL_LEFS))
export DIE_AREA = $(wordlist 1,4,$(OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(OUTLINE))
export PARTITION_ROW = $(wordlist 9,14,$(OUTLINE))
endif
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_swap.tcl
# The partition chains' stages at the top stay plain flops in series with those chains.
export SCAN_EXCLUDE = *reset_sync* *scan_in_stage* *scan_out_stage*
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(LEVEL_DIR)/grid.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(LEVEL_DIR)/partition_nets.tcl
export SCAN_CHAINS = clk scan_in[0] scan_out[0] aclk scan_in[1] scan_out[1]
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/placed.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_LIB)/placed.tcl
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100
# Repairs aim 20% under the slew limits: after the detailed route of top13, sign-off's extraction read 109
# pins over 320 ps at SS (worst 471 ps) where the flow's repair after global route had left none.
export SLEW_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(LEVEL_DIR)/finish.mk
