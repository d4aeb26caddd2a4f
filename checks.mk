# own checks
# Each check prints a figure line per result and ends with PASS or FAIL. It reads the final databases and
# the sign-off runs under build/, and the placed databases under PLACED_BUILD where a final one is missing.
CHECKS := $(abspath $(BUILD))/checks
PLACED_BUILD ?= $(BUILD)
SIGNOFF_BUILD ?= $(BUILD)/signoff
OPENROAD := openroad -exit -no_init -no_splash
LEVELS := hn_tag_slice hn_xfer libby_hn
PARTITION_LEVELS := hn_tag_slice hn_xfer

.PHONY: checks signoff floorplan-checks four-state late-response-joint-fails scan-shift flat-timing view-check layout-figures bus-figures ir-spread \
	four-state-fails scan-shift-fails flat-timing-fails view-check-fails layout-figures-fails bus-figures-fails checks-fails

checks: four-state scan-shift flat-timing view-check layout-figures bus-figures floorplan-checks ir-spread

# The floorplan check of each level on its legal placement, without building it.
floorplan-checks:
	status=0; for level in $(LEVELS); do \
		database=$(BUILD)/$$level/place.odb; \
		test -f $$database || database=$(PLACED_BUILD)/$$level/place.odb; \
		LEVEL=$$level CHECK_DB=$$database $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	done; exit $$status

checks-fails: four-state-fails late-response-joint-fails scan-shift-fails flat-timing-fails view-check-fails layout-figures-fails bus-figures-fails check-floorplan-fails

# four-state simulation of the top's RTL
TOP_RTL = $(shell jq -r '.files[]' designs/libby_hn.json)

four-state:
	mkdir -p $(CHECKS)/four_state
	iverilog -g2012 -o $(CHECKS)/four_state/bench.vvp -s four_state_bench sim/*.sv $(TOP_RTL) \
		scripts/four_state_bench.sv 2> $(CHECKS)/four_state/compile.log || { cat $(CHECKS)/four_state/compile.log; exit 1; }
	vvp -n $(CHECKS)/four_state/bench.vvp | tee $(CHECKS)/four_state/run.log
	grep -qx PASS $(CHECKS)/four_state/run.log

# The bad input leaves the read channel's valid register without reset.
four-state-fails:
	rm -rf $(CHECKS)/four_state_bad && mkdir -p $(CHECKS)/four_state_bad
	cp -r rtl $(CHECKS)/four_state_bad/
	patch -s -p1 -d $(CHECKS)/four_state_bad < tests/cases/four_state/unreset_read_valid.patch
	iverilog -g2012 -o $(CHECKS)/four_state_bad/bench.vvp -s four_state_bench sim/*.sv \
		$(addprefix $(CHECKS)/four_state_bad/,$(TOP_RTL)) scripts/four_state_bench.sv 2> $(CHECKS)/four_state_bad/compile.log
	! vvp -n $(CHECKS)/four_state_bad/bench.vvp > $(CHECKS)/four_state_bad/run.log 2>&1
	for complaint in 'ctl_rvalid is unknown' '^FAIL$$'; do \
		grep -q "$$complaint" $(CHECKS)/four_state_bad/run.log || { echo "missed: $$complaint"; exit 1; }; \
	done
	@echo "the four-state simulation fails on a control register without reset"

# The bench's late_response_joint run on a bad input: the epoch cleared by a joint reset of rst_n and
# aresetn, so that a FETCH or snoop response issued before the reset is taken as the answer of a new entry
# with the same number. The run must fail there. The bench is built as the sign-off command builds it.
BENCH_FILES = $(shell jq -r '.bench.files[]' designs/libby_hn.json)
EPOCH_BAD = $(CHECKS)/epoch_bad

late-response-joint-fails:
	rm -rf $(EPOCH_BAD) && mkdir -p $(EPOCH_BAD)
	cp -r rtl $(EPOCH_BAD)/
	patch -s -p1 -d $(EPOCH_BAD) < tests/cases/epoch/joint_reset_clears_epoch.patch
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
		--top-module $$(jq -r '.bench.top' designs/libby_hn.json) -j 4 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
		--Mdir $(EPOCH_BAD)/obj -o bench $(addprefix -I$(EPOCH_BAD)/,$(sort $(dir $(TOP_RTL)))) \
		$(wildcard sim/fakeram*.sv) $(addprefix $(EPOCH_BAD)/,$(TOP_RTL)) $(BENCH_FILES) > $(EPOCH_BAD)/build.log 2>&1 \
		|| { tail -20 $(EPOCH_BAD)/build.log; exit 1; }
	$(EPOCH_BAD)/obj/bench +verilator+seed+1 +test=late_response_joint \
		+period_ns=$$(jq -r '.clocks[0].period_ns' designs/libby_hn.json) > $(EPOCH_BAD)/run.log 2>&1 || true
	tail -3 $(EPOCH_BAD)/run.log
	grep -qx 'BENCH FAIL' $(EPOCH_BAD)/run.log
	grep -q 'CHECK [0-9a-f]* line [0-9a-f]*: answer pass [01] tags [0-9a-f]*, expected' $(EPOCH_BAD)/run.log
	grep -q 'left on mesh_dat_out before 1 of its owed snoop responses came' $(EPOCH_BAD)/run.log
	@echo "the late_response_joint run fails on an epoch that a joint reset clears"

# netlists
# A level's final netlist, or else one written from its placed database.
define netlist
$(if $(wildcard $(BUILD)/$(1)/final.v),$(abspath $(BUILD)/$(1)/final.v),$(CHECKS)/netlists/$(1).placed.v)
endef

$(CHECKS)/netlists/%.placed.v: $(PLACED_BUILD)/%/place.odb FORCE
	mkdir -p $(dir $@)
	echo 'read_db $$::env(ODB); write_verilog $$::env(NETLIST)' > $(CHECKS)/netlists/write.tcl
	ODB=$< NETLIST=$@ $(OPENROAD) $(CHECKS)/netlists/write.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }

FORCE:

# scan shift simulation
# The top's netlist is followed by its partitions', whose chains are traced and then modelled in the top's run.
scan-shift: scan-shift-hn_tag_slice scan-shift-hn_xfer scan-shift-libby_hn

scan-shift-libby_hn: $(call netlist,libby_hn) $(call netlist,hn_tag_slice) $(call netlist,hn_xfer)
scan-shift-hn_tag_slice: $(call netlist,hn_tag_slice)
scan-shift-hn_xfer: $(call netlist,hn_xfer)

scan-shift-%:
	rm -rf $(CHECKS)/scan_shift/$* && mkdir -p $(CHECKS)/scan_shift/$*
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/scan_shift.tcl $* $(CHECKS)/scan_shift/$* $^ | tee $(CHECKS)/scan_shift/$*.log
	grep -qx PASS $(CHECKS)/scan_shift/$*.log

# The bad inputs are slices whose chain is cut after its first flop, whose second flop takes D in shift, and
# whose scan output is also tied low, and a run that raises scan_en 2 ns before the first shift edge of a
# sound chain, which passes with the bench's own 10 ns.
SCAN_BAD = $(CHECKS)/scan_shift_bad

scan-shift-fails:
	rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)/broken_chain $(SCAN_BAD)/stuck_flop $(SCAN_BAD)/tied_output
	mkdir -p $(SCAN_BAD)/two_flops $(SCAN_BAD)/fast_enable
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/scan_shift.tcl hn_tag_slice $(SCAN_BAD)/two_flops \
		tests/cases/scan_shift/two_flops.v > $(SCAN_BAD)/two_flops.log 2>&1 || { cat $(SCAN_BAD)/two_flops.log; exit 1; }
	! ENABLE_LEAD=2 FLOW_HOME=$(FLOW_HOME) tclsh scripts/scan_shift.tcl hn_tag_slice $(SCAN_BAD)/fast_enable \
		tests/cases/scan_shift/two_flops.v > $(SCAN_BAD)/fast_enable.log 2>&1
	grep -q 'FAIL scan_en changed at .* under the 4.2336 ns of its multicycle' $(SCAN_BAD)/fast_enable.log || { echo "missed: fast scan enable"; exit 1; }
	for case in broken_chain stuck_flop tied_output; do \
		! FLOW_HOME=$(FLOW_HOME) tclsh scripts/scan_shift.tcl hn_tag_slice $(SCAN_BAD)/$$case \
			tests/cases/scan_shift/$$case.v > $(SCAN_BAD)/$$case.log 2>&1 || exit 1; \
	done
	grep -q 'FAIL .*chain from scan_in breaks after 1 flops' $(SCAN_BAD)/broken_chain.log || { echo "missed: broken chain"; exit 1; }
	grep -q 'FAIL chain 0: [1-9][0-9]* of 256 bits differ' $(SCAN_BAD)/stuck_flop.log || { echo "missed: stuck flop"; exit 1; }
	grep -q 'FAIL .*ends at scan_out, which has 2 drivers' $(SCAN_BAD)/tied_output.log || { echo "missed: tied output"; exit 1; }
	@echo "the scan shift simulation fails on a broken chain, a flop that leaves it, a tied scan output and a scan enable too close to a clock edge"

# flat timing of the assembly, one mode and corner a session
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast

flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))
	@status=0; for session in $(FLAT_SESSIONS); do \
		echo "$$session: $$(tail -1 $(CHECKS)/flat_timing/$$session.log)"; \
		grep -qx PASS $(CHECKS)/flat_timing/$$session.log || status=1; \
	done; exit $$status

# Each session runs to its verdict, and flat-timing judges them together.
flat-timing-%: $(foreach level,$(LEVELS),$(if $(wildcard $(SIGNOFF_BUILD)/$(level)/layout/final.v),,$(CHECKS)/netlists/$(level).placed.v))
	mkdir -p $(CHECKS)/flat_timing/$*
	-LEVEL=libby_hn MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) SIGNOFF_BUILD=$(abspath $(SIGNOFF_BUILD)) \
		PLACED_NETLISTS=$(CHECKS)/netlists WORK=$(CHECKS)/flat_timing/$* FLOW_HOME=$(FLOW_HOME) \
		sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECKS)/flat_timing/$*.log 2>&1
	grep -E '^(FIGURE|FAIL|PASS)' $(CHECKS)/flat_timing/$*.log

# The bad input is a small assembly with a port that its partition lacks, a long clock branch, loaded data
# nets and unannotated port nets in its parasitics, timed against constraints with weak derates and
# uncertainty and a short period.
FLAT_BAD = $(CHECKS)/flat_timing_bad

flat-timing-fails:
	rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)/work
	for level in $(LEVELS); do \
		mkdir -p $(FLAT_BAD)/signoff/$$level/layout $(FLAT_BAD)/signoff/$$level/parasitics; \
		cp tests/cases/flat_timing/$$level.v $(FLAT_BAD)/signoff/$$level/layout/final.v; \
		cp tests/cases/flat_timing/$$level.spef $(FLAT_BAD)/signoff/$$level/parasitics/SS.spef; \
	done
	! LEVEL=libby_hn MODE=func CORNER=slow SIGNOFF_BUILD=$(FLAT_BAD)/signoff PLACED_NETLISTS=$(FLAT_BAD) \
		WORK=$(FLAT_BAD)/work SDC=$(CURDIR)/tests/cases/flat_timing/weak.sdc FLOW_HOME=$(FLOW_HOME) \
		sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_BAD)/run.log 2>&1
	for complaint in 'link: .*port spare not found' 'drivers with loads carry no parasitics' 'early cell_delay derate' 'late net_delay derate' 'setup uncertainty of clk' \
		'hold uncertainty of clk' 'setup WNS' 'hold WNS' 'insertion delay' 'clk skew'; do \
		grep -q "FAIL.*$$complaint" $(FLAT_BAD)/run.log || { echo "missed: $$complaint"; exit 1; }; \
	done
	@echo "flat timing fails on a missing port, weak constraints, negative slack, a long clock branch and skew"

# static IR drop of the top with the partitions' current spread over their supply pins
# It stands in for the sign-off command's ir item at the top, whose solver takes each partition's current
# in at one node on each supply pin. It reads the top's sign-off run (database and power per instance) and
# each partition's sign-off run (its power).
ir-spread:
	mkdir -p $(CHECKS)/ir_spread
	status=0; for net in VDD VSS; do \
		SIGNOFF_BUILD=$(abspath $(SIGNOFF_BUILD)) NET=$$net WORK=$(CHECKS)/ir_spread CONFIG=signoff/libby_hn.toml \
			PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(OPENROAD) scripts/ir_spread.tcl > $(CHECKS)/ir_spread/$$net.log 2>&1; \
		grep -E '^(FIGURE|FAIL|PASS)' $(CHECKS)/ir_spread/$$net.log; \
		grep -qx PASS $(CHECKS)/ir_spread/$$net.log || status=1; \
	done; exit $$status

# partitions' views against flat timing
# A few boundary paths of each partition are timed through its hand-off views inside the top and then flat,
# setup at SS and hold at FF. The view session picks the paths, and the flat session judges them.
VIEW_CORNERS := slow fast

view-check: $(addprefix view-check-,$(VIEW_CORNERS))
	@status=0; for corner in $(VIEW_CORNERS); do \
		for session in view flat; do \
			echo "$$corner $$session: $$(tail -1 $(CHECKS)/view_check/$$corner.$$session.log)"; \
			grep -qx PASS $(CHECKS)/view_check/$$corner.$$session.log || status=1; \
		done; \
	done; exit $$status

view-check-%:
	rm -rf $(CHECKS)/view_check/$* && mkdir -p $(CHECKS)/view_check/$*
	for session in view flat; do \
		SESSION=$$session CORNER=$* HANDOFF_BUILD=$(abspath $(BUILD)) WORK=$(CHECKS)/view_check/$* FLOW_HOME=$(FLOW_HOME) \
			sta -no_init -no_splash -exit scripts/view_check.tcl > $(CHECKS)/view_check/$*.$$session.log 2>&1; \
		grep -E '^(FIGURE|FAIL|PASS)' $(CHECKS)/view_check/$*.$$session.log; \
	done; true

# The bad input is a small assembly of one registered stage a partition, each placed between two registers
# of the top, whose hn_xfer view at SS was written from the fast libraries.
VIEW_BAD = $(CHECKS)/view_check_bad

view-check-fails:
	rm -rf $(VIEW_BAD) && mkdir -p $(VIEW_BAD)/work
	for level in $(LEVELS); do \
		mkdir -p $(VIEW_BAD)/$$level/handoff; \
		cp tests/cases/view_check/$$level.v $(VIEW_BAD)/$$level/handoff/; \
		cp tests/cases/view_check/partition.spef $(VIEW_BAD)/$$level/handoff/$${level}_SS.spef; \
	done
	cp tests/cases/view_check/libby_hn.spef tests/cases/view_check/libby_hn_func.sdc $(VIEW_BAD)/libby_hn/handoff/
	mv $(VIEW_BAD)/libby_hn/handoff/libby_hn.spef $(VIEW_BAD)/libby_hn/handoff/libby_hn_SS.spef
	for view in hn_tag_slice:SS hn_xfer:FF; do \
		level=$${view%:*}; \
		PROJECT=$(CURDIR) LEVEL=$$level ROLE=$${view#*:} VIEW=$(VIEW_BAD)/$$level/handoff/$${level}_SS.lib WORK=$(VIEW_BAD)/work \
			FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit tests/cases/view_check/write_view.tcl \
			> $(VIEW_BAD)/$$level.view.log 2>&1 || { cat $(VIEW_BAD)/$$level.view.log; exit 1; }; \
	done
	SESSION=view CORNER=slow HANDOFF_BUILD=$(VIEW_BAD) WORK=$(VIEW_BAD)/work FLOW_HOME=$(FLOW_HOME) \
		sta -no_init -no_splash -exit scripts/view_check.tcl > $(VIEW_BAD)/view.log 2>&1 || { cat $(VIEW_BAD)/view.log; exit 1; }
	! SESSION=flat CORNER=slow HANDOFF_BUILD=$(VIEW_BAD) WORK=$(VIEW_BAD)/work FLOW_HOME=$(FLOW_HOME) \
		sta -no_init -no_splash -exit scripts/view_check.tcl > $(VIEW_BAD)/flat.log 2>&1
	grep -q '^FAIL setup SS slack through u_xfer/out_data ' $(VIEW_BAD)/flat.log || { echo "missed: u_xfer/out_data"; exit 1; }
	! grep '^FAIL.*u_slice' $(VIEW_BAD)/flat.log
	@echo "the view check fails on a partition whose slow view is its fast one, and on no other partition"

# cell and layout figures
layout-figures:
	mkdir -p $(CHECKS)/layout_figures
	CHECK_BUILD=$(BUILD) PLACED_BUILD=$(PLACED_BUILD) SIGNOFF_BUILD=$(SIGNOFF_BUILD) \
		$(OPENROAD) scripts/layout_figures.tcl 2>&1 | tee $(CHECKS)/layout_figures/run.log
	grep -qx PASS $(CHECKS)/layout_figures/run.log

# The bad input is a small assembly made by tests/cases/layout_figures/bad_assembly.tcl.
LAYOUT_BAD = $(CHECKS)/layout_figures_bad

layout-figures-fails:
	rm -rf $(LAYOUT_BAD) && mkdir -p $(LAYOUT_BAD)
	for database in hn_tag_slice/place hn_tag_slice/final hn_xfer/place hn_xfer/final libby_hn/final; do \
		mkdir -p $(LAYOUT_BAD)/$$(dirname $$database); \
		OUT=$(LAYOUT_BAD) DATABASE=$$database FLOW_HOME=$(FLOW_HOME) $(OPENROAD) tests/cases/layout_figures/bad_assembly.tcl \
			> $(LAYOUT_BAD)/$$(echo $$database | tr / _).log 2>&1 || { cat $(LAYOUT_BAD)/$$(echo $$database | tr / _).log; exit 1; }; \
	done
	! CHECK_BUILD=$(LAYOUT_BAD) PLACED_BUILD=$(LAYOUT_BAD) SIGNOFF_BUILD=$(LAYOUT_BAD)/signoff \
		$(OPENROAD) scripts/layout_figures.tcl > $(LAYOUT_BAD)/run.log 2>&1
	for complaint in 'hn_tag_slice placed utilization' 'hn_xfer placed utilization' 'hn_tag_slice SLVT share' \
		'libby_hn SLVT share' 'assembly SLVT share' 'die aspect' 'channel between u_slice1 and u_xfer' 'IR drop on VDD through hn_tag_slice'; do \
		grep -q "FAIL.*$$complaint" $(LAYOUT_BAD)/run.log || { echo "missed: $$complaint"; exit 1; }; \
	done
	@echo "the layout figures fail on every target that the bad assembly misses"

# bus figures of the top, from its routed database where there is one, with slack from the partitions'
# views of the same build
bus-figures:
	mkdir -p $(CHECKS)/bus_figures
	database=$(BUILD)/libby_hn/final.odb; \
	test -f $$database || database=$(BUILD)/libby_hn/route.odb; \
	test -f $$database || database=$(PLACED_BUILD)/libby_hn/place.odb; \
	echo "bus figures from $$database"; \
	CHECK_DB=$$database SLACK_VIEWS=$$(dirname $$(dirname $$database)) FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) scripts/bus_figures.tcl 2>&1 | tee $(CHECKS)/bus_figures/run.log
	grep -qx PASS $(CHECKS)/bus_figures/run.log

# The bad input is a small top made by tests/cases/bus_figures/bad_top.tcl from the check's own bus table.
BUS_BAD = $(CHECKS)/bus_figures_bad

bus-figures-fails:
	rm -rf $(BUS_BAD) && mkdir -p $(BUS_BAD)
	OUT=$(BUS_BAD) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) tests/cases/bus_figures/bad_top.tcl > $(BUS_BAD)/make.log 2>&1 || { cat $(BUS_BAD)/make.log; exit 1; }
	! CHECK_DB=$(BUS_BAD)/libby_hn.odb $(OPENROAD) scripts/bus_figures.tcl > $(BUS_BAD)/run.log 2>&1
	for complaint in 'bus msg u_slice1: 1 of 2 bits .*: msg_out 2$$' 'bus trk u_slice2: trk_in: net .* has no driver' \
		'bus wrm u_slice3: wrm_in: .* is an unknown cell' 'bus lo u_xfer: lo_out runs on M8' 'bus cmp u_xfer has no bits'; do \
		grep -q "^FAIL $$complaint" $(BUS_BAD)/run.log || { echo "missed: $$complaint"; exit 1; }; \
	done
	! grep '^FAIL bus' $(BUS_BAD)/run.log | grep -v -e 'msg u_slice1' -e 'trk u_slice2' -e 'wrm u_slice3' -e 'lo u_xfer' -e 'cmp u_xfer'
	grep -q '^FIGURE bus mesh_dat_in: .* over u_xfer on M7$$' $(BUS_BAD)/run.log || { echo "missed: wire over u_xfer"; exit 1; }
	@echo "the bus figures fail on a station, an undriven bit, a cell of no known kind, a wire on M8 and a bus without bits"

# sign-off
# Every level is rebuilt to GDS and its hand-off views, the partitions first, and signed off whole. A
# failing run does not stop the rest, and the target fails at the end. The runs stand on lines of their own,
# so that make -n only lists them.
signoff:
	for level in $(PARTITION_LEVELS) libby_hn; do \
		$(MAKE) --no-print-directory handoff-level LEVEL=$$level || exit 1; \
	done
	mkdir -p $(CHECKS) && rm -f $(CHECKS)/signoff.failed
	for level in $(PARTITION_LEVELS) libby_hn; do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$level || touch $(CHECKS)/signoff.failed; \
	done
	$(MAKE) --no-print-directory -k checks || touch $(CHECKS)/signoff.failed
	test ! -e $(CHECKS)/signoff.failed
