LEVEL ?= hn_tag_slice
BUILD ?= build
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

PROJECT := $(CURDIR)
LEVEL_BUILD := $(abspath $(BUILD)/$(LEVEL))
RESULTS := $(LEVEL_BUILD)/results
STAMPS := $(LEVEL_BUILD)/stamps

RTL_FILES ?= $(addprefix $(PROJECT)/,$(shell jq -r '.files[]' designs/$(LEVEL).json 2>/dev/null))
SDC_FILES := $(wildcard constraints/$(LEVEL)/*.sdc)

# The platform overwrites DONT_USE_CELLS from a design's config.mk, so it is set here.
# DFFHQx4 has no scan twin and the scan swap works on DFFHQN only.
# The platform bars every cell whose name holds xp (*xp*_ASAP7*). The same cells are barred here by their
# first letters, except the kit's hold buffers HB1xp67 to HB4xp67: the hold repair takes the buffer with
# the most delay for its area, HB4xp67 (34 ps at FF against 13 ps for BUFx2). On hn_xfer's tree database
# the hold buffers fell from 5,847 to 2,798, and the whole global route after the repair at global route
# ended with no cell over capacity where it had 2,407 (runs xfer_final_10 and xfer_hb_1).
# Synthesis keeps the platform's list, since ABC otherwise takes HB1xp67 as its buffer (1,024 of them in
# the slice's netlist).
DONT_USE_CELLS := *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* \
	SDF* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT)/flow/$(LEVEL)/config.mk \
	PROJECT=$(PROJECT) \
	FLOW_LIB=$(PROJECT)/flow/lib \
	LEVEL_DIR=$(PROJECT)/flow/$(LEVEL) \
	VERILOG_FILES="$(RTL_FILES)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	NUM_CORES=$(NUM_CORES) \
	WORK_HOME=$(LEVEL_BUILD) \
	RESULTS_DIR=$(RESULTS) \
	LOG_DIR=$(LEVEL_BUILD)/logs \
	REPORTS_DIR=$(LEVEL_BUILD)/reports \
	OBJECTS_DIR=$(LEVEL_BUILD)/objects

# stage keys
# Each stage is keyed by a hash of its inputs' content and of the stage before it, so a fresh checkout
# with new file dates rebuilds nothing that is unchanged.
content = $(firstword $(shell cat $(sort $(1)) /dev/null | sha1sum))
chain = $(firstword $(shell echo '$(1) $(call content,$(2))' | sha1sum))

PARTITION_VIEWS := $(if $(filter libby_hn,$(LEVEL)),$(wildcard $(BUILD)/hn_tag_slice/views/* $(BUILD)/hn_xfer/views/*))

# Hook files take their stage from their name: clock_*.tcl and memory_clocks.tcl belong to the clock
# tree, route_*.tcl to routing and final_*.tcl to the finish. Every other hook counts from the floorplan.
FLOW_TCL := $(wildcard flow/$(LEVEL)/*.tcl flow/lib/*.tcl)
CTS_TCL := $(wildcard flow/lib/memory_clocks.tcl flow/lib/clock_*.tcl flow/$(LEVEL)/clock_*.tcl)
ROUTE_TCL := $(wildcard flow/lib/route_*.tcl flow/$(LEVEL)/route_*.tcl)
ECO_TCL := $(wildcard flow/lib/eco_*.tcl flow/$(LEVEL)/eco_*.tcl)
FINAL_TCL := $(wildcard flow/lib/final_*.tcl flow/$(LEVEL)/final_*.tcl)
EARLY_TCL := $(filter-out $(CTS_TCL) $(ROUTE_TCL) $(ECO_TCL) $(FINAL_TCL),$(FLOW_TCL))

SYNTH_KEY := $(call chain,synth $(SYNTH_DONT_USE_CELLS) $(DONT_USE_CELLS) $(notdir $(RTL_FILES)),$(RTL_FILES) $(SDC_FILES) flow/$(LEVEL)/config.mk $(PARTITION_VIEWS))
FLOORPLAN_KEY := $(call chain,$(SYNTH_KEY),$(EARLY_TCL))
GPLACE_KEY := $(call chain,$(FLOORPLAN_KEY),)
PLACE_KEY := $(call chain,$(GPLACE_KEY),)
CTS_KEY := $(call chain,$(PLACE_KEY),$(wildcard flow/$(LEVEL)/finish.mk) $(CTS_TCL))
ROUTE_KEY := $(call chain,$(CTS_KEY),$(ROUTE_TCL))
# The ECO stage aims 10 ps over setup: xfer_final_14's ECO read +0.9 ps on its own extraction, and sign-off
# -8.5 ps on the same database.
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 5
# Levels whose ECO stage also mends slew and hold with new cells, routed incrementally (eco_route.tcl).
# Its detailed route can stop on a pin without an access point (DRT-1231): the attempt is then made again
# from the database after the swaps, with that pin's cell's nets routed again too, and the last attempt
# routes every signal net again on its guides (ECO_REROUTE_ALL).
ECO_ROUTE_LEVELS := libby_hn hn_xfer
ECO_ROUTE_ATTEMPTS ?= 4
# A level outside that list does not run eco_route.tcl, so its key leaves the file out.
ECO_KEY := $(call chain,$(ROUTE_KEY) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(filter $(LEVEL),$(ECO_ROUTE_LEVELS)) $(ECO_ROUTE_ATTEMPTS),$(filter-out $(if $(filter $(LEVEL),$(ECO_ROUTE_LEVELS)),,flow/lib/eco_route.tcl),$(ECO_TCL)) $(wildcard flow/$(LEVEL)/eco_reroute_pins))
FINAL_KEY := $(call chain,$(ECO_KEY),$(FINAL_TCL))
VIEWS_KEY := $(call chain,$(FINAL_KEY),)
HANDOFF_KEY := $(call chain,$(VIEWS_KEY),scripts/handoff_netlists.tcl scripts/handoff_constraints.tcl)

.PHONY: synth netlist floorplan gplace place cts route eco final views handoff handoff-level picture final-picture congestion-picture check-flow check-floorplan ci-flow check-floorplan-fails check-flow-fails clean-level

synth: $(STAMPS)/synth.$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
gplace: $(STAMPS)/gplace.$(GPLACE_KEY)
place: $(STAMPS)/place.$(PLACE_KEY)
cts: $(STAMPS)/cts.$(CTS_KEY)
route: $(STAMPS)/route.$(ROUTE_KEY)
eco: $(STAMPS)/eco.$(ECO_KEY)
final: $(STAMPS)/final.$(FINAL_KEY)
views: $(STAMPS)/views.$(VIEWS_KEY)

synth-%:
	$(MAKE) synth LEVEL=$*

floorplan-%:
	$(MAKE) floorplan LEVEL=$*

place-%:
	$(MAKE) place LEVEL=$*

$(STAMPS)/synth.$(SYNTH_KEY):
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL files for $(LEVEL) in designs/$(LEVEL).json"; exit 1; }
	rm -rf $(RESULTS) $(STAMPS)
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(LEVEL_BUILD)/synth.v
	cp $(RESULTS)/1_synth.odb $(LEVEL_BUILD)/synth.odb
	mkdir -p $(STAMPS) && touch $@

# netlist alone, for a level whose database cannot be built yet (the top without partition views)
netlist: $(STAMPS)/netlist.$(SYNTH_KEY)

$(STAMPS)/netlist.$(SYNTH_KEY):
	rm -rf $(RESULTS) $(STAMPS)
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" do-yosys-canonicalize do-yosys
	cp $(RESULTS)/1_2_yosys.v $(LEVEL_BUILD)/synth.v
	# black-boxed partitions keep their RTL's parameters, which their views and the timer do not take
	perl -i -ne 'if (/^(\s+(?:hn_tag_slice|hn_xfer)) #\($$/) { $$cell = $$1; next } if (defined $$cell) { if (/^\s+\) (.*)$$/) { print "$$cell $$1\n"; undef $$cell } next } print' $(LEVEL_BUILD)/synth.v
	mkdir -p $(STAMPS) && touch $@

$(STAMPS)/floorplan.$(FLOORPLAN_KEY): | $(STAMPS)/synth.$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/gplace.* $(STAMPS)/place.* $(STAMPS)/cts.* $(STAMPS)/route.* $(STAMPS)/final.*
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(LEVEL_BUILD)/floorplan.odb
	touch $@

$(STAMPS)/gplace.$(GPLACE_KEY): | $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	rm -f $(STAMPS)/gplace.* $(STAMPS)/place.* $(STAMPS)/cts.* $(STAMPS)/route.* $(STAMPS)/final.*
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $(LEVEL_BUILD)/gplace.odb
	touch $@

$(STAMPS)/place.$(PLACE_KEY): | $(STAMPS)/gplace.$(GPLACE_KEY)
	rm -f $(STAMPS)/place.* $(STAMPS)/cts.* $(STAMPS)/route.* $(STAMPS)/final.*
	$(ORFS) do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(LEVEL_BUILD)/place.odb
	touch $@

# The tree starts from the placement after timing repair, which the platform's flow does not read.
$(STAMPS)/cts.$(CTS_KEY): | $(STAMPS)/place.$(PLACE_KEY)
	rm -f $(STAMPS)/cts.* $(STAMPS)/route.* $(STAMPS)/final.*
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $(LEVEL_BUILD)/cts.odb
	touch $@

$(STAMPS)/route.$(ROUTE_KEY): | $(STAMPS)/cts.$(CTS_KEY)
	rm -f $(STAMPS)/route.* $(STAMPS)/eco.* $(STAMPS)/final.*
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(LEVEL_BUILD)/grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(LEVEL_BUILD)/route.odb
	touch $@

# timing ECO on the routed database
# The routed database is timed on its extracted wires with the level's constraints, and cells on paths
# under the setup margin take faster threshold flavours of the same footprint, so no wire changes. The levels
# of ECO_ROUTE_LEVELS then mend slew and hold with new and resized cells, routed incrementally.
# The routed ECO's attempts. An attempt that stops on any error but DRT-1231, or the last attempt, stops
# make; one that ends without the script's closing line (FLW-0997) does too.
ECO_ROUTE_LOG = $(LEVEL_BUILD)/logs/5_5_eco_route_$$attempt.log
# flow/LEVEL/eco_reroute_pins lists pins on which the level's earlier routed ECOs stopped, so that the first
# attempt routes their cells' nets again: on hn_xfer, xfer_final_21 and xfer_final_22 (other repairs, other
# new cells) stopped on the same two pins, in the same order, and routed at the third attempt; the first
# routed ECO of xfer_final_25 stopped on four more scan enable pins of tracker and request registers.
ECO_KNOWN_PINS = $(wildcard flow/$(LEVEL)/eco_reroute_pins)
define eco_route
cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_swapped.odb
cp $(RESULTS)/5_route.sdc $(RESULTS)/5_route_swapped.sdc
rm -f $(RESULTS)/5_5_eco_reroute_pins $(LEVEL_BUILD)/logs/5_5_eco_route_*.log
$(if $(ECO_KNOWN_PINS),cp $(ECO_KNOWN_PINS) $(RESULTS)/5_5_eco_reroute_pins)
for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	cp $(RESULTS)/5_route_swapped.odb $(RESULTS)/5_route.odb; \
	cp $(RESULTS)/5_route_swapped.sdc $(RESULTS)/5_route.sdc; \
	all=$$(test $$attempt -eq $(ECO_ROUTE_ATTEMPTS) && echo 1 || echo 0); \
	if $(ORFS) RUN_SCRIPT=$(PROJECT)/flow/lib/eco_route.tcl ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		ECO_REROUTE_PINS=$(RESULTS)/5_5_eco_reroute_pins ECO_REROUTE_ALL=$$all \
		RUN_LOG_NAME_STEM=5_5_eco_route_$$attempt run; then \
		grep -q 'FLW-0997' $(ECO_ROUTE_LOG) || exit 1; break; \
	fi; \
	pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_ROUTE_LOG)); \
	test -n "$$pin" -a $$attempt -lt $(ECO_ROUTE_ATTEMPTS) || exit 1; \
	echo "routed ECO attempt $$attempt stopped on DRT-1231 at $$pin"; \
	echo "$$pin" >> $(RESULTS)/5_5_eco_reroute_pins; \
done
endef

$(STAMPS)/eco.$(ECO_KEY): | $(STAMPS)/route.$(ROUTE_KEY)
	rm -f $(STAMPS)/eco.* $(STAMPS)/final.* $(RESULTS)/6_*
	cp $(LEVEL_BUILD)/route.odb $(RESULTS)/5_route_pre_eco.odb
	$(ORFS) RUN_SCRIPT=$(PROJECT)/flow/lib/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	$(ORFS) RUN_SCRIPT=$(PROJECT)/flow/lib/eco_timing.tcl ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) RUN_LOG_NAME_STEM=5_4_eco run
	$(if $(filter $(LEVEL),$(ECO_ROUTE_LEVELS)),$(eco_route))
	cp $(RESULTS)/5_route.odb $(LEVEL_BUILD)/eco.odb
	touch $@

$(STAMPS)/final.$(FINAL_KEY): | $(STAMPS)/eco.$(ECO_KEY)
	rm -f $(STAMPS)/final.* $(RESULTS)/6_*
	$(ORFS) do-finish do-gds
	cp $(RESULTS)/6_final.odb $(LEVEL_BUILD)/final.odb
	cp $(RESULTS)/6_final.gds $(LEVEL_BUILD)/final.gds
	cp $(RESULTS)/6_final.v $(LEVEL_BUILD)/final.v
	touch $@

# abstract and timing views
# Each corner's timing model is written in a session of its own: with several loaded, the fast model
# takes the slow clock-to-output. The typical model serves the top's power. The timing model would count
# the input driver into every arc, so its constraints leave the driver out. The abstract declares no
# symmetry, and the top mirrors the slices east of hn_xfer. The levels' settings name no typical
# libraries, so they are given here, and the top takes its partitions' typical views.
VIEW_TYPICAL_LIBS = $(if $(filter libby_hn,$(LEVEL)),$(foreach level,hn_tag_slice hn_xfer,$(abspath $(BUILD)/$(level)/views/$(level)_typical.lib)),$$(ADDITIONAL_LIBS))

# A build folder filled by copying has no stamps of this checkout. With FINAL_AS_BUILT=1 the views and the
# hand-off take each level's final results as they stand, and a missing one stops make.
FINAL_DONE = $(if $(FINAL_AS_BUILT),$(addprefix $(RESULTS)/6_final.,odb spef gds),$(STAMPS)/final.$(FINAL_KEY))

$(STAMPS)/views.$(VIEWS_KEY): | $(FINAL_DONE)
	rm -f $(STAMPS)/views.*
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_views.odb
	cp $(RESULTS)/6_final.spef $(RESULTS)/6_views.spef
	grep -v set_driving_cell constraints/$(LEVEL)/func.sdc > $(RESULTS)/6_views.sdc
	for corner in slow fast typical; do \
		$(ORFS) ABSTRACT_SOURCE=6_views CORNERS=$$corner \
			'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(VIEW_TYPICAL_LIBS)' do-generate_abstract || exit 1; \
	done
	mkdir -p $(LEVEL_BUILD)/views $(STAMPS)
	cp $(RESULTS)/$(LEVEL)_slow.lib $(RESULTS)/$(LEVEL)_fast.lib $(RESULTS)/$(LEVEL)_typical.lib $(RESULTS)/$(LEVEL).lef \
		$(LEVEL_BUILD)/views/
	sed -i 's/^  CLASS BLOCK ;$$/&\n  SYMMETRY X Y ;/' $(LEVEL_BUILD)/views/$(LEVEL).lef
	touch $@

# hand-off views
# Every level is handed over from its final database, the partitions first, since the top reads their
# views. The top's GDS is the flow's merge, which holds the partitions' layouts. The kit has one set of
# extraction rules, so one SPEF serves SS, FF and TT alike. The constraints of each mode are written out by
# the timer, so that they read without the procedures that the project's constraints source.
HANDOFF := $(LEVEL_BUILD)/handoff

handoff-level: $(STAMPS)/handoff.$(HANDOFF_KEY)

handoff:
	for level in hn_tag_slice hn_xfer libby_hn; do \
		$(MAKE) --no-print-directory handoff-level LEVEL=$$level || exit 1; \
	done

$(STAMPS)/handoff.$(HANDOFF_KEY): | $(STAMPS)/views.$(VIEWS_KEY)
	rm -rf $(HANDOFF) $(STAMPS)/handoff.*
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/$(LEVEL).gds
	cp $(LEVEL_BUILD)/views/$(LEVEL).lef $(HANDOFF)/
	cp $(LEVEL_BUILD)/views/$(LEVEL)_slow.lib $(HANDOFF)/$(LEVEL)_SS.lib
	cp $(LEVEL_BUILD)/views/$(LEVEL)_fast.lib $(HANDOFF)/$(LEVEL)_FF.lib
	cp $(LEVEL_BUILD)/views/$(LEVEL)_typical.lib $(HANDOFF)/$(LEVEL)_TT.lib
	for corner in SS FF TT; do cp $(RESULTS)/6_final.spef $(HANDOFF)/$(LEVEL)_$$corner.spef || exit 1; done
	$(ORFS) RUN_SCRIPT=$(PROJECT)/scripts/handoff_netlists.tcl HANDOFF=$(HANDOFF) RUN_LOG_NAME_STEM=handoff_netlists run
	for mode in func shift; do \
		$(ORFS) RUN_SCRIPT=$(PROJECT)/scripts/handoff_constraints.tcl HANDOFF=$(HANDOFF) MODE=$$mode \
			RUN_LOG_NAME_STEM=handoff_$$mode run || exit 1; \
	done
	touch $@

picture: $(STAMPS)/place.$(PLACE_KEY)
	$(ORFS) RUN_SCRIPT=$(PROJECT)/scripts/layout_picture.tcl PICTURE_DB=$(LEVEL_BUILD)/place.odb \
		PICTURE=$(PROJECT)/runs/$(LEVEL)_place.png RUN_LOG_NAME_STEM=picture run

final-picture: $(STAMPS)/final.$(FINAL_KEY)
	$(ORFS) RUN_SCRIPT=$(PROJECT)/scripts/layout_picture.tcl PICTURE_DB=$(LEVEL_BUILD)/final.odb \
		PICTURE=$(PROJECT)/runs/$(LEVEL)_final.png RUN_LOG_NAME_STEM=final_picture run

congestion-picture: $(STAMPS)/route.$(ROUTE_KEY)
	$(ORFS) RUN_SCRIPT=$(PROJECT)/scripts/layout_picture.tcl PICTURE_DB=$(LEVEL_BUILD)/grt.odb PICTURE_CONGESTION=1 \
		PICTURE=$(PROJECT)/runs/$(LEVEL)_congestion.png RUN_LOG_NAME_STEM=congestion_picture run

clean-level:
	rm -rf $(LEVEL_BUILD)

# checks
# CHECKED names the stage whose database the checks read. CI reads the legal global placement.
CHECKED ?= place
CHECK_DB = $(LEVEL_BUILD)/$(CHECKED).odb
TESTS := $(abspath $(BUILD))/tests

check-flow: $(CHECKED)
	$(ORFS) RUN_SCRIPT=$(PROJECT)/flow/lib/flow_checks.tcl CHECK_ODB=$(CHECK_DB) CHECK_ENDPOINTS=1 \
		CHECK_SDC=$(PROJECT)/constraints/$(LEVEL)/func.sdc RUN_LOG_NAME_STEM=flow_checks_func run
	$(ORFS) RUN_SCRIPT=$(PROJECT)/flow/lib/flow_checks.tcl CHECK_ODB=$(CHECK_DB) CHECK_ENDPOINTS=0 \
		CHECK_SDC=$(PROJECT)/constraints/$(LEVEL)/shift.sdc RUN_LOG_NAME_STEM=flow_checks_shift run

check-floorplan: $(CHECKED)
	$(ORFS) RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl CHECK_DB=$(CHECK_DB) LEVEL=$(LEVEL) \
		RUN_LOG_NAME_STEM=check_floorplan run

ci-flow:
	$(MAKE) check-flow check-floorplan LEVEL=hn_tag_slice CHECKED=gplace

# Each check is shown to fail on a bad input of tests/cases: the target passes only when the check fails
# with every expected complaint. The bad top also shows that partitions placed as planned raise none.
check-floorplan-fails:
	mkdir -p $(TESTS)
	$(PYTHON_EXE) tests/cases/check_floorplan/bad_slice.py > $(TESTS)/bad_slice.def
	! $(ORFS) RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl CHECK_DB=$(TESTS)/bad_slice.def LEVEL=hn_tag_slice \
		MAX_ROUTING_LAYER=M7 RUN_LOG_NAME_STEM=check_floorplan_bad run > $(TESTS)/check_floorplan_bad.log 2>&1
	for complaint in 'utilization' 'away from the middle' 'keep-out' 'port clk is on the north edge' 'above M5' \
		'supply pin VDD is on M4' 'pins in [0-9]* slots' 'routes up to M7' 'straps on M6' 'chain scan_in breaks' \
		'scan flops are on a chain'; do \
		grep -q "FAIL.*$$complaint" $(TESTS)/check_floorplan_bad.log || { echo "missed: $$complaint"; exit 1; }; \
	done
	$(PYTHON_EXE) tests/cases/check_floorplan/bad_top.py $(TESTS)
	! $(ORFS) RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl CHECK_DB=$(TESTS)/bad_top.def LEVEL=libby_hn \
		ADDITIONAL_LEFS=$(TESTS)/bad_top.lef MAX_ROUTING_LAYER=M7 RUN_LOG_NAME_STEM=check_floorplan_bad_top run \
		> $(TESTS)/check_floorplan_bad_top.log 2>&1
	for complaint in 'partition u_slice2 is R0, not MY' 'cell u_buffer sits in the keep-out of u_slice0'; do \
		grep -q "FAIL $$complaint" $(TESTS)/check_floorplan_bad_top.log || { echo "missed: $$complaint"; exit 1; }; \
	done
	! grep -e 'FAIL macro' -e 'FAIL partition u_slice[03]' -e 'FAIL partition u_xfer' $(TESTS)/check_floorplan_bad_top.log
	@echo "the floorplan check fails on every rule that the bad slice and the bad top break, and on nothing else of a partition"

check-flow-fails: gplace
	mkdir -p $(TESTS)
	$(ORFS) RUN_SCRIPT=$(PROJECT)/tests/cases/flow_checks/damage.tcl DAMAGE_IN=$(LEVEL_BUILD)/gplace.odb \
		DAMAGE_OUT=$(TESTS)/damaged.odb RUN_LOG_NAME_STEM=damage run > /dev/null
	! $(ORFS) RUN_SCRIPT=$(PROJECT)/flow/lib/flow_checks.tcl CHECK_ODB=$(TESTS)/damaged.odb CHECK_ENDPOINTS=1 \
		CHECK_SDC=$(PROJECT)/tests/cases/flow_checks/bad.sdc RUN_LOG_NAME_STEM=flow_checks_bad run \
		> $(TESTS)/flow_checks_bad.log 2>&1
	for complaint in 'sdc: .*not found' 'check_setup: .*unconstrained' 'overlaps' 'not on a GROUND net'; do \
		grep -q "FAIL.*$$complaint" $(TESTS)/flow_checks_bad.log || { echo "missed: $$complaint"; exit 1; }; \
	done
	@echo "the flow checks fail on every fault of the damaged placement"
include ci.mk
-include checks.mk
