# Parnaiba-ERC build

include tools/tools.mk

export FLOW_ROOT := $(CURDIR)
export FLOW_DIR := $(CURDIR)/build/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS ?= 8

# Take the RTL, or with DESIGN_SOURCE=stub the flow's own stand-in under build/flow/stub
DESIGN_SOURCE ?= rtl
ifeq ($(DESIGN_SOURCE),stub)
RTL_FILES ?= $(FLOW_DIR)/stub/parnaiba_erc.sv
else
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
endif

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SYNTH_NETLIST := $(FLOW_DIR)/synth/parnaiba_erc.v
FLOORPLAN_DEF := $(FLOW_DIR)/2_floorplan.def
GLOBAL_DEF := $(FLOW_DIR)/3_1_global.def
PLACED_DEF := $(FLOW_DIR)/3_3_placed.def
PLACED_NETLIST := $(FLOW_DIR)/3_3_placed.v
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# The project's model of the tile cache SRAM, in which a write replaces the word
RAM_MODEL := tb/models/fakeram_256x128.sv

.PHONY: synth floorplan global place cts route final gds handoff routed-picture check-clock-tree \
    check-clock-tree-broken check-utilization check-utilization-broken floorplan-stop-broken scan-sim xprop-sim signoff picture check-floorplan check-floorplan-broken check-flow-broken early equivalence equivalence-broken \
    ci-flow clean-flow

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DEF)
global: $(GLOBAL_DEF)
place: $(PLACED_DEF)

# Record the source list, so that a change of sources resynthesizes
SOURCE_LIST := $(FLOW_DIR)/sources.txt
$(SOURCE_LIST): FORCE
	mkdir -p $(FLOW_DIR)
	echo "$(RTL_FILES)" | cmp -s - $@ || echo "$(RTL_FILES)" > $@
FORCE:

# Synthesis
$(SYNTH_NETLIST): $(RTL_FILES) $(SOURCE_LIST) $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(FLOW_DIR)/synth
	$(SYNTHESIS) $(FLOW_DIR)/synth $(FUNC_SDC) $(RTL_FILES) > $(FLOW_DIR)/synth/synth.log 2>&1 \
	    || (tail -40 $(FLOW_DIR)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^area|^worst|^total" $(FLOW_DIR)/synth/synth.log

# Unit instances
# The flow finds synchronizers and units by module in the RTL's hierarchy, one block of paths a module.
SCOPE_MODULES := bit_sync reset_sync ref_pipeline ray_generator cordic_vectoring magnitude_scale address_unit \
    request_queue fill_engine tile_cache bicubic_filter output_packer apb_bridge config_regs
SCOPES := $(FLOW_DIR)/scopes.txt
# The RTL instantiates kit cells (the AND-OR of each reset bypass), so their library is read as well.
SCOPE_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/fakeram_256x128.lib
$(SCOPES): $(RTL_FILES) $(SOURCE_LIST)
	mkdir -p $(FLOW_DIR)
	rm -f $@
	yosys -q -p "read_liberty -lib $(SCOPE_LIBS); \
	    read_slang --keep-hierarchy --top parnaiba_erc $(RTL_FILES); hierarchy -top parnaiba_erc; flatten -scopename; \
	    $(foreach module,$(SCOPE_MODULES),tee -q -a $@ log @$(module); tee -q -a $@ select -list a:module=$(module)\$$*;)"
	echo "scopes: $$(grep -vc '^@' $@) unit instances"

# Start of the layout
# Release 5.1 is release 5.0's routed layout with the reset gate of axi_arvalid, so by default the stages up to
# the routed timing repair are release 5.0's, rebuilt from its commit and copied into the flow folder, and the
# gate is added on that database (flow/reset_gate.tcl). LAYOUT_START=rtl runs every stage from the RTL instead.
LAYOUT_START ?= release_5_0
CTS_DEF := $(FLOW_DIR)/4_cts.def
GLOBAL_ROUTE_ODB := $(FLOW_DIR)/5_1_global_route.odb
ROUTE_ODB := $(FLOW_DIR)/5_2_route.odb
ECO_ODB := $(FLOW_DIR)/5_3_eco.odb
RESET_GATE_ODB := $(FLOW_DIR)/5_4_reset_gate.odb
cts: $(CTS_DEF)
route: $(ROUTE_ODB)
# The netlist checks read the placed netlist of a flow from the RTL, or the final one of the reset gate.
ifeq ($(LAYOUT_START),rtl)
FINAL_INPUT := $(ECO_ODB)
LAYOUT_TARGET := $(PLACED_DEF)
LAYOUT_NETLIST := $(PLACED_NETLIST)

# Floorplan, macros, pins, power grid and scan swap
$(FLOORPLAN_DEF): $(SYNTH_NETLIST) $(SCOPES) $(FUNC_SDC) flow/setup.tcl flow/settings.tcl \
    flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pins.tsv flow/pdn.tcl flow/scan_swap.tcl
	FLOW_INPUT=netlist NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FUNC_SDC) \
	    $(ROUTER) flow/floorplan.tcl > $(FLOW_DIR)/2_floorplan.log 2>&1 || (tail -40 $(FLOW_DIR)/2_floorplan.log; exit 1)
	grep -E "^(floorplan|macros|pins|scan_swap):" $(FLOW_DIR)/2_floorplan.log

# Global placement and scan stitching
$(GLOBAL_DEF): $(FLOORPLAN_DEF) flow/setup.tcl flow/settings.tcl flow/global.tcl flow/scan_stitch.tcl flow/checks.tcl
	FLOW_INPUT=$(FLOW_DIR)/2_floorplan.odb SDC_FILE=$(FUNC_SDC) \
	    $(ROUTER) flow/global.tcl > $(FLOW_DIR)/3_1_global.log 2>&1 || (tail -40 $(FLOW_DIR)/3_1_global.log; exit 1)
	grep -E "^(scan_stitch|checks|global):" $(FLOW_DIR)/3_1_global.log

# Repair and detailed placement
$(PLACED_DEF): $(GLOBAL_DEF) flow/setup.tcl flow/settings.tcl flow/place.tcl flow/spares.tcl
	FLOW_INPUT=$(FLOW_DIR)/3_1_global.odb SDC_FILE=$(FUNC_SDC) \
	    $(ROUTER) flow/place.tcl > $(FLOW_DIR)/3_3_placed.log 2>&1 || (tail -40 $(FLOW_DIR)/3_3_placed.log; exit 1)
	grep -E "^(place):" $(FLOW_DIR)/3_3_placed.log

# Clock tree, setup and hold repair at both corners
$(CTS_DEF): $(PLACED_DEF) flow/setup.tcl flow/settings.tcl flow/clock.tcl flow/scan_order.tcl
	FLOW_INPUT=$(FLOW_DIR)/3_3_placed.odb SDC_FILE=$(FUNC_SDC) \
	    $(ROUTER) flow/clock.tcl > $(FLOW_DIR)/4_cts.log 2>&1 || (tail -40 $(FLOW_DIR)/4_cts.log; exit 1)
	grep -E "^(clock):" $(FLOW_DIR)/4_cts.log

# Global routing, judged on overflow and timing
$(GLOBAL_ROUTE_ODB): $(CTS_DEF) flow/setup.tcl flow/settings.tcl flow/global_route.tcl
	FLOW_INPUT=$(FLOW_DIR)/4_cts.odb SDC_FILE=$(FUNC_SDC) \
	    $(ROUTER) flow/global_route.tcl > $(FLOW_DIR)/5_1_global_route.log 2>&1 \
	    || (tail -40 $(FLOW_DIR)/5_1_global_route.log; exit 1)
	grep -E "^(global_route):" $(FLOW_DIR)/5_1_global_route.log
endif

# Judging a layout at global route, before detailed routing
# The global route's wires are estimated at SS, FF and TT and written out with a DEF, so that the clock tree check
# and the hold-cell analysis read the layout as they read a routed one. The summary gives setup and hold by corner
# in the functional mode, the SRAM read cycle, power at SS on an activity table (an estimate; by default the last
# sign-off run's, which simulated the routed netlist of the main line), the clock by corner and sink class with the
# SRAMs against their input registers, hold cells by cause against the plan's bound, and overflow by layer. The
# target fails if a check fails or a figure is missing. The wires are estimated by the flow's extraction rules.
# To judge another checkout's layout, give JUDGE_FLOW_DIR its flow folder (build/release_4_0/build/flow) with that
# checkout's FUNC_SDC, and a JUDGE_DIR and TIMING_LIB_DIR outside it, so that nothing there is remade or written.
JUDGE_FLOW_DIR ?= $(FLOW_DIR)
JUDGE_INPUT := $(JUDGE_FLOW_DIR)/5_1_global_route.odb
JUDGE_DIR := $(FLOW_DIR)/judge
JUDGE_ACTIVITY ?= $(abspath $(SIGNOFF_OUT))/activity/activity.tcl
JUDGE_CORNERS := SS FF TT

# Guard bands at global route
# On release 4.0's layout the estimated SRAM offsets stood within 3.9 ps of the routed ones at SS, FF and TT, and
# the worst port register within 1.5 ps, so the clock tree check's bars are 4 ps tighter here. The repair on
# extracted wires adds hold cells after routing (1,041 on release 4.0's layout, 790 and 1,201 on run 050's layouts
# B and A), so the hold cells are held to the plan's bound less 1,200.
JUDGE_CLOCK_GUARD := 4
JUDGE_HOLD_GUARD := 1200
.PHONY: judge-global-route judge-global-route-broken
judge-global-route: $(JUDGE_INPUT) timing-libraries
	rm -rf $(JUDGE_DIR)
	mkdir -p $(JUDGE_DIR)
	FLOW_DIR=$(JUDGE_FLOW_DIR) FLOW_INPUT=$(JUDGE_INPUT) SDC_FILE=$(FUNC_SDC) JUDGE_DIR=$(JUDGE_DIR) ACTIVITY=$(JUDGE_ACTIVITY) \
	    $(ROUTER) scripts/judge_global_route.tcl > $(JUDGE_DIR)/judge.log 2>&1 || (tail -20 $(JUDGE_DIR)/judge.log; exit 1)
	grep "^judge: done" $(JUDGE_DIR)/judge.log > /dev/null
	for corner in $(JUDGE_CORNERS); do \
	    DEF_FILE=$(JUDGE_DIR)/5_1_global_route.def SPEF_FILE=$(JUDGE_DIR)/global_route_$$corner.spef SDC_FILE=$(FUNC_SDC) \
	        CORNER=$$corner MODE=func GUARD_BAND=$(JUDGE_CLOCK_GUARD) SEQ_LIB_DIR=$(TIMING_LIB_DIR) openroad -exit -no_init \
	        scripts/check_clock_tree.tcl > $(JUDGE_DIR)/clock_tree_$$corner.log 2>&1 & \
	done; \
	wait
	FLOW_DIR=$(JUDGE_FLOW_DIR) FLOW_INPUT=$(JUDGE_INPUT) SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(JUDGE_DIR)/global_route_FF.spef \
	    OUTPUT=$(JUDGE_DIR)/clock_arrivals.csv $(ROUTER) scripts/clock_arrivals.tcl > $(JUDGE_DIR)/clock_arrivals.log 2>&1 \
	    || (tail -20 $(JUDGE_DIR)/clock_arrivals.log; exit 1)
	status=0; \
	python3 scripts/area_analysis.py --flow-dir $(JUDGE_FLOW_DIR) --def $(JUDGE_DIR)/5_1_global_route.def \
	    --settings flow/settings.tcl --intent flow/unit_zones.csv --platform-dir $(PLATFORM_DIR) \
	    --arrivals $(JUDGE_DIR)/clock_arrivals.csv --out $(JUDGE_DIR)/area \
	    --hold-limit $$(($(HOLD_LIMIT) - $(JUDGE_HOLD_GUARD))) \
	    > $(JUDGE_DIR)/area.log 2>&1 || status=1; \
	{ grep "^judge:" $(JUDGE_DIR)/judge.log | grep -v "^judge: done"; \
	  echo "judge: guard bands: clock bars $(JUDGE_CLOCK_GUARD) ps tighter, hold cells $(JUDGE_HOLD_GUARD) under the plan's $(HOLD_LIMIT)"; \
	  for corner in $(JUDGE_CORNERS); do \
	      grep -E "^clock_tree: ($$corner (core_clk (insertion|sinks)|u_tile_cache)|pass|FAIL|passed$$|[0-9]+ failed$$)" \
	          $(JUDGE_DIR)/clock_tree_$$corner.log | sed -E "s/^clock_tree: (passed|[0-9]+ failed)$$/clock_tree: $$corner \1/"; \
	      grep -q "^clock_tree: passed" $(JUDGE_DIR)/clock_tree_$$corner.log || status=1; \
	  done; \
	  grep -E "^area: (hold cause |[0-9,]+ hold cells|FAIL|global route by layer)" $(JUDGE_DIR)/area.log; \
	} > $(JUDGE_DIR)/summary.txt; \
	cat $(JUDGE_DIR)/summary.txt; \
	for figure in "judge: SS setup" "judge: FF setup" "judge: SRAM read cycle" "judge: power at SS" \
	    "core_clk sinks SRAMs" "hold cells" "global route by layer"; do \
	    grep -q "$$figure" $(JUDGE_DIR)/summary.txt || { echo "judge-global-route: no figure for $$figure"; status=1; }; \
	done; \
	exit $$status

# Show that the judge stops on an activity table that names another netlist's pins, here with each unit renamed,
# and that its clock check takes the guard band, here one as wide as the SRAM bar
judge-global-route-broken: $(JUDGE_INPUT) timing-libraries
	mkdir -p $(BROKEN_DIR)/judge
	test -s $(JUDGE_ACTIVITY) || { echo "judge-global-route-broken: no activity table at $(JUDGE_ACTIVITY)"; exit 1; }
	perl -pe 's/activity\(u_/activity(v_/' $(JUDGE_ACTIVITY) > $(BROKEN_DIR)/judge/renamed_activity.tcl
	if FLOW_DIR=$(JUDGE_FLOW_DIR) FLOW_INPUT=$(JUDGE_INPUT) SDC_FILE=$(FUNC_SDC) JUDGE_DIR=$(BROKEN_DIR)/judge \
	    ACTIVITY=$(BROKEN_DIR)/judge/renamed_activity.tcl $(ROUTER) scripts/judge_global_route.tcl \
	    > $(BROKEN_DIR)/judge/judge.log 2>&1; then \
	    echo "the judge passed an activity table of another netlist"; exit 1; fi
	grep "judge: the activity table names too few of the layout's nets" $(BROKEN_DIR)/judge/judge.log
	rm -f $(BROKEN_DIR)/judge/renamed_activity.tcl
	echo "renamed_activity: failed as expected"
	if DEF_FILE=$(BROKEN_DIR)/judge/5_1_global_route.def SPEF_FILE=$(BROKEN_DIR)/judge/global_route_SS.spef \
	    SDC_FILE=$(FUNC_SDC) CORNER=SS MODE=func GUARD_BAND=60 SEQ_LIB_DIR=$(TIMING_LIB_DIR) openroad -exit -no_init \
	    scripts/check_clock_tree.tcl > $(BROKEN_DIR)/judge/guard_band.log 2>&1; then \
	    echo "the clock check passed every SRAM with a guard band as wide as its bar"; exit 1; fi
	grep -E "FAIL [A-Z]+ SRAMs within 0.0 ps" $(BROKEN_DIR)/judge/guard_band.log
	echo "guard_band: failed as expected"

# Detailed routing and fill
ifeq ($(LAYOUT_START),rtl)
$(ROUTE_ODB): $(GLOBAL_ROUTE_ODB) flow/setup.tcl flow/settings.tcl flow/route.tcl
	FLOW_INPUT=$(GLOBAL_ROUTE_ODB) SDC_FILE=$(FUNC_SDC) \
	    $(ROUTER) flow/route.tcl > $(FLOW_DIR)/5_2_route.log 2>&1 || (tail -40 $(FLOW_DIR)/5_2_route.log; exit 1)
	grep -E "^(route):" $(FLOW_DIR)/5_2_route.log

# Timing repair on the routed design
$(ECO_ODB): $(ROUTE_ODB) flow/setup.tcl flow/settings.tcl flow/eco.tcl
	FLOW_INPUT=$(ROUTE_ODB) SDC_FILE=$(FUNC_SDC) \
	    $(ROUTER) flow/eco.tcl > $(FLOW_DIR)/5_3_eco.log 2>&1 || (tail -40 $(FLOW_DIR)/5_3_eco.log; exit 1)
	grep -E "^(eco):" $(FLOW_DIR)/5_3_eco.log
else
FINAL_INPUT := $(RESET_GATE_ODB)
LAYOUT_TARGET := $(FLOW_DIR)/6_final.def
LAYOUT_NETLIST := $(FLOW_DIR)/6_final.v
endif

# Reset gate of axi_arvalid on release 5.0's routed database
# The gate and the buffer of its rst_n input are the only new cells, no other cell moves, and only their nets
# are routed again.
$(RESET_GATE_ODB): $(ECO_ODB) $(SCOPES) $(FUNC_SDC) flow/setup.tcl flow/settings.tcl flow/reset_gate.tcl
	FLOW_INPUT=$(ECO_ODB) SDC_FILE=$(FUNC_SDC) \
	    $(ROUTER) flow/reset_gate.tcl > $(FLOW_DIR)/5_4_reset_gate.log 2>&1 || (tail -40 $(FLOW_DIR)/5_4_reset_gate.log; exit 1)
	grep -E "^(reset_gate):" $(FLOW_DIR)/5_4_reset_gate.log

# Wiring of the reset gate against release 5.0's routed layout
# Nets may be added, reconnected and rerouted, but none removed, the supply wiring stays, and M8 and M9 are
# untouched.
.PHONY: reset-gate-wires reset-gate-wires-broken
reset-gate-wires: $(FINAL_DEF) release-5-0-layout
	python3 scripts/eco_wire_diff.py $(RELEASE_5_0_DEF) $(FINAL_DEF)

# Show that the comparison fails on a layout that has lost a net, here the first of the NETS section
reset-gate-wires-broken: $(FINAL_DEF) release-5-0-layout
	mkdir -p $(BROKEN_DIR)
	perl -ne '$$nets = 1 if /^NETS /; if ($$nets && !$$done && /^\s+- /) { $$skip = 1; $$done = 1 } print unless $$skip; $$skip = 0 if $$skip && /;\s*$$/' \
	    $(FINAL_DEF) > $(BROKEN_DIR)/lost_net.def
	if python3 scripts/eco_wire_diff.py $(RELEASE_5_0_DEF) $(BROKEN_DIR)/lost_net.def > $(BROKEN_DIR)/lost_net.log; then \
	    echo "the wiring comparison passed a layout without one of its nets"; exit 1; fi
	grep "^eco_wire_diff: 1 nets removed" $(BROKEN_DIR)/lost_net.log
	grep "^eco_wire_diff: FAIL" $(BROKEN_DIR)/lost_net.log
	echo "lost_net: failed as expected"

# Final database, DEF, netlist and parasitics
FINAL_DEF := $(FLOW_DIR)/6_final.def
final: $(FINAL_DEF)
$(FINAL_DEF): $(FINAL_INPUT) flow/setup.tcl flow/settings.tcl flow/finish.tcl
	FLOW_INPUT=$(FINAL_INPUT) SDC_FILE=$(FUNC_SDC) \
	    $(ROUTER) flow/finish.tcl > $(FLOW_DIR)/6_final.log 2>&1 || (tail -40 $(FLOW_DIR)/6_final.log; exit 1)
	grep -E "^(final):" $(FLOW_DIR)/6_final.log

# GDS, merged with the cells' layouts
FINAL_GDS := $(FLOW_DIR)/6_final.gds
gds: $(FINAL_GDS)
$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(FINAL_DEF) $@ > $(FLOW_DIR)/6_gds.log 2>&1 || (tail -20 $(FLOW_DIR)/6_gds.log; exit 1)
	grep -E "^gds:" $(FLOW_DIR)/6_gds.log

# Release 1.1's routed layout, the start of the frozen check of pins and outline
# It is rebuilt from the release commit in a folder of its own, with the flow's thread count, and must be the
# released layout. The sub-make gets none of this make's variables.
RELEASE_1_1 := 99a3ef5
RELEASE_1_1_DIR := build/release_1_1
RELEASE_1_1_DEF := $(RELEASE_1_1_DIR)/build/flow/eco/6_final.def
RELEASE_1_1_MD5 := 28c51aa568fec4a8695279b102d2478d
.PHONY: release-1-1-layout
release-1-1-layout: $(RELEASE_1_1_DIR)/layout_checked
$(RELEASE_1_1_DIR)/layout_checked:
	rm -rf $(RELEASE_1_1_DIR)
	mkdir -p $(RELEASE_1_1_DIR)
	git archive $(RELEASE_1_1) | tar -x -C $(RELEASE_1_1_DIR)
	env -u MAKEFLAGS -u MAKELEVEL -u FLOW_DIR -u FLOW_ROOT THREADS=8 $(MAKE) -C $(RELEASE_1_1_DIR) eco-final \
	    > build/release_1_1.log 2>&1 || { tail -20 build/release_1_1.log; exit 1; }
	echo "$(RELEASE_1_1_MD5)  $(RELEASE_1_1_DEF)" | md5sum --quiet -c \
	    || { echo "release-1-1-layout: the rebuilt layout differs from release 1.1's"; exit 1; }
	echo "release-1-1-layout: release 1.1 layout rebuilt from $(RELEASE_1_1)" | tee $@

# Hold the committed pin table and the placed pins to release 5.0's, and the placed pins to its order
# Release 5.1 keeps release 5.0's pins (those of releases 4.0 and 3.0), so the table generated from release 5.0's
# routed layout must equal the committed one, and the placed design's own table must equal both.
PIN_TABLE_DIR := $(FLOW_DIR)/pin_table
.PHONY: check-pin-table check-pin-table-broken
check-pin-table: release-5-0-layout $(PLACED_DEF)
	mkdir -p $(PIN_TABLE_DIR)
	python3 scripts/pin_table.py $(RELEASE_5_0_DEF) $(PIN_TABLE_DIR)/release_5_0_pins.tsv \
	    --source "release 5.0's routed layout (commit $(RELEASE_5_0))"
	python3 scripts/pin_table.py $(PLACED_DEF) $(PIN_TABLE_DIR)/placed_pins.tsv --source "the placed layout"
	for table in release_5_0_pins placed_pins; do grep -v '^#' $(PIN_TABLE_DIR)/$$table.tsv > $(PIN_TABLE_DIR)/$$table.rows; done
	grep -v '^#' flow/pins.tsv > $(PIN_TABLE_DIR)/committed_pins.rows
	cmp -s $(PIN_TABLE_DIR)/release_5_0_pins.rows $(PIN_TABLE_DIR)/committed_pins.rows \
	    || { echo "check-pin-table: FAIL flow/pins.tsv is not the table of release 5.0's pins"; exit 1; }
	echo "check-pin-table: flow/pins.tsv holds release 5.0's pins"
	diff $(PIN_TABLE_DIR)/release_5_0_pins.rows $(PIN_TABLE_DIR)/placed_pins.rows \
	    > $(PIN_TABLE_DIR)/placed_diff.txt || { head -5 $(PIN_TABLE_DIR)/placed_diff.txt; \
	    echo "check-pin-table: FAIL the placed pins differ from release 5.0's"; exit 1; }
	echo "check-pin-table: the placed pins are release 5.0's, $$(grep -vc '^#' $(PIN_TABLE_DIR)/placed_pins.tsv) pins"
	python3 scripts/pin_order.py $(RELEASE_5_0_DEF) $(PIN_TABLE_DIR)/release_5_0_pin_order.csv
	python3 scripts/pin_order.py $(PLACED_DEF) $(PIN_TABLE_DIR)/placed_pin_order.csv
	python3 scripts/same_pin_order.py 5.0 $(PIN_TABLE_DIR)/release_5_0_pin_order.csv $(PIN_TABLE_DIR)/placed_pin_order.csv

# Show that the pin check fails on a pin moved by one track and on two neighbouring pins swapped
# ref_in[5] stands on M6, whose tracks are 64 nm apart.
check-pin-table-broken: check-pin-table
	perl -0pe 's/(- ref_in\[5\] [^;]*?\+ (?:PLACED|FIXED) \( \d+ )(\d+)/$$1 . ($$2 - 64)/se' \
	    $(PLACED_DEF) > $(PIN_TABLE_DIR)/moved.def
	python3 scripts/pin_table.py $(PIN_TABLE_DIR)/moved.def $(PIN_TABLE_DIR)/moved_pins.tsv --source "a broken layout"
	grep -v '^#' $(PIN_TABLE_DIR)/moved_pins.tsv > $(PIN_TABLE_DIR)/moved_pins.rows
	if cmp -s $(PIN_TABLE_DIR)/release_5_0_pins.rows $(PIN_TABLE_DIR)/moved_pins.rows; then \
	    echo "the pin check passed a pin moved by one track"; exit 1; fi
	diff $(PIN_TABLE_DIR)/release_5_0_pins.rows $(PIN_TABLE_DIR)/moved_pins.rows | grep "ref_in\[5\]"
	echo "pin_moved: failed as expected"
	perl -0pe 's/(- ref_in\[7\] [^;]*?\+ (?:PLACED|FIXED) \( \d+ )(\d+)(.*?- ref_in\[8\] [^;]*?\+ (?:PLACED|FIXED) \( \d+ )(\d+)/$$1$$4$$3$$2/s' \
	    $(PLACED_DEF) > $(PIN_TABLE_DIR)/swapped.def
	python3 scripts/pin_order.py $(PIN_TABLE_DIR)/swapped.def $(PIN_TABLE_DIR)/swapped_pin_order.csv
	if python3 scripts/same_pin_order.py 5.0 $(PIN_TABLE_DIR)/release_5_0_pin_order.csv $(PIN_TABLE_DIR)/swapped_pin_order.csv \
	    > $(PIN_TABLE_DIR)/swapped.log; then echo "the pin order check passed two swapped pins"; exit 1; fi
	grep "FAIL west edge" $(PIN_TABLE_DIR)/swapped.log
	echo "pin_swapped: failed as expected"

# Releases 2.1 and 2.0, rebuilt from their release commits
# Release 2.1's routed layout is the start of the frozen check of pins, pin order and outline. Each release is
# rebuilt in a folder of its own from its commit's files, with the flow's thread count of those runs, and must be
# the released layout. The sub-make gets none of this make's variables.
RELEASE_2_1 := 5e9b01b
RELEASE_2_1_DIR := build/release_2_1
RELEASE_2_1_DEF := $(RELEASE_2_1_DIR)/build/flow/eco/6_final.def
RELEASE_2_1_ODB := $(RELEASE_2_1_DIR)/build/flow/eco/6_final.odb
RELEASE_2_1_MD5 := 13c121359b295716e5ec9766833df444
RELEASE_2_0 := 59e2a96
RELEASE_2_0_DIR := build/release_2_0
RELEASE_2_0_DEF := $(RELEASE_2_0_DIR)/build/flow/6_final.def
RELEASE_2_0_MD5 := 7ce974462392145c73520c457b79054c
.PHONY: release-2-1-layout release-2-0-layout
release-2-1-layout: $(RELEASE_2_1_DIR)/layout_checked
$(RELEASE_2_1_DIR)/layout_checked:
	rm -rf $(RELEASE_2_1_DIR)
	mkdir -p $(RELEASE_2_1_DIR)
	git archive $(RELEASE_2_1) | tar -x -C $(RELEASE_2_1_DIR)
	env -u MAKEFLAGS -u MAKELEVEL -u FLOW_DIR -u FLOW_ROOT THREADS=8 $(MAKE) -C $(RELEASE_2_1_DIR) metal-eco \
	    > build/release_2_1.log 2>&1 || { tail -20 build/release_2_1.log; exit 1; }
	echo "$(RELEASE_2_1_MD5)  $(RELEASE_2_1_DEF)" | md5sum --quiet -c \
	    || { echo "release-2-1-layout: the rebuilt layout differs from release 2.1's"; exit 1; }
	echo "release-2-1-layout: release 2.1 layout rebuilt from $(RELEASE_2_1)" | tee $@

release-2-0-layout: $(RELEASE_2_0_DIR)/layout_checked
$(RELEASE_2_0_DIR)/layout_checked:
	rm -rf $(RELEASE_2_0_DIR)
	mkdir -p $(RELEASE_2_0_DIR)
	git archive $(RELEASE_2_0) | tar -x -C $(RELEASE_2_0_DIR)
	env -u MAKEFLAGS -u MAKELEVEL -u FLOW_DIR -u FLOW_ROOT THREADS=8 $(MAKE) -C $(RELEASE_2_0_DIR) final \
	    > build/release_2_0.log 2>&1 || { tail -20 build/release_2_0.log; exit 1; }
	echo "$(RELEASE_2_0_MD5)  $(RELEASE_2_0_DEF)" | md5sum --quiet -c \
	    || { echo "release-2-0-layout: the rebuilt layout differs from release 2.0's"; exit 1; }
	echo "release-2-0-layout: release 2.0 layout rebuilt from $(RELEASE_2_0)" | tee $@

# Release 2.2, rebuilt from its release commit
# Its routed layout is the start of the frozen check of ports and pin order of the compact derivative. It is
# rebuilt as release 2.1 is, with the thread count of its release run, and must be the released layout.
RELEASE_2_2 := b333302
RELEASE_2_2_DIR := build/release_2_2
RELEASE_2_2_DEF := $(RELEASE_2_2_DIR)/build/flow/6_final.def
RELEASE_2_2_MD5 := 8701a0f7ffd28382b30276343a8d63c2
.PHONY: release-2-2-layout
release-2-2-layout: $(RELEASE_2_2_DIR)/layout_checked
$(RELEASE_2_2_DIR)/layout_checked:
	rm -rf $(RELEASE_2_2_DIR)
	mkdir -p $(RELEASE_2_2_DIR)
	git archive $(RELEASE_2_2) | tar -x -C $(RELEASE_2_2_DIR)
	env -u MAKEFLAGS -u MAKELEVEL -u FLOW_DIR -u FLOW_ROOT THREADS=8 $(MAKE) -C $(RELEASE_2_2_DIR) gds \
	    > build/release_2_2.log 2>&1 || { tail -20 build/release_2_2.log; exit 1; }
	echo "$(RELEASE_2_2_MD5)  $(RELEASE_2_2_DEF)" | md5sum --quiet -c \
	    || { echo "release-2-2-layout: the rebuilt layout differs from release 2.2's"; exit 1; }
	echo "release-2-2-layout: release 2.2 layout rebuilt from $(RELEASE_2_2)" | tee $@

# Release 3.0, rebuilt from its release commit
# Its routed layout is the start of the frozen check of ports, pins and outline of the wide-memory
# derivative. It is rebuilt as release 2.2 is, with the thread count of its release run, and must be the
# released layout.
RELEASE_3_0 := dfb3668
RELEASE_3_0_DIR := build/release_3_0
RELEASE_3_0_DEF := $(RELEASE_3_0_DIR)/build/flow/6_final.def
RELEASE_3_0_MD5 := 76ae31f36c61dcf103521ae55fc8cd58
.PHONY: release-3-0-layout
release-3-0-layout: $(RELEASE_3_0_DIR)/layout_checked
$(RELEASE_3_0_DIR)/layout_checked:
	rm -rf $(RELEASE_3_0_DIR)
	mkdir -p $(RELEASE_3_0_DIR)
	git archive $(RELEASE_3_0) | tar -x -C $(RELEASE_3_0_DIR)
	env -u MAKEFLAGS -u MAKELEVEL -u FLOW_DIR -u FLOW_ROOT THREADS=8 $(MAKE) -C $(RELEASE_3_0_DIR) gds \
	    > build/release_3_0.log 2>&1 || { tail -20 build/release_3_0.log; exit 1; }
	echo "$(RELEASE_3_0_MD5)  $(RELEASE_3_0_DEF)" | md5sum --quiet -c \
	    || { echo "release-3-0-layout: the rebuilt layout differs from release 3.0's"; exit 1; }
	echo "release-3-0-layout: release 3.0 layout rebuilt from $(RELEASE_3_0)" | tee $@

# Release 4.0, rebuilt from its release commit
# Its routed layout is the start of the frozen check of ports, pins and outline of the 1.333 GHz grade. It is
# rebuilt as release 3.0 is, with the thread count of its release run, and must be the released layout.
RELEASE_4_0 := 1e01151
RELEASE_4_0_DIR := build/release_4_0
RELEASE_4_0_DEF := $(RELEASE_4_0_DIR)/build/flow/6_final.def
RELEASE_4_0_MD5 := 9b17de3c1e4e5840ec732bcf2aa2c2b5
.PHONY: release-4-0-layout
release-4-0-layout: $(RELEASE_4_0_DIR)/layout_checked
$(RELEASE_4_0_DIR)/layout_checked:
	rm -rf $(RELEASE_4_0_DIR)
	mkdir -p $(RELEASE_4_0_DIR)
	git archive $(RELEASE_4_0) | tar -x -C $(RELEASE_4_0_DIR)
	env -u MAKEFLAGS -u MAKELEVEL -u FLOW_DIR -u FLOW_ROOT THREADS=8 $(MAKE) -C $(RELEASE_4_0_DIR) gds \
	    > build/release_4_0.log 2>&1 || { tail -20 build/release_4_0.log; exit 1; }
	echo "$(RELEASE_4_0_MD5)  $(RELEASE_4_0_DEF)" | md5sum --quiet -c \
	    || { echo "release-4-0-layout: the rebuilt layout differs from release 4.0's"; exit 1; }
	echo "release-4-0-layout: release 4.0 layout rebuilt from $(RELEASE_4_0)" | tee $@

# Release 5.0, rebuilt from its release commit
# Its routed layout is the start of the frozen check of ports, pins and outline of release 5.1, which replaces
# it. It is rebuilt as release 4.0 is, with the thread count of its release run, and must be the released layout.
RELEASE_5_0 := 270bc67
RELEASE_5_0_DIR := build/release_5_0
RELEASE_5_0_DEF := $(RELEASE_5_0_DIR)/build/flow/6_final.def
RELEASE_5_0_MD5 := 4314c08d9a2ab98ac0ce7cb7d8eb3e62
.PHONY: release-5-0-layout
release-5-0-layout: $(RELEASE_5_0_DIR)/layout_checked
$(RELEASE_5_0_DIR)/layout_checked:
	rm -rf $(RELEASE_5_0_DIR)
	mkdir -p $(RELEASE_5_0_DIR)
	git archive $(RELEASE_5_0) | tar -x -C $(RELEASE_5_0_DIR)
	env -u MAKEFLAGS -u MAKELEVEL -u FLOW_DIR -u FLOW_ROOT THREADS=8 $(MAKE) -C $(RELEASE_5_0_DIR) gds \
	    > build/release_5_0.log 2>&1 || { tail -20 build/release_5_0.log; exit 1; }
	echo "$(RELEASE_5_0_MD5)  $(RELEASE_5_0_DEF)" | md5sum --quiet -c \
	    || { echo "release-5-0-layout: the rebuilt layout differs from release 5.0's"; exit 1; }
	echo "release-5-0-layout: release 5.0 layout rebuilt from $(RELEASE_5_0)" | tee $@

# Release 5.0's stages as the start of release 5.1's layout
# Every file of the stages up to the routed timing repair is copied, logs and reports too, so that the checks
# of the placed layout read release 5.0's.
ifneq ($(LAYOUT_START),rtl)
$(FLOORPLAN_DEF) $(GLOBAL_DEF) $(PLACED_DEF) $(CTS_DEF) $(GLOBAL_ROUTE_ODB) $(ROUTE_ODB) $(ECO_ODB) &: \
    $(RELEASE_5_0_DIR)/layout_checked
	mkdir -p $(FLOW_DIR)
	rm -f $(FLOW_DIR)/[2345]_*
	cp $(RELEASE_5_0_DIR)/build/flow/[2345]_* $(FLOW_DIR)/
	echo "layout start: $$(ls $(RELEASE_5_0_DIR)/build/flow/[2345]_* | wc -l) files of release 5.0's stages copied"
endif

# Area analysis of a routed layout
# It reads release 2.2's layout by default. For the layout in build/flow, give AREA_ROOT=. AREA_NAME=main
# AREA_LAYOUT= AREA_INTENT=flow/unit_zones.csv (AREA_LAYOUT= keeps make from rebuilding anything first).
AREA_ROOT ?= $(RELEASE_2_2_DIR)
AREA_NAME ?= release_2_2
AREA_LAYOUT ?= $(RELEASE_2_2_DIR)/layout_checked
AREA_FLOW_DIR ?= $(AREA_ROOT)/build/flow
AREA_OUT ?= build/area/$(AREA_NAME)
AREA_ARRIVALS := $(AREA_OUT)/clock_arrivals.csv
AREA_INTENT ?= flow/unit_intent_release_2_2.csv
AREA_ARGS = --flow-dir $(AREA_FLOW_DIR) --settings $(AREA_ROOT)/flow/settings.tcl --intent $(AREA_INTENT) \
    --platform-dir $(PLATFORM_DIR) --arrivals $(AREA_ARRIVALS)
.PHONY: area-analysis area-analysis-broken
area-analysis: $(AREA_ARRIVALS)
	python3 scripts/area_analysis.py $(AREA_ARGS) --out $(AREA_OUT) $(AREA_CHECK)

# Hold cells of the judged layout by cause, against the plan's bound
HOLD_LIMIT := 6000
.PHONY: hold-causes hold-causes-broken
hold-causes:
	rm -rf build/area/main
	$(MAKE) area-analysis AREA_ROOT=. AREA_NAME=main AREA_LAYOUT= AREA_INTENT=flow/unit_zones.csv \
	    AREA_CHECK="--hold-limit $(HOLD_LIMIT)"

# Show that the bound fails a layout with more hold cells, here by a bound of a tenth
hold-causes-broken:
	if $(MAKE) area-analysis AREA_ROOT=. AREA_NAME=main AREA_LAYOUT= AREA_INTENT=flow/unit_zones.csv \
	    AREA_OUT=build/area/main_broken AREA_CHECK="--hold-limit $$(($(HOLD_LIMIT) / 10))" > $(FLOW_DIR)/hold_causes_broken.log 2>&1; then \
	    echo "the hold-cell bound passed a layout over it"; exit 1; fi
	grep "^area: FAIL .* hold cells, more than the plan's" $(FLOW_DIR)/hold_causes_broken.log
	echo "hold_limit: failed as expected"

# Dump the clock arrivals at FF with the layout's own flow settings and constraints
$(AREA_ARRIVALS): $(AREA_LAYOUT) scripts/clock_arrivals.tcl
	mkdir -p $(AREA_OUT)
	FLOW_ROOT=$(abspath $(AREA_ROOT)) FLOW_DIR=$(abspath $(AREA_FLOW_DIR)) FLOW_INPUT=$(AREA_FLOW_DIR)/6_final.odb \
	    SDC_FILE=$(AREA_ROOT)/constraints/func.sdc SPEF_FILE=$(AREA_FLOW_DIR)/6_final.spef OUTPUT=$@ \
	    $(ROUTER) scripts/clock_arrivals.tcl > $(AREA_OUT)/clock_arrivals.log 2>&1 \
	    || (tail -20 $(AREA_OUT)/clock_arrivals.log; exit 1)
	grep "^clock_arrivals:" $(AREA_OUT)/clock_arrivals.log

# Show that the analysis fails on an unknown master, a wrong component count and a hold cell made an inverter
# Each case changes one line of a copy of the DEF. The copies are removed once their run has failed.
AREA_BROKEN := $(AREA_OUT)/broken
area-analysis-broken: $(AREA_ARRIVALS)
	mkdir -p $(AREA_BROKEN)
	perl -pe '$$seen = 1 if /^COMPONENTS /; $$done = 1 if $$seen && !$$done && s/^(\s+- \S+ )\S+/$${1}NOSUCHx1_ASAP7_75t_R/' \
	    $(AREA_FLOW_DIR)/6_final.def > $(AREA_BROKEN)/unknown_master.def
	perl -pe 's/^COMPONENTS (\d+) ;/"COMPONENTS " . ($$1 + 1) . " ;"/e' \
	    $(AREA_FLOW_DIR)/6_final.def > $(AREA_BROKEN)/component_count.def
	perl -pe '$$done = 1 if !$$done && s/^(\s+- hold\S+ )HB1xp67_(ASAP7_75t_\w+)/$${1}INVx2_$$2/' \
	    $(AREA_FLOW_DIR)/6_final.def > $(AREA_BROKEN)/hold_inverter.def
	for case in unknown_master component_count hold_inverter; do \
	    if python3 scripts/area_analysis.py $(AREA_ARGS) --def $(AREA_BROKEN)/$$case.def --out $(AREA_BROKEN)/$$case \
	        > $(AREA_BROKEN)/$$case.log 2>&1; then \
	        echo "$$case: the analysis passed a broken layout"; exit 1; fi; \
	    rm -f $(AREA_BROKEN)/$$case.def; \
	done
	grep "^area: FAIL .*has the unknown master NOSUCHx1_ASAP7_75t_R" $(AREA_BROKEN)/unknown_master.log
	echo "unknown_master: failed as expected"
	grep "^area: FAIL COMPONENTS line gives" $(AREA_BROKEN)/component_count.log
	echo "component_count: failed as expected"
	grep "^area: FAIL hold cells that are no single-input buffers take no cause" $(AREA_BROKEN)/hold_inverter.log
	grep "^area: FAIL hold causes sum to" $(AREA_BROKEN)/hold_inverter.log
	echo "hold_inverter: failed as expected"

# DECODE_ERROR (release 2.1): the runs on release 2.0's RTL and on mutants of the new RTL
# The runs decode_error and decode_error_reset are in the bench's run list.
BENCH_RUN = VERILATE="$(VERILATE)" bash scripts/run_bench.sh
.PHONY: decode-error-release-2-0 decode-error-broken decode-error-any-error-broken \
    decode-error-clear-bit-broken decode-error-clear-wins-broken decode-error-reset-broken decode-error-id-broken

# Show that the runs fail on release 2.0's RTL, which is taken whole from its commit
# Release 2.0's fill engine has four write lanes, so its tile cache comes with it.
RELEASE_2_0_RTL_DIR = $(BENCH_BROKEN_DIR)/release_2_0/rtl
RELEASE_2_0_LOGS = $(BENCH_BROKEN_DIR)/release_2_0/logs
decode-error-release-2-0:
	rm -rf $(RELEASE_2_0_RTL_DIR)
	mkdir -p $(RELEASE_2_0_RTL_DIR)
	git archive $(RELEASE_2_0) rtl | tar -x -C $(BENCH_BROKEN_DIR)/release_2_0
	test -s $(RELEASE_2_0_RTL_DIR)/config_regs.sv
	if BENCH_WORK=$(BENCH_BROKEN_DIR)/release_2_0 BENCH_RTL="$$(ls $(RELEASE_2_0_RTL_DIR)/*.sv)" $(BENCH_RUN) decode_error; then \
	    echo "the new runs passed release 2.0's RTL"; exit 1; fi
	grep -m 1 "ERROR .*ID read 0x45524301 expected 0x4552_4302" $(RELEASE_2_0_LOGS)/test_decode_error-seed_1.log
	grep -m 1 "ERROR .*STATUS.DECODE_ERROR not set by a DECERR beat" $(RELEASE_2_0_LOGS)/test_decode_error-seed_1.log
	grep -m 1 "ERROR .*STATUS.DECODE_ERROR not set by a DECERR beat on the first fill" \
	    $(RELEASE_2_0_LOGS)/test_decode_error_reset-seed_1.log
	BENCH_WORK=$(BENCH_BROKEN_DIR)/release_2_1 $(BENCH_RUN) decode_error
	echo "release_2_0_decode_error: failed as expected, and passed on the main line's RTL"

# Mutants of the DECODE_ERROR logic, one file each, which the new runs must fail on their own check
# The first argument names the changed file, the second the mutant's folder.
broken_rtl = $(filter-out rtl/$(1),$(RTL_FILES)) $(BENCH_BROKEN_DIR)/$(2)/$(1)
decode-error-broken: decode-error-any-error-broken decode-error-clear-bit-broken decode-error-clear-wins-broken \
    decode-error-reset-broken decode-error-id-broken

# Show that the bench fails when DECODE_ERROR is set by every error beat, SLVERR included
# The change takes bit 1 of the response where the engine tells DECERR, by comparing the response with 3 or by
# sampling its bit 0 next to the error flag.
decode-error-any-error-broken:
	mkdir -p $(BENCH_BROKEN_DIR)/decode_any_error
	perl -pe 's/\(axi_rresp == 2\x27b11\)/axi_rresp[1]/; s/(<= axi_rresp)\[0\]/$$1\[1\]/' \
	    rtl/fill_engine.sv > $(BENCH_BROKEN_DIR)/decode_any_error/fill_engine.sv
	test "$$(grep -c 'axi_rresp\[1\]' $(BENCH_BROKEN_DIR)/decode_any_error/fill_engine.sv)" \
	    = "$$(( $$(grep -c 'axi_rresp\[1\]' rtl/fill_engine.sv) + 1 ))"
	if BENCH_WORK=$(BENCH_BROKEN_DIR)/decode_any_error BENCH_RTL="$(call broken_rtl,fill_engine.sv,decode_any_error)" \
	    $(BENCH_RUN) decode_error,; then \
	    echo "the bench passed a DECODE_ERROR set by SLVERR beats"; exit 1; fi
	grep -m 3 "ERROR .*STATUS.DECODE_ERROR set by a SLVERR beat" $(BENCH_BROKEN_DIR)/decode_any_error/logs/test_decode_error-seed_1.log
	echo "decode_error_any_error: failed as expected"

# Show that the bench fails when the clear of DECODE_ERROR is taken from bit 3 of the write
decode-error-clear-bit-broken:
	mkdir -p $(BENCH_BROKEN_DIR)/decode_clear_bit
	perl -pe 's/(clear_decode_error = .*reg_wdata)\[4\]/$$1\[3\]/' rtl/config_regs.sv \
	    > $(BENCH_BROKEN_DIR)/decode_clear_bit/config_regs.sv
	test "$$(grep -c 'clear_decode_error = .*reg_wdata\[3\]' $(BENCH_BROKEN_DIR)/decode_clear_bit/config_regs.sv)" = 1
	if BENCH_WORK=$(BENCH_BROKEN_DIR)/decode_clear_bit BENCH_RTL="$(call broken_rtl,config_regs.sv,decode_clear_bit)" \
	    $(BENCH_RUN) decode_error,; then \
	    echo "the bench passed a DECODE_ERROR cleared by bit 3"; exit 1; fi
	grep -m 3 "ERROR .*STATUS.DECODE_ERROR clear" $(BENCH_BROKEN_DIR)/decode_clear_bit/logs/test_decode_error-seed_1.log
	echo "decode_error_clear_bit_3: failed as expected"

# Show that the bench fails when a clear of DECODE_ERROR wins over a set in the same cycle
decode-error-clear-wins-broken:
	mkdir -p $(BENCH_BROKEN_DIR)/decode_clear_wins
	perl -pe 's/decode_error_flag <= decode_error_seen \|\| \(decode_error_flag && !clear_decode_error\)/decode_error_flag <= (decode_error_seen || decode_error_flag) \&\& !clear_decode_error/' \
	    rtl/config_regs.sv > $(BENCH_BROKEN_DIR)/decode_clear_wins/config_regs.sv
	test "$$(grep -c '(decode_error_seen || decode_error_flag) && !clear_decode_error' $(BENCH_BROKEN_DIR)/decode_clear_wins/config_regs.sv)" = 1
	if BENCH_WORK=$(BENCH_BROKEN_DIR)/decode_clear_wins BENCH_RTL="$(call broken_rtl,config_regs.sv,decode_clear_wins)" \
	    $(BENCH_RUN) decode_error,; then \
	    echo "the bench passed a DECODE_ERROR clear that wins over a set"; exit 1; fi
	grep -m 3 "ERROR .*STATUS.DECODE_ERROR set and clear in the same cycle" \
	    $(BENCH_BROKEN_DIR)/decode_clear_wins/logs/test_decode_error-seed_1.log
	echo "decode_error_clear_wins: failed as expected"

# Show that the bench fails when the core reset leaves DECODE_ERROR alone
decode-error-reset-broken:
	mkdir -p $(BENCH_BROKEN_DIR)/decode_reset
	test "$$(grep -c 'decode_error_flag <= 1.b0;' rtl/config_regs.sv)" = 1
	perl -ne 'print unless /^\s*decode_error_flag <= 1\x27b0;/' rtl/config_regs.sv \
	    > $(BENCH_BROKEN_DIR)/decode_reset/config_regs.sv
	test "$$(grep -c 'decode_error_flag <= 1.b0;' $(BENCH_BROKEN_DIR)/decode_reset/config_regs.sv)" = 0
	if BENCH_WORK=$(BENCH_BROKEN_DIR)/decode_reset BENCH_RTL="$(call broken_rtl,config_regs.sv,decode_reset)" \
	    $(BENCH_RUN) decode_error_reset; then \
	    echo "the bench passed a DECODE_ERROR kept through rst_n"; exit 1; fi
	grep -m 3 "ERROR .*STATUS.DECODE_ERROR after rst_n" $(BENCH_BROKEN_DIR)/decode_reset/logs/test_decode_error_reset-seed_1.log
	echo "decode_error_not_reset: failed as expected"

# Show that the bench fails on the ID of releases 1.0 to 2.0
decode-error-id-broken:
	mkdir -p $(BENCH_BROKEN_DIR)/decode_id
	perl -pe 's/32\x27h4552_4302/32\x27h4552_4301/' rtl/config_regs.sv > $(BENCH_BROKEN_DIR)/decode_id/config_regs.sv
	test "$$(grep -c '32.h4552_4301' $(BENCH_BROKEN_DIR)/decode_id/config_regs.sv)" = 1
	if BENCH_WORK=$(BENCH_BROKEN_DIR)/decode_id BENCH_RTL="$(call broken_rtl,config_regs.sv,decode_id)" \
	    $(BENCH_RUN) decode_error,; then \
	    echo "the bench passed the ID of release 2.0"; exit 1; fi
	grep -m 3 "ERROR .*ID read 0x45524301 expected 0x4552_4302" $(BENCH_BROKEN_DIR)/decode_id/logs/test_decode_error-seed_1.log
	echo "decode_error_old_id: failed as expected"

# Hand-off views: GDS, netlists, abstract, timing models, parasitics, constraints, pin order and spare cells
# The timing models are written from the functional constraints without their port drivers, which the top
# supplies, so that no driver is counted into the arcs. Each corner is written in a session of its own,
# because with several corners loaded the fast model took the slow clock-to-output.
# The parasitics are the sign-off command's, of the run that judged the layout, so the views time the ports as
# the sign-off did. The kit has a single extraction rules file, so the SPEF of SS, TT and FF are the same.
# The router's abstract covers M9 over the whole die, supply pins included, so the top could not connect to
# them. The handed-off copy leaves that obstruction out, and M1 to M8 stay covered.
# The constraints of each mode and corner are the project's, with the clock arrival that their port budgets
# count from measured on the hand-off netlist and parasitics of that corner and written in as numbers, so that
# they read without the sign-off command's helper. The reset's bound also holds its path through the
# axi_arvalid gate, whose output delay counts from the core clock's arrival, so that path gets a bound of its
# own less that arrival. The folder is emptied first, so that no earlier view stays.
HANDOFF_DIR := build/handoff
MODEL_ERRATA ?= flow/model_errata.csv
HANDOFF_ABSTRACT := $(FLOW_DIR)/7_abstract.lef
SIGNOFF_SPEF_DIR = $(SIGNOFF_OUT)/parasitics
handoff: $(FINAL_GDS) flow/handoff.tcl scripts/uncover_supply_pins.py scripts/handoff_sdc.py \
    scripts/clock_insertion.tcl scripts/pin_order.py scripts/spare_list.py timing-libraries
	for corner in SS TT FF; do \
	    test -s $(SIGNOFF_SPEF_DIR)/$$corner.spef \
	        || { echo "handoff: $(SIGNOFF_SPEF_DIR)/$$corner.spef is missing, run the sign-off first"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	grep -v "^set_driving_cell" $(FUNC_SDC) > $(FLOW_DIR)/7_handoff.sdc
	for corner in SS TT FF; do \
	    cp $(SIGNOFF_SPEF_DIR)/$$corner.spef $(HANDOFF_DIR)/parnaiba_erc_$$corner.spef; \
	    FLOW_INPUT=$(FLOW_DIR)/6_final.odb SDC_FILE=$(FLOW_DIR)/7_handoff.sdc CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	        ABSTRACT=$(HANDOFF_ABSTRACT) $(ROUTER) flow/handoff.tcl > $(FLOW_DIR)/7_handoff_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_DIR)/7_handoff_$$corner.log; exit 1; }; \
	    echo "handoff: $$corner views written"; \
	done
	python3 scripts/uncover_supply_pins.py $(HANDOFF_ABSTRACT) $(HANDOFF_DIR)/parnaiba_erc.lef
	cp $(FINAL_GDS) $(HANDOFF_DIR)/parnaiba_erc.gds
	SEQ_LIB_DIR=$(TIMING_LIB_DIR) python3 scripts/handoff_sdc.py --handoff $(HANDOFF_DIR) --work $(FLOW_DIR)/handoff_sdc \
	    --bounded-output rst_n:axi_arvalid:core_clk \
	    --reference-timing $(SIGNOFF_OUT)/timing --jobs 4 $(FUNC_SDC) $(SHIFT_SDC)
	python3 scripts/pin_order.py $(FINAL_DEF) $(HANDOFF_DIR)/pin_order.csv
	python3 scripts/spare_list.py $(FINAL_DEF) $(HANDOFF_DIR)/spare_cells.csv
	cp $(MODEL_ERRATA) $(HANDOFF_DIR)/model_errata.csv
	ls -l $(HANDOFF_DIR)

# Sequential libraries for plain timing sessions
# The kit's clock gates carry a when condition on their clock-to-output arcs, under which OpenSTA left 13,427
# registers unclocked in shift mode. The sessions of the hand-off and of its check read copies without that
# condition on those arcs, the change that the sign-off command makes to its own copies of the libraries.
TIMING_LIB_DIR := $(FLOW_DIR)/timing_libraries
.PHONY: timing-libraries
timing-libraries:
	mkdir -p $(TIMING_LIB_DIR)
	for file in $(foreach flavour,RVT LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_*_nldm_*.lib)); do \
	    copy=$(TIMING_LIB_DIR)/$$(basename $$file); \
	    perl -pe 'if (/^\s*(\w+)\s*\(/) { $$group = $$1; $$type = "" } $$type = $$1 if /timing_type : (\w+);/; s/^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$$/$$1/ if $$group eq "timing" && $$type =~ /^combinational/' \
	        $$file > $$copy; \
	    test "$$(diff $$file $$copy | grep -c '^<')" -gt 0 || { echo "timing-libraries: no clock gate arc changed in $$file"; exit 1; }; \
	done
	echo "timing-libraries: $$(ls $(TIMING_LIB_DIR) | wc -l) sequential libraries without the clock gates' when condition"

# Check of the hand-off views against the layout and against the sign-off timing at every corner
# The hand-off constraints of each mode are timed with the hand-off netlist and parasitics, and every port's
# slack is compared with the block's timing under the constraints that the sign-off command applied in that
# mode and corner (its effective.sdc) in the same session setup, and with the port slacks that it reported.
.PHONY: check-views check-views-broken
check-views: timing-libraries
	SEQ_LIB_DIR=$(TIMING_LIB_DIR) python3 scripts/check_views.py --handoff $(HANDOFF_DIR) --def $(FINAL_DEF) \
	    --errata $(MODEL_ERRATA) \
	    --sdc $(FUNC_SDC) --modes func shift --signoff-timing $(SIGNOFF_OUT)/timing --work $(FLOW_DIR)/check_views --jobs 4

# Port timing of the hand-off models by interface, for the integration notes
.PHONY: port-timing
port-timing:
	python3 scripts/port_timing.py $(FLOW_DIR)/check_views

# Show that the view check fails on a pin moved to another edge, on a setup arc shifted by 10 ps, on a
# hold arc made 5 ps optimistic, which the allowance for pessimistic early figures must not pass, on a
# reference bus input budget raised by 5 ps in the functional constraints, on the project's own functional
# constraints, which source the sign-off command's helper, on the router's abstract, whose M9 obstruction
# covers the supply pins, and on an out_ready setup 2 ps further off than its listed model error
# Each copy links the good views, replaces one, and is checked at SS in the functional mode.
VIEWS_BROKEN_DIR = $(BROKEN_DIR)/views
VIEWS_BROKEN_CASES = moved_pin shifted_setup shifted_hold changed_budget copied_sdc covered_supply errata_exceeded
check-views-broken: timing-libraries
	rm -rf $(VIEWS_BROKEN_DIR)
	for case in $(VIEWS_BROKEN_CASES); do \
	    mkdir -p $(VIEWS_BROKEN_DIR)/$$case; \
	    ln -s $(abspath $(HANDOFF_DIR))/* $(VIEWS_BROKEN_DIR)/$$case/; \
	done
	rm $(VIEWS_BROKEN_DIR)/moved_pin/parnaiba_erc.lef
	perl -0pe '($$width) = /SIZE (\S+) BY/; s/(PIN ref_in\[0\]\n(?:.*\n)*?\s+RECT\s+)\S+ (\S+) \S+ (\S+) ;/sprintf("%s%.3f %s %.3f %s ;", $$1, $$width - 0.07, $$2, $$width, $$3)/e' \
	    $(HANDOFF_DIR)/parnaiba_erc.lef > $(VIEWS_BROKEN_DIR)/moved_pin/parnaiba_erc.lef
	rm $(VIEWS_BROKEN_DIR)/shifted_setup/parnaiba_erc_SS.lib
	perl -pe '$$pin = /pin\("ref_in\[5\]"\)/ ? 1 : /pin\(/ ? 0 : $$pin; $$setup = $$pin && (/timing_type : setup_rising/ || ($$setup && !/timing\(\)/)); s/(-?\d+(?:\.\d+)?)/$$1 + 10/ge if $$setup && /^\s*(values\()?"/' \
	    $(HANDOFF_DIR)/parnaiba_erc_SS.lib > $(VIEWS_BROKEN_DIR)/shifted_setup/parnaiba_erc_SS.lib
	rm $(VIEWS_BROKEN_DIR)/shifted_hold/parnaiba_erc_SS.lib
	perl -pe '$$pin = /pin\("ref_in\[5\]"\)/ ? 1 : /pin\(/ ? 0 : $$pin; $$hold = $$pin && (/timing_type : hold_rising/ || ($$hold && !/timing\(\)/)); s/(-?\d+(?:\.\d+)?)/$$1 - 5/ge if $$hold && /^\s*(values\()?"/' \
	    $(HANDOFF_DIR)/parnaiba_erc_SS.lib > $(VIEWS_BROKEN_DIR)/shifted_hold/parnaiba_erc_SS.lib
	rm $(VIEWS_BROKEN_DIR)/errata_exceeded/parnaiba_erc_SS.lib
	perl -pe '$$pin = /pin\("out_ready"\)/ ? 1 : /pin\(/ ? 0 : $$pin; $$setup = $$pin && (/timing_type : setup_rising/ || ($$setup && !/timing\(\)/)); s/(-?\d+(?:\.\d+)?)/$$1 + 2/ge if $$setup && /^\s*(values\()?"/' \
	    $(HANDOFF_DIR)/parnaiba_erc_SS.lib > $(VIEWS_BROKEN_DIR)/errata_exceeded/parnaiba_erc_SS.lib
	rm $(VIEWS_BROKEN_DIR)/changed_budget/parnaiba_erc_func_SS.sdc
	perl -pe 's/^(set_input_delay -clock core_clk -max )(\S+)( \[get_ports ref_in\*\])$$/$$1 . sprintf("%.3f", $$2 + 5) . $$3/e' \
	    $(HANDOFF_DIR)/parnaiba_erc_func_SS.sdc > $(VIEWS_BROKEN_DIR)/changed_budget/parnaiba_erc_func_SS.sdc
	! cmp -s $(HANDOFF_DIR)/parnaiba_erc_func_SS.sdc $(VIEWS_BROKEN_DIR)/changed_budget/parnaiba_erc_func_SS.sdc
	rm $(VIEWS_BROKEN_DIR)/copied_sdc/parnaiba_erc_func_SS.sdc
	cp $(FUNC_SDC) $(VIEWS_BROKEN_DIR)/copied_sdc/parnaiba_erc_func_SS.sdc
	rm $(VIEWS_BROKEN_DIR)/covered_supply/parnaiba_erc.lef
	cp $(HANDOFF_ABSTRACT) $(VIEWS_BROKEN_DIR)/covered_supply/parnaiba_erc.lef
	for case in $(VIEWS_BROKEN_CASES); do \
	    if SEQ_LIB_DIR=$(TIMING_LIB_DIR) python3 scripts/check_views.py --handoff $(VIEWS_BROKEN_DIR)/$$case \
	        --errata $(MODEL_ERRATA) \
	        --def $(FINAL_DEF) --sdc $(FUNC_SDC) --signoff-timing $(SIGNOFF_OUT)/timing --work $(VIEWS_BROKEN_DIR)/$$case.check \
	        --corners SS --modes func --jobs 4 > $(VIEWS_BROKEN_DIR)/$$case.log; then \
	        echo "$$case: the view check passed broken views"; exit 1; fi; \
	done
	grep "FAIL pin ref_in\[0\] is on the east edge" $(VIEWS_BROKEN_DIR)/moved_pin.log
	echo "moved_pin: failed as expected"
	grep "FAIL SS ref_in\[5\] setup slack" $(VIEWS_BROKEN_DIR)/shifted_setup.log
	echo "shifted_setup: failed as expected"
	grep "FAIL SS ref_in\[5\] hold slack" $(VIEWS_BROKEN_DIR)/shifted_hold.log
	echo "shifted_hold: failed as expected"
	grep -m 3 -E "FAIL SS func ref_in\[[0-9]*\]( to [^ ]*)? setup slack" $(VIEWS_BROKEN_DIR)/changed_budget.log
	echo "changed_budget: failed as expected"
	grep "FAIL parnaiba_erc_func_SS.sdc line [0-9]* reads another file" $(VIEWS_BROKEN_DIR)/copied_sdc.log
	grep -m 3 "FAIL SS func .* slack" $(VIEWS_BROKEN_DIR)/copied_sdc.log
	echo "copied_sdc: failed as expected"
	grep "FAIL an obstruction on M9 covers supply pin" $(VIEWS_BROKEN_DIR)/covered_supply.log
	echo "covered_supply: failed as expected"
	grep "FAIL SS out_ready setup slack" $(VIEWS_BROKEN_DIR)/errata_exceeded.log
	echo "errata_exceeded: failed as expected"

# Trace of the model error of out_ready
# The router writes the timing model of a small netlist of out_ready's cells, and OpenSTA times each input in the
# netlist and in the model. The table gives the slacks and how much lower the model reads them; it judges nothing.
MODEL_TRACE_DIR := $(FLOW_DIR)/model_adders
.PHONY: model-adder-trace
model-adder-trace:
	mkdir -p $(MODEL_TRACE_DIR)
	python3 tests/cases/model_adders/make_adders.py $(MODEL_TRACE_DIR)/adders.v
	CASE_DIR=tests/cases/model_adders NETLIST=$(MODEL_TRACE_DIR)/adders.v MODEL=$(MODEL_TRACE_DIR)/adders_SS.lib \
	    $(ROUTER) tests/cases/model_adders/write_model.tcl > $(MODEL_TRACE_DIR)/model.log 2>&1 \
	    || (tail -20 $(MODEL_TRACE_DIR)/model.log; exit 1)
	for view in netlist model; do \
	    CASE_DIR=tests/cases/model_adders NETLIST=$(MODEL_TRACE_DIR)/adders.v MODEL=$(MODEL_TRACE_DIR)/adders_SS.lib VIEW=$$view \
	        sta -exit tests/cases/model_adders/port_slack.tcl 2>&1 | grep "^slack " || exit 1; \
	done > $(MODEL_TRACE_DIR)/slacks.txt
	awk '$$2 == "netlist" { setup[$$3] = $$4; hold[$$3] = $$5 } \
	    $$2 == "model" { printf "model_trace: %s setup %.2f ps, %.2f ps lower in the model; hold %.2f ps, %.2f ps lower in the model\n", \
	    $$3, setup[$$3], setup[$$3] - $$4, hold[$$3], hold[$$3] - $$5; count++ } \
	    END { if (count != 7) { print "model_trace: FAIL " count + 0 " of 7 inputs timed"; exit 1 } }' $(MODEL_TRACE_DIR)/slacks.txt

# Hand-off abstract and pin order against release 5.0's
# Release 5.1 keeps release 5.0's outline and pins, so the abstract's outline and every pin shape are compared
# with release 5.0's routed layout, and the hand-off pin order with its order along each edge.
RELEASE_VIEWS_DIR := $(FLOW_DIR)/release_views
.PHONY: check-release-views check-release-views-broken
check-release-views: release-5-0-layout
	mkdir -p $(RELEASE_VIEWS_DIR)
	python3 scripts/same_lef_pins.py --lef $(HANDOFF_DIR)/parnaiba_erc.lef --def $(RELEASE_5_0_DEF) --release 5.0
	python3 scripts/pin_order.py $(RELEASE_5_0_DEF) $(RELEASE_VIEWS_DIR)/release_5_0_pin_order.csv
	python3 scripts/same_pin_order.py 5.0 $(RELEASE_VIEWS_DIR)/release_5_0_pin_order.csv $(HANDOFF_DIR)/pin_order.csv

# Show that the comparisons fail on an abstract pin moved by one track and on two neighbouring pins swapped
check-release-views-broken: check-release-views
	perl -0pe 's/(PIN ref_in\[5\].*?RECT\s+\S+ )(\S+)( \S+ )(\S+)/$$1 . sprintf("%g", $$2 + 0.064) . $$3 . sprintf("%g", $$4 + 0.064)/se' \
	    $(HANDOFF_DIR)/parnaiba_erc.lef > $(RELEASE_VIEWS_DIR)/moved.lef
	if python3 scripts/same_lef_pins.py --lef $(RELEASE_VIEWS_DIR)/moved.lef --def $(RELEASE_5_0_DEF) --release 5.0 \
	    > $(RELEASE_VIEWS_DIR)/moved.log; then echo "the abstract comparison passed a pin moved by one track"; exit 1; fi
	grep "FAIL ref_in\[5\]" $(RELEASE_VIEWS_DIR)/moved.log
	echo "moved_abstract_pin: failed as expected"
	awk -F , -v OFS=, '$$1 == "ref_out[3]" { held = $$0; next } { print } $$1 == "ref_out[4]" { print held }' \
	    $(HANDOFF_DIR)/pin_order.csv > $(RELEASE_VIEWS_DIR)/swapped_pin_order.csv
	if python3 scripts/same_pin_order.py 5.0 $(RELEASE_VIEWS_DIR)/release_5_0_pin_order.csv \
	    $(RELEASE_VIEWS_DIR)/swapped_pin_order.csv > $(RELEASE_VIEWS_DIR)/swapped.log; then \
	    echo "the pin order comparison passed two swapped pins"; exit 1; fi
	grep "FAIL east edge" $(RELEASE_VIEWS_DIR)/swapped.log
	echo "swapped_handoff_pins: failed as expected"

# Routed layout picture
routed-picture: $(FINAL_DEF) flow/routed_picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/routed_picture.tcl > $(FLOW_DIR)/routed_picture.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/routed_picture.log; exit 1)
	convert $(FLOW_DIR)/routed_full.png -resize 900x -colors 32 PNG8:doc/images/routed.png

# Clock tree at every corner and mode: insertion delay, skew and port registers against the mean arrival
CLOCK_CORNERS := SS FF TT
check-clock-tree: $(FINAL_DEF) timing-libraries
	for mode in func shift; do \
	    for corner in $(CLOCK_CORNERS); do \
	        DEF_FILE=$(FINAL_DEF) SPEF_FILE=$(FLOW_DIR)/6_final.spef SDC_FILE=constraints/$$mode.sdc CORNER=$$corner MODE=$$mode \
	            SEQ_LIB_DIR=$(TIMING_LIB_DIR) openroad -exit -no_init scripts/check_clock_tree.tcl > $(FLOW_DIR)/clock_tree_$${mode}_$$corner.log 2>&1 & \
	    done; \
	done; \
	wait
	status=0; \
	for mode in func shift; do \
	    for corner in $(CLOCK_CORNERS); do \
	        echo "clock_tree: $$mode mode"; \
	        grep -E "^clock_tree:|rror" $(FLOW_DIR)/clock_tree_$${mode}_$$corner.log; \
	        grep -q "^clock_tree: passed" $(FLOW_DIR)/clock_tree_$${mode}_$$corner.log || status=1; \
	    done; \
	done; \
	exit $$status

# Show that the clock check fails on a port register clocked from the root, outside the sign-off's bound and
# its interface's window, and on an SRAM clocked from the root, past its clock gate
check-clock-tree-broken: $(FINAL_DEF) timing-libraries
	mkdir -p $(BROKEN_DIR)
	perl -0pe 's/\( u_ref_pipeline\.stage_west\\\[0\\\]\$$_DFF_P_ CLK \)//; s/(- clk \( PIN clk \))/$$1 ( u_ref_pipeline.stage_west\\[0\\]\$$_DFF_P_ CLK )/' \
	    $(FINAL_DEF) > $(BROKEN_DIR)/root_clocked.def
	perl -0pe 's/\( u_tile_cache\.u_bank0\.u_ram clk \)//; s/(- clk \( PIN clk \))/$$1 ( u_tile_cache.u_bank0.u_ram clk )/' \
	    $(FINAL_DEF) > $(BROKEN_DIR)/sram_ungated.def
	for case in root_clocked sram_ungated; do \
	    if DEF_FILE=$(BROKEN_DIR)/$$case.def SPEF_FILE=$(FLOW_DIR)/6_final.spef SDC_FILE=$(FUNC_SDC) CORNER=SS MODE=func \
	        SEQ_LIB_DIR=$(TIMING_LIB_DIR) openroad -exit -no_init scripts/check_clock_tree.tcl > $(BROKEN_DIR)/$$case.log 2>&1; then \
	        echo "$$case: the clock check passed a broken tree"; exit 1; fi; \
	done
	grep -E "FAIL .*of the mean" $(BROKEN_DIR)/root_clocked.log
	grep -E "FAIL SS input ref_in registers .* 1 outside" $(BROKEN_DIR)/root_clocked.log
	echo "root_clocked: failed as expected"
	grep -E "FAIL u_tile_cache.u_bank0.u_ram is not clocked by a clock gate" $(BROKEN_DIR)/sram_ungated.log
	echo "sram_ungated: failed as expected"

# Utilization of the routed layout, and its check on a shrunk die
check-utilization: $(FINAL_DEF)
	python3 scripts/check_utilization.py --def $(FINAL_DEF) --settings flow/settings.tcl

check-utilization-broken: $(FINAL_DEF) release-3-0-layout
	mkdir -p $(BROKEN_DIR)
	perl -pe 's/^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)/"DIEAREA ( $$1 $$2 ) ( " . int(0.8 * $$3) . " $$4 )"/e' \
	    $(FINAL_DEF) > $(BROKEN_DIR)/shrunk.def
	if python3 scripts/check_utilization.py --def $(BROKEN_DIR)/shrunk.def --settings flow/settings.tcl \
	    > $(BROKEN_DIR)/utilization.log; then echo "the utilization check passed a broken layout"; exit 1; fi
	grep "FAIL .*%" $(BROKEN_DIR)/utilization.log
	echo "shrunk: failed as expected"
	if python3 scripts/check_utilization.py --def $(RELEASE_3_0_DEF) --settings flow/settings.tcl \
	    > $(BROKEN_DIR)/utilization_release_3_0.log; then echo "the utilization check passed release 3.0's macro field"; exit 1; fi
	grep "FAIL" $(BROKEN_DIR)/utilization_release_3_0.log
	echo "release_3_0_field: failed as expected"

# Scan shift simulation through every chain
# The chain lengths come from the stitching log and are checked against the netlist's own connections.
SIMULATION_DIR ?= build/verif2
SCAN_NETLIST ?= $(LAYOUT_NETLIST)
SCAN_STITCH_LOG ?= $(FLOW_DIR)/3_1_global.log
SCAN_ARGS ?=
scan-sim:
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --stitch-log $(SCAN_STITCH_LOG) $(SCAN_ARGS) \
	    --cell-models $(PLATFORM_DIR)/verilog/stdcell --sram-model $(RAM_MODEL) \
	    --work $(SIMULATION_DIR)/scan --simulator "$(SIMULATOR)"

# A pass after scan shifting, with and without the resets, on a gate netlist
# The pass after both resets must equal the reference pass run before the shift, beat for beat, and the
# other ways out of scan are reported. RAM_MODEL must define the netlist's SRAM macro.
RESET_SCAN_NETLIST ?= $(LAYOUT_NETLIST)
RESET_SCAN_WORK ?= $(SIMULATION_DIR)/reset_after_scan
RESET_SCAN_ARGS ?=
RESET_SCAN = python3 scripts/reset_after_scan.py --netlist $(RESET_SCAN_NETLIST) $(RESET_SCAN_ARGS) \
    --cell-models $(PLATFORM_DIR)/verilog/stdcell --ram-model $(RAM_MODEL) --simulator "$(SIMULATOR)"
.PHONY: reset-after-scan reset-after-scan-broken
reset-after-scan:
	$(RESET_SCAN) --work $(RESET_SCAN_WORK)

# Show that the check fails when the reset after the shift is left out
reset-after-scan-broken:
	mkdir -p $(RESET_SCAN_WORK)/broken
	if $(RESET_SCAN) --skip-reset --work $(RESET_SCAN_WORK)/broken > $(RESET_SCAN_WORK)/broken/run.log 2>&1; then \
	    echo "the reset-after-scan check passed a pass without the reset"; exit 1; fi
	tail -n 1 $(RESET_SCAN_WORK)/broken/run.log | grep -qx "RESET AFTER SCAN FAIL"
	grep "FAIL both_resets differs from the reference" $(RESET_SCAN_WORK)/broken/run.log
	echo "no_reset_after_scan: failed as expected"

# Four-state simulation of the control outputs after reset
XPROP_RTL ?= $(RTL_FILES)
XPROP_TB ?= tb
xprop-sim:
	SIMULATOR="$(SIMULATOR)" XPROP_WORK=$(SIMULATION_DIR)/xprop XPROP_RTL="$(XPROP_RTL)" BENCH_TB=$(XPROP_TB) \
	    bash scripts/xprop_sim.sh

# Bank activity on the workload, from the monitor bound into the tile cache
BANK_ACTIVITY_DIR = $(SIMULATION_DIR)/bank_activity
BANK_ACTIVITY_RTL ?= $(RTL_FILES)
.PHONY: bank-activity power-analysis power-analysis-broken
bank-activity:
	rm -f $(BANK_ACTIVITY_DIR)/banks.tsv
	BENCH_WORK=$(BANK_ACTIVITY_DIR) BENCH_RTL="$(BANK_ACTIVITY_RTL) tb/bank_activity.sv" \
	    BENCH_PLUSARGS=+bank_activity=$(abspath $(BANK_ACTIVITY_DIR))/banks.tsv $(BENCH_RUN) workload
	test -s $(BANK_ACTIVITY_DIR)/banks.tsv || { echo "bank-activity: no bank table written"; exit 1; }

# Power of the judged layout on the workload, by class, unit, bank and clock gate
POWER_LIMITS := signoff/parnaiba_erc_1333_w128.limits.toml
power-analysis: bank-activity
	python3 scripts/power_analysis.py --run $(SIGNOFF_OUT) --netlist $(FLOW_DIR)/6_final.v \
	    --banks $(BANK_ACTIVITY_DIR)/banks.tsv --lib-dir $(LIB_DIR) --limits $(POWER_LIMITS) \
	    > $(SIGNOFF_OUT)/power_analysis.txt; status=$$?; cat $(SIGNOFF_OUT)/power_analysis.txt; exit $$status

# Show that the power analysis fails when the bench's count of macro edges differs from the power run's
# The bank table's edge column is replaced by its cycle count, as if every macro ran on the free clock.
power-analysis-broken: bank-activity
	mkdir -p $(BROKEN_DIR)
	awk -F '\t' -v OFS='\t' 'NR > 1 { $$7 = $$2 } { print }' $(BANK_ACTIVITY_DIR)/banks.tsv > $(BROKEN_DIR)/free_banks.tsv
	mkdir -p $(BROKEN_DIR)/logs
	cp $(BANK_ACTIVITY_DIR)/logs/test_workload-seed_1.log $(BROKEN_DIR)/logs/
	if python3 scripts/power_analysis.py --run $(SIGNOFF_OUT) --netlist $(FLOW_DIR)/6_final.v \
	    --banks $(BROKEN_DIR)/free_banks.tsv --lib-dir $(LIB_DIR) --limits $(POWER_LIMITS) > $(BROKEN_DIR)/power_analysis.log; then \
	    echo "the power analysis passed a bank table that disagrees with the power run"; exit 1; fi
	grep "ERROR .*the power run clocks it in" $(BROKEN_DIR)/power_analysis.log
	echo "free_running_bank_table: failed as expected"

# Whole sign-off of release 5.1 from a clean build
# Release 5.0's routed layout, the start of the frozen check, is rebuilt from its commit and held to its
# checksum, and release 3.0's too, which the broken cases of the floorplan and utilization checks read. The own
# checks run on the layout that the sign-off run judged, without remaking it. The target fails at the end if the
# sign-off run or any own check failed.
SIGNOFF_CONFIG := signoff/parnaiba_erc_1333_w128.toml
SIGNOFF_OUT := build/signoff/parnaiba_erc_1333_w128
JUDGED = SIGNOFF_OUT=$(SIGNOFF_OUT) -o $(abspath $(FINAL_DEF)) -o $(abspath $(FINAL_GDS)) \
    SCAN_NETLIST=$(FLOW_DIR)/6_final.v RESET_SCAN_NETLIST=$(FLOW_DIR)/6_final.v
OWN_CHECKS := check-floorplan check-floorplan-final check-unit-zones check-unit-zones-final check-vt-share \
    check-utilization check-clock-tree report-sram-read scan-sim reset-after-scan xprop-sim bench bank-conflicts \
    tile-cache-release-3-0 decode-error-release-2-0 decode-error-broken bank-clock-broken address-unit-bench worst-paths worst-paths-broken \
    power-analysis handoff check-views check-release-views check-pin-table hold-causes reset-arvalid-bench \
    reset-gate-wires reset-gate-wires-broken
signoff:
	$(MAKE) clean-flow
	$(MAKE) release-3-0-layout release-5-0-layout
	$(MAKE) gds synth
	$(MAKE) $(JUDGED) routed-picture
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j 4 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Own checks of the judged layout, each run even when another fails
# Those from worst-paths on read the sign-off run's reports.
.PHONY: own-checks
own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $(JUDGED) $$check || { echo "own-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Further DRC draws of the layout
# The sign-off's DRC checks a fifth of the die's 10 um windows, and each further draw another fifth. The draws
# overlap more than independent ones would (70% of the windows after 15 draws on release 2.1, run 033). A draw
# takes about a quarter of an hour at 4 jobs, so the draws run after the sign-off, on its GDS, three at a time
# in folders of their own (DRC_PARALLEL).
DRC_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14
DRC_DRAWS_DIR := build/signoff_drc
DRC_PARALLEL ?= 3
.PHONY: drc-draws
drc-draws:
	rm -rf $(DRC_DRAWS_DIR)
	mkdir -p $(DRC_DRAWS_DIR)
	echo $(DRC_SEEDS) | tr ' ' '\n' | xargs -P $(DRC_PARALLEL) -I SEED sh -c \
	    'signoff run $(SIGNOFF_CONFIG) --only drc --seed SEED -j 4 --out $(DRC_DRAWS_DIR)/seed_SEED \
	    > $(DRC_DRAWS_DIR)/seed_SEED.log 2>&1; echo "seed SEED: $$(tail -n 1 $(DRC_DRAWS_DIR)/seed_SEED.log)"'
	status=0; \
	$(PYTHON_EXE) scripts/drc_draws.py $(DRC_DRAWS_DIR) $(DRC_SEEDS) --main $(SIGNOFF_OUT) --unchecked $(FINAL_DEF) \
	    > $(DRC_DRAWS_DIR)/summary.txt || status=1; \
	cat $(DRC_DRAWS_DIR)/summary.txt; \
	md5sum $(FINAL_GDS) | tee -a $(DRC_DRAWS_DIR)/summary.txt; \
	exit $$status

# Worst setup paths at SS and hold paths at FF of the last sign-off run, in both modes
# The sign-off's reports hold a few paths of each group, so the ten worst endpoints of the functional mode are
# timed again in a session of each corner with the sign-off's netlist, parasitics and effective constraints,
# whose worst slack must equal the sign-off's.
WORST_COUNT := 10
.PHONY: worst-paths
worst-paths: timing-libraries
	python3 scripts/worst_paths.py $(SIGNOFF_OUT)/timing --def $(FINAL_DEF) > $(FLOW_DIR)/worst_paths.txt; \
	    status=$$?; cat $(FLOW_DIR)/worst_paths.txt; exit $$status
	for check in setup:SS hold:FF; do \
	    kind=$${check%:*}; corner=$${check#*:}; \
	    CORNER=$$corner CHECK=$$kind COUNT=$(WORST_COUNT) NETLIST=$(FLOW_DIR)/6_final.v \
	        SPEF_FILE=$(SIGNOFF_SPEF_DIR)/$$corner.spef SDC_FILE=$(SIGNOFF_OUT)/timing/func/$$corner/effective.sdc \
	        SEQ_LIB_DIR=$(TIMING_LIB_DIR) REPORT=$(FLOW_DIR)/worst_func_$${kind}_$$corner.rpt \
	        sta -exit scripts/report_worst_paths.tcl > $(FLOW_DIR)/worst_func_$${kind}_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_DIR)/worst_func_$${kind}_$$corner.log; exit 1; }; \
	done
	python3 scripts/worst_paths.py $(SIGNOFF_OUT)/timing --def $(FINAL_DEF) --count $(WORST_COUNT) --reports \
	    "func, setup at SS=$(FLOW_DIR)/worst_func_setup_SS.rpt=$(SIGNOFF_OUT)/timing/func/SS/setup.rpt" \
	    "func, hold at FF=$(FLOW_DIR)/worst_func_hold_FF.rpt=$(SIGNOFF_OUT)/timing/func/FF/hold.rpt" \
	    > $(FLOW_DIR)/worst_paths_func.txt; status=$$?; cat $(FLOW_DIR)/worst_paths_func.txt; exit $$status

# Show that the comparison fails when the session's worst slack is not the sign-off's, here the setup paths at
# SS held to the shift mode's setup report at SS, some nanoseconds apart (the functional hold report at FF came
# within 0.4 ps of the setup figure on the grade's first record layout, inside the comparison's 0.5 ps)
.PHONY: worst-paths-broken
worst-paths-broken: worst-paths
	if python3 scripts/worst_paths.py $(SIGNOFF_OUT)/timing --def $(FINAL_DEF) --count $(WORST_COUNT) --reports \
	    "func, setup at SS=$(FLOW_DIR)/worst_func_setup_SS.rpt=$(SIGNOFF_OUT)/timing/shift/SS/setup.rpt" \
	    > $(FLOW_DIR)/worst_paths_broken.txt; then echo "the worst-path comparison passed another report"; exit 1; fi
	grep "^worst_paths: FAIL func, setup at SS worst slack" $(FLOW_DIR)/worst_paths_broken.txt
	echo "worst_paths_other_reference: failed as expected"

# Setup slack by unit of the placed design, the endpoints under the margin, in ps
SLACK_MARGIN ?= 40
.PHONY: slack-by-unit
slack-by-unit: $(PLACED_DEF)
	FLOW_INPUT=$(FLOW_DIR)/3_3_placed.odb SDC_FILE=$(FUNC_SDC) SLACK_MARGIN=$(SLACK_MARGIN) \
	    $(ROUTER) scripts/slack_by_unit.tcl > $(FLOW_DIR)/slack_by_unit.log 2>&1 || (tail -20 $(FLOW_DIR)/slack_by_unit.log; exit 1)
	grep "^slack_by_unit:" $(FLOW_DIR)/slack_by_unit.log | sort -u

# Layout picture
picture: doc/images/placed.png
doc/images/placed.png: $(PLACED_DEF) flow/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/picture.log; exit 1)
	convert $(FLOW_DIR)/placed_full.png -resize 900x -colors 32 PNG8:$@

# Floorplan and scan targets
FLOORPLAN_ARGS ?=
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl \
	    --scopes $(SCOPES) $(FLOORPLAN_ARGS)

# The same check on the routed layout, whose chains the scan order rebuilt after the tree
.PHONY: check-floorplan-final
check-floorplan-final: $(FINAL_DEF)
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --settings flow/settings.tcl --scopes $(SCOPES)

# Unit zones of the floorplan, held on the placed and the routed layout
# The zones were written from the first placement of the wide-memory field (make unit-zones), and a unit that
# moves more than 0.05 of the core beyond its place there fails.
UNIT_ZONES := flow/unit_zones.csv
UNIT_ZONES_SOURCE ?= the first placement of the 1.333 GHz grade on the main line (run 057)
.PHONY: check-unit-zones check-unit-zones-final check-unit-zones-broken unit-zones
check-unit-zones: $(PLACED_DEF)
	python3 scripts/check_unit_zones.py --def $(PLACED_DEF) --zones $(UNIT_ZONES)

check-unit-zones-final: $(FINAL_DEF)
	python3 scripts/check_unit_zones.py --def $(FINAL_DEF) --zones $(UNIT_ZONES)

unit-zones: $(PLACED_DEF)
	python3 scripts/check_unit_zones.py --def $(PLACED_DEF) --zones $(UNIT_ZONES) --write \
	    --source "$(UNIT_ZONES_SOURCE)"

# Show that the zone check fails on a unit moved out of its zone, here the bicubic filter's zone taken to the
# north edge
check-unit-zones-broken: $(PLACED_DEF)
	mkdir -p $(BROKEN_DIR)
	awk -F , -v OFS=, '$$1 == "u_bicubic_filter" { $$3 = 0.800; $$5 = 1.000 } { print }' $(UNIT_ZONES) > $(BROKEN_DIR)/unit_zones.csv
	if python3 scripts/check_unit_zones.py --def $(PLACED_DEF) --zones $(BROKEN_DIR)/unit_zones.csv \
	    > $(BROKEN_DIR)/unit_zones.log; then echo "the zone check passed a unit outside its zone"; exit 1; fi
	grep "u_bicubic_filter .*FAIL outside" $(BROKEN_DIR)/unit_zones.log
	echo "filter_moved: failed as expected"

# Show that the floorplan check fails on a moved macro, a pin on the wrong edge, another die, release 3.0's
# macro field and a spare flop whose inputs are not on a tie cell
BROKEN_DIR := $(FLOW_DIR)/broken
check-floorplan-broken: $(PLACED_DEF) release-3-0-layout
	mkdir -p $(BROKEN_DIR)
	cp $(RELEASE_3_0_DIR)/build/flow/3_3_placed.def $(BROKEN_DIR)/release_3_0_field.def
	perl -pe 'if (!$$done && /fakeram_256x128 \+ FIXED \( (\d+) /) { $$x = $$1 + 6000; s/\( $$1 /( $$x /; $$done = 1 }' \
	    $(PLACED_DEF) > $(BROKEN_DIR)/macro_moved.def
	perl -0pe '($$x) = /DIEAREA \( \S+ \S+ \) \( (\d+)/; s/(- ref_in\[0\] [^;]*?\+ (?:PLACED|FIXED) \( )\d+/$$1$$x/' \
	    $(PLACED_DEF) > $(BROKEN_DIR)/pin_moved.def
	perl -pe 's/^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)/"DIEAREA ( $$1 $$2 ) ( " . int(1.05 * $$3) . " $$4 )"/e' \
	    $(PLACED_DEF) > $(BROKEN_DIR)/die_changed.def
	perl -pe 's/\( (spare_\w+?_0)_tie_2 L \)/( $$1_cell_0 Y )/ if !$$done && /^\s*- spare_\w+_0_tie_net_2 / && ($$done = 1)' \
	    $(PLACED_DEF) > $(BROKEN_DIR)/spare_untied.def
	for case in macro_moved pin_moved die_changed release_3_0_field spare_untied; do \
	    if python3 scripts/check_floorplan.py --def $(BROKEN_DIR)/$$case.def --settings flow/settings.tcl \
	        --scopes $(SCOPES) | grep FAIL; then echo "$$case: failed as expected"; \
	    else echo "$$case: the check passed a broken layout"; exit 1; fi; \
	done

# Show that the floorplan stops when the cells would not fit the frozen core, here at a quarter's density
floorplan-stop-broken: $(SYNTH_NETLIST) $(SCOPES)
	rm -rf $(BROKEN_DIR)/floorplan_root $(BROKEN_DIR)/floorplan
	mkdir -p $(BROKEN_DIR)/floorplan_root $(BROKEN_DIR)/floorplan
	cp -r flow $(BROKEN_DIR)/floorplan_root/
	perl -pi -e 's/^set placement_density .*/set placement_density 0.25/' $(BROKEN_DIR)/floorplan_root/flow/settings.tcl
	cp $(SCOPES) $(BROKEN_DIR)/floorplan/
	if FLOW_ROOT=$(BROKEN_DIR)/floorplan_root FLOW_DIR=$(BROKEN_DIR)/floorplan FLOW_INPUT=netlist NETLIST=$(SYNTH_NETLIST) \
	    SDC_FILE=$(FUNC_SDC) $(ROUTER) $(BROKEN_DIR)/floorplan_root/flow/floorplan.tcl > $(BROKEN_DIR)/floorplan/floorplan.log 2>&1; then \
	    echo "the floorplan took a netlist that does not fit"; exit 1; fi
	grep "^floorplan:" $(BROKEN_DIR)/floorplan/floorplan.log
	grep -q "does not fit the frozen outline" $(BROKEN_DIR)/floorplan/floorplan.log
	echo "floorplan_too_dense: failed as expected"

# Show that the flow checks fail on broken constraints, a moved macro and an open supply
check-flow-broken: $(FLOORPLAN_DEF)
	mkdir -p $(BROKEN_DIR)
	cp $(SCOPES) $(FLOW_DIR)/2_floorplan.odb $(BROKEN_DIR)/
	FLOW_DIR=$(BROKEN_DIR) $(ROUTER) tests/cases/flow_checks/broken_layout.tcl > $(BROKEN_DIR)/layout.log 2>&1
	if FLOW_DIR=$(BROKEN_DIR) FLOW_INPUT=$(BROKEN_DIR)/2_floorplan_broken.odb SDC_FILE=tests/cases/flow_checks/broken.sdc \
	    $(ROUTER) flow/global.tcl > $(BROKEN_DIR)/global.log 2>&1; then \
	    echo "the flow checks passed a broken floorplan"; exit 1; fi
	grep "^checks:" $(BROKEN_DIR)/global.log

# Constraints before routing
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff_early

# Equivalence of the last netlist against the RTL
EQUIVALENCE_NETLIST ?= $(LAYOUT_NETLIST)
equivalence: $(LAYOUT_TARGET) $(SYNTH_NETLIST)
	$(EQUIVALENCE) $(EQUIVALENCE_NETLIST) $(FLOW_DIR)/synth/stages $(FLOW_DIR)/equivalence $(RTL_FILES)

# Show that the equivalence check fails on a netlist with two bus bits crossed
equivalence-broken: $(LAYOUT_TARGET) $(SYNTH_NETLIST)
	mkdir -p $(BROKEN_DIR)
	perl -pe '$$done = 1 if !$$done && s/\.A\(ref_in\[0\]\)/.A(ref_in[1])/' $(EQUIVALENCE_NETLIST) > $(BROKEN_DIR)/crossed.v
	if $(EQUIVALENCE) $(BROKEN_DIR)/crossed.v $(FLOW_DIR)/synth/stages $(BROKEN_DIR)/equivalence $(RTL_FILES) \
	    > $(BROKEN_DIR)/equivalence.log 2>&1; then echo "the equivalence check passed a broken netlist"; exit 1; fi
	echo "crossed bus bits: failed as expected"

# Continuous integration part of the flow
ci-flow:
	$(MAKE) $(LAYOUT_TARGET)
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-broken
	$(MAKE) check-unit-zones
	$(MAKE) check-unit-zones-broken
	$(MAKE) check-pin-table-broken
	$(MAKE) reset-after-scan
	$(MAKE) reset-after-scan-broken

# Reference model and vectors
.PHONY: model model-test vectors-check bench tile-cache-bench signoff-ci mutants ci
model:
	python3 model/miss_stats.py
	python3 model/cycle_model.py --queue-depth 128 --buffer-beats 4

model-test:
	python3 -m pytest -q model/test_model.py

vectors-check:
	python3 model/make_vectors.py --check

# Tile cache banks of every window position of a luma and a chroma plane
.PHONY: bank-conflicts bank-conflicts-broken
BANK_CONFLICTS_DIR ?= build/bank_conflicts
bank-conflicts:
	python3 scripts/check_bank_conflicts.py

# Show that the check fails on a mapping that takes the bank from bit 1 of the word and the address from bit 0
bank-conflicts-broken:
	mkdir -p $(BANK_CONFLICTS_DIR)
	if python3 scripts/check_bank_conflicts.py --mapping swapped > $(BANK_CONFLICTS_DIR)/swapped.log 2>&1; then \
	    echo "the bank check passed a mapping with the word bits swapped"; exit 1; fi
	grep -m 1 "^ERROR luma window x0=[0-9]* y0=-*[0-9]*: bank [0-7] reads .* and " $(BANK_CONFLICTS_DIR)/swapped.log
	tail -n 1 $(BANK_CONFLICTS_DIR)/swapped.log | grep "^bank-conflicts: FAIL"
	echo "bank_word_bits_swapped: failed as expected"

# Testbenches in the simulator
bench:
	VERILATE="$(VERILATE)" bash scripts/run_bench.sh

# Workload rate at another fabric latency
# The locked fabric returns each of the workload's reads 96 cycles after the request, 85.3 ns at 889 ps (design
# review G4). A copy that waits FABRIC_LATENCY cycles measures the rate when the same time is counted at 750 ps.
FABRIC_LATENCY ?= 114
FABRIC_LATENCY_DIR = $(SIMULATION_DIR)/fabric_latency_$(FABRIC_LATENCY)
.PHONY: bench-fabric-latency
bench-fabric-latency:
	mkdir -p $(FABRIC_LATENCY_DIR)/tb
	perl -pe 's/edge_cycle \+ 96;/edge_cycle + $(FABRIC_LATENCY);/; s/workload \? 96 :/workload ? $(FABRIC_LATENCY) :/' \
	    tb/axi_read_fabric.sv > $(FABRIC_LATENCY_DIR)/tb/axi_read_fabric.sv
	test "$$(diff tb/axi_read_fabric.sv $(FABRIC_LATENCY_DIR)/tb/axi_read_fabric.sv | grep -c '^>')" = 2
	sed 's#^tb/axi_read_fabric\.sv$$#$(FABRIC_LATENCY_DIR)/tb/axi_read_fabric.sv#' tb/bench.f > $(FABRIC_LATENCY_DIR)/tb/bench.f
	cp tb/models.f $(FABRIC_LATENCY_DIR)/tb/models.f
	BENCH_WORK=$(FABRIC_LATENCY_DIR) BENCH_TB=$(FABRIC_LATENCY_DIR)/tb $(BENCH_RUN) workload
	grep -H "^fabric: workload timing.*latency $(FABRIC_LATENCY)+0" $(FABRIC_LATENCY_DIR)/logs/test_workload-seed_1.log

FILL_ENGINE_SOURCE ?= rtl/fill_engine.sv
tile-cache-bench:
	VERILATE="$(VERILATE)" FILL_ENGINE_SOURCE=$(FILL_ENGINE_SOURCE) bash scripts/run_bench.sh tile_cache

# Show that the tile cache bench fails on release 3.0's tile cache, whose cache words are two 64-bit macros
# A shim offers release 3.0's tile cache and fill engine the two-lane write ports and presents each pair of its
# macros as one bank, with one clock edge for each clocked macro. The data, latency and pause checks must pass,
# so every error must come from the bank access checks or from the grant, because release 3.0 holds a write
# beside a repeated read too.
TILE_CACHE_3_0_DIR = $(BENCH_BROKEN_DIR)/tile_cache_release_3_0
TILE_CACHE_3_0_ERRORS = read [0-9]* times for one window|read more than once for one window|written [0-9]* times for one word|written more than once for one word|clocked while idle|missed an access|fill engine cache: .*written [0-9]* times for one word|fill engine cache: [0-9]* write errors|held on bank [0-9]*, whose macro no window reads|held [0-9]* times on a bank whose macro no window reads|no write granted beside a suppressed read
.PHONY: tile-cache-release-3-0
tile-cache-release-3-0:
	rm -rf $(TILE_CACHE_3_0_DIR)
	mkdir -p $(TILE_CACHE_3_0_DIR)/tb
	git show $(RELEASE_3_0):rtl/tile_cache.sv | sed 's/^module tile_cache (/module tile_cache_release_3_0 (/' \
	    > $(TILE_CACHE_3_0_DIR)/tile_cache_release_3_0.sv
	git show $(RELEASE_3_0):rtl/fill_engine.sv | sed 's/^module fill_engine (/module fill_engine_release_3_0 (/' \
	    > $(TILE_CACHE_3_0_DIR)/fill_engine_release_3_0.sv
	git show $(RELEASE_3_0):rtl/sram_256x64.sv > $(TILE_CACHE_3_0_DIR)/sram_256x64.sv
	test "$$(cat $(TILE_CACHE_3_0_DIR)/*_release_3_0.sv | grep -c '^module .*_release_3_0 (')" = 2
	sed -e 's#^tb/fakeram_256x128_volatile\.sv$$#tb/fakeram_256x64_volatile.sv#' \
	    -e 's#^rtl/sram_256x128\.sv$$#$(TILE_CACHE_3_0_DIR)/sram_256x64.sv\n$(TILE_CACHE_3_0_DIR)/tile_cache_release_3_0.sv#' \
	    tb/tile_cache_bench.f > $(TILE_CACHE_3_0_DIR)/tb/tile_cache_bench.f
	test "$$(grep -c 'fakeram_256x64_volatile\|sram_256x64\|tile_cache_release_3_0' $(TILE_CACHE_3_0_DIR)/tb/tile_cache_bench.f)" = 3
	if BENCH_WORK=$(TILE_CACHE_3_0_DIR) BENCH_TB=$(TILE_CACHE_3_0_DIR)/tb TILE_CACHE_SOURCE=tb/tile_cache_release_3_0_shim.sv \
	    FILL_ENGINE_SOURCE=$(TILE_CACHE_3_0_DIR)/fill_engine_release_3_0.sv $(BENCH_RUN) tile_cache; then \
	    echo "the tile cache bench passed release 3.0's sixteen banks"; exit 1; fi
	grep -q "^BENCH FAIL" $(TILE_CACHE_3_0_DIR)/logs/tile_cache.log
	grep -m 2 "ERROR .*bank [0-9]* read [0-9]* times for one window" $(TILE_CACHE_3_0_DIR)/logs/tile_cache.log
	grep -m 2 "ERROR .*bank [0-9]* written [0-9]* times for one word" $(TILE_CACHE_3_0_DIR)/logs/tile_cache.log
	grep -m 2 "ERROR .*bank [0-9]* clocked while idle" $(TILE_CACHE_3_0_DIR)/logs/tile_cache.log
	grep -m 2 "ERROR .*bank [0-9]* missed an access" $(TILE_CACHE_3_0_DIR)/logs/tile_cache.log
	grep -m 2 "ERROR .*fill engine cache: bank [0-9]* written [0-9]* times for one word" $(TILE_CACHE_3_0_DIR)/logs/tile_cache.log
	grep -m 2 "ERROR .*lane [0-9] held on bank [0-9]*, whose macro no window reads" $(TILE_CACHE_3_0_DIR)/logs/tile_cache.log
	if grep "^ERROR" $(TILE_CACHE_3_0_DIR)/logs/tile_cache.log | grep -Ev "$(TILE_CACHE_3_0_ERRORS)"; then \
	    echo "the tile cache bench failed release 3.0's tile cache on another check"; exit 1; fi
	echo "tile_cache_release_3_0: failed as expected"

# Mutants of the bank clock gates, the repeat suppression and the held words, which the tile cache bench must fail
# Each target copies the tile cache, applies one change with perl and succeeds only when the bench fails and its
# log shows the check that names the fault. The data of a suppressed read show only because the bench's SRAM
# model scrambles its output one cycle after an edge.
TILE_CACHE_BROKEN_DIR = $(BENCH_BROKEN_DIR)/tile_cache
tile_cache_mutant = $(TILE_CACHE_BROKEN_DIR)/$(1)/tile_cache.sv
tile_cache_mutant_run = BENCH_WORK=$(TILE_CACHE_BROKEN_DIR)/$(1) TILE_CACHE_SOURCE=$(call tile_cache_mutant,$(1)) \
    $(BENCH_RUN) tile_cache
tile_cache_mutant_log = $(TILE_CACHE_BROKEN_DIR)/$(1)/logs/tile_cache.log
.PHONY: bank-clock-broken bank-gate-stuck-broken bank-gate-late-broken bank-gate-test-broken repeat-compare-broken \
    repeat-off-broken repeat-write-broken repeat-idle-load-broken held-select-broken held-reload-broken
bank-clock-broken: bank-gate-stuck-broken bank-gate-late-broken bank-gate-test-broken repeat-compare-broken \
    repeat-off-broken repeat-write-broken repeat-idle-load-broken held-select-broken held-reload-broken

# Show that the bench fails when the clock gate of any one bank never opens
# Each of the eight macros is tried in turn, and only the stuck bank may miss an access.
bank-gate-stuck-broken:
	for bank in 0 1 2 3 4 5 6 7; do \
	    mkdir -p $(TILE_CACHE_BROKEN_DIR)/gate_stuck_$$bank; \
	    perl -pe "s/\.clk\(macro_clk\[$$bank\]\)/.clk(1\x27b0)/" rtl/tile_cache.sv > $(call tile_cache_mutant,gate_stuck_$$bank); \
	    test "$$(grep -c '\.clk(1.b0)' $(call tile_cache_mutant,gate_stuck_$$bank))" = 1 || exit 1; \
	    if $(call tile_cache_mutant_run,gate_stuck_$$bank); then \
	        echo "the tile cache bench passed the clock of bank $$bank stuck low"; exit 1; fi; \
	    grep -m 1 "ERROR .*bank $$bank missed an access" $(call tile_cache_mutant_log,gate_stuck_$$bank) || exit 1; \
	    if grep "ERROR .*bank [0-9]* missed an access" $(call tile_cache_mutant_log,gate_stuck_$$bank) | grep -v "bank $$bank "; then \
	        echo "the tile cache bench blamed another bank for the stuck clock of bank $$bank"; exit 1; fi; \
	done
	echo "bank_gate_stuck_closed, banks 0 to 7: failed as expected"

# Show that the bench fails when the macro clock gates are enabled from a register of bank_ce, a cycle late
bank-gate-late-broken:
	mkdir -p $(TILE_CACHE_BROKEN_DIR)/gate_late
	perl -pe 's/^(\s*)logic \[7:0\] macro_clk;/$$&\n$${1}logic [7:0] bank_ce_late;\n\n$${1}always_ff \@(posedge clk) bank_ce_late <= bank_ce;/; s/\.enable\(bank_ce\[b\]\)/.enable(bank_ce_late[b])/' \
	    rtl/tile_cache.sv > $(call tile_cache_mutant,gate_late)
	test "$$(grep -c 'bank_ce_late' $(call tile_cache_mutant,gate_late))" = 3
	if $(call tile_cache_mutant_run,gate_late); then \
	    echo "the tile cache bench passed macro clock gates enabled a cycle late"; exit 1; fi
	for bank in 0 1 2 3 4 5 6 7; do \
	    grep -m 1 "ERROR .*bank $$bank missed an access" $(call tile_cache_mutant_log,gate_late) || exit 1; \
	done
	echo "bank_gate_enable_late: failed as expected"

# Show that the bench fails when test_enable does not open the macro clock gates
bank-gate-test-broken:
	mkdir -p $(TILE_CACHE_BROKEN_DIR)/gate_test
	perl -0pe 's/(\.enable\(bank_ce\[b\]\),\n\s*\.test_enable\()test_enable/$${1}1\x27b0/' \
	    rtl/tile_cache.sv > $(call tile_cache_mutant,gate_test)
	test "$$(grep -c 'test_enable(1.b0)' $(call tile_cache_mutant,gate_test))" = 1
	if $(call tile_cache_mutant_run,gate_test); then \
	    echo "the tile cache bench passed macro clock gates that ignore test_enable"; exit 1; fi
	for bank in 0 1 2 3 4 5 6 7; do \
	    grep -m 1 "ERROR .*bank $$bank not clocked in test mode" $(call tile_cache_mutant_log,gate_test) || exit 1; \
	done
	echo "bank_gate_test_enable_ignored: failed as expected"

# Show that the bench fails when the repeat compare ignores bit 0 of the word address
repeat-compare-broken:
	mkdir -p $(TILE_CACHE_BROKEN_DIR)/repeat_compare
	perl -pe 's/bank_addr\[b\] == read_addr\[b\]/bank_addr[b][7:1] == read_addr[b][7:1]/' \
	    rtl/tile_cache.sv > $(call tile_cache_mutant,repeat_compare)
	test "$$(grep -c 'bank_addr\[b\]\[7:1\] == read_addr\[b\]\[7:1\]' $(call tile_cache_mutant,repeat_compare))" = 1
	if $(call tile_cache_mutant_run,repeat_compare); then \
	    echo "the tile cache bench passed a repeat compare without address bit 0"; exit 1; fi
	grep -m 3 "ERROR .*window col .*expected" $(call tile_cache_mutant_log,repeat_compare)
	grep -m 3 "ERROR .*bank [0-9]* missed an access" $(call tile_cache_mutant_log,repeat_compare)
	echo "repeat_compare_without_bit_0: failed as expected"

# Show that the bench fails when no read is suppressed, the sign-off's surviving mutant 107 of release 2.2
# The change costs only power, so the top-level bench, which may not reach inside, cannot see it.
repeat-off-broken:
	mkdir -p $(TILE_CACHE_BROKEN_DIR)/repeat_off
	perl -pe 's/!\(last_read_valid\[b\] && bank_addr\[b\] == read_addr\[b\]\)/!(1\x27b0)/' \
	    rtl/tile_cache.sv > $(call tile_cache_mutant,repeat_off)
	test "$$(grep -c '!(1.b0)' $(call tile_cache_mutant,repeat_off))" = 1
	if $(call tile_cache_mutant_run,repeat_off); then \
	    echo "the tile cache bench passed a tile cache that suppresses no read"; exit 1; fi
	grep -m 3 "ERROR .*bank [0-9]* clocked while idle" $(call tile_cache_mutant_log,repeat_off)
	echo "repeat_suppression_off: failed as expected"

# Show that the bench fails when a write leaves last_read_valid set
repeat-write-broken:
	mkdir -p $(TILE_CACHE_BROKEN_DIR)/repeat_write
	perl -pe 's/last_read_valid <= \(last_read_valid \| bank_read\) & ~bank_write;/last_read_valid <= last_read_valid | bank_read;/' \
	    rtl/tile_cache.sv > $(call tile_cache_mutant,repeat_write)
	test "$$(grep -c 'last_read_valid <= last_read_valid | bank_read;' $(call tile_cache_mutant,repeat_write))" = 1
	if $(call tile_cache_mutant_run,repeat_write); then \
	    echo "the tile cache bench passed a write that keeps last_read_valid"; exit 1; fi
	grep -m 3 "ERROR .*window col .*expected" $(call tile_cache_mutant_log,repeat_write)
	echo "repeat_valid_kept_by_write: failed as expected"

# Show that the bench fails when the bank address register loads in every cycle, idle ones included
repeat-idle-load-broken:
	mkdir -p $(TILE_CACHE_BROKEN_DIR)/repeat_idle_load
	perl -pe 's/\.enable\(read_fresh\[b\] \|\| bank_write\[b\]\)/.enable(1\x27b1)/' \
	    rtl/tile_cache.sv > $(call tile_cache_mutant,repeat_idle_load)
	test "$$(grep -c '\.enable(1.b1)' $(call tile_cache_mutant,repeat_idle_load))" = 1
	if $(call tile_cache_mutant_run,repeat_idle_load); then \
	    echo "the tile cache bench passed an address register loaded in idle cycles"; exit 1; fi
	grep -m 3 "ERROR .*window col .*expected" $(call tile_cache_mutant_log,repeat_idle_load)
	echo "repeat_address_loaded_when_idle: failed as expected"

# Show that the bench fails when the read stage takes the macro output for suppressed reads too
held-select-broken:
	mkdir -p $(TILE_CACHE_BROKEN_DIR)/held_select
	perl -pe 's/(read_(first|second)_fresh\[q\] <= access_\2_select) & macro_read\[2 \* q \+: 2\]/$$1/; s/(read_(first|second)_held\[q\] <=) access_\2_select & ~macro_read\[2 \* q \+: 2\]/$$1 \x270/' \
	    rtl/tile_cache.sv > $(call tile_cache_mutant,held_select)
	test "$$(grep -c '_held\[q\] <= .0;' $(call tile_cache_mutant,held_select))" = 2
	test "$$(grep -c 'macro_read\[2 \* q' $(call tile_cache_mutant,held_select))" = 0
	if $(call tile_cache_mutant_run,held_select); then \
	    echo "the tile cache bench passed suppressed reads that take the macro output"; exit 1; fi
	grep -m 3 "ERROR .*window col .*expected" $(call tile_cache_mutant_log,held_select)
	echo "held_word_never_selected: failed as expected"

# Show that the bench fails when the held words load after every read, suppressed ones included
held-reload-broken:
	mkdir -p $(TILE_CACHE_BROKEN_DIR)/held_reload
	perl -pe 's/^(\s*)logic \[7:0\](\s+)read_taken;/$$&\n$${1}logic [7:0]$${2}read_issued;/; s/^(\s*)read_taken <= (.0|macro_read);/$${1}read_taken <= $${2};\n$${1}read_issued <= $${2};/; s/read_taken <= macro_read;/read_taken <= read_issued;/; s/read_issued <= macro_read;/read_issued <= bank_read;/' \
	    rtl/tile_cache.sv > $(call tile_cache_mutant,held_reload)
	test "$$(grep -c 'read_issued' $(call tile_cache_mutant,held_reload))" = 4
	test "$$(grep -c 'read_taken <= read_issued;' $(call tile_cache_mutant,held_reload))" = 1
	if $(call tile_cache_mutant_run,held_reload); then \
	    echo "the tile cache bench passed held words loaded after suppressed reads"; exit 1; fi
	grep -m 3 "ERROR .*window col .*expected" $(call tile_cache_mutant_log,held_reload)
	echo "held_word_loaded_on_every_read: failed as expected"

# Sign-off groups that need no layout
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_ci

# Threshold-flavour share of the placed cells, and its check on a layout that breaks it
.PHONY: check-vt-share check-vt-share-broken
VT_SHARE_DEF ?= $(FINAL_DEF)
check-vt-share: $(VT_SHARE_DEF)
	python3 scripts/check_vt_share.py --by-origin $(VT_SHARE_DEF)

check-vt-share-broken:
	if python3 scripts/check_vt_share.py tests/cases/vt_share/slvt_heavy.def; then \
	    echo "the share check passed a broken layout"; exit 1; fi
	echo "slvt_heavy: failed as expected"

# Everything that CI runs
ci: model-test vectors-check bank-conflicts bank-conflicts-broken tile-cache-bench tile-cache-release-3-0 \
    bank-clock-broken decode-error-release-2-0 decode-error-broken bench stream-stall-bench backpressure-broken \
    slot-pairs slot-pairs-broken bench-cases-check status-bench status-clear-wins-broken pass-count-saturate-broken \
    reset-arvalid-bench reset-arvalid-release-5-0 reset-arvalid-broken signoff-ci ci-flow check-vt-share-broken
	$(MAKE) check-vt-share VT_SHARE_DEF=$(PLACED_DEF)

clean-flow:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/2_* $(FLOW_DIR)/3_* $(FLOW_DIR)/4_* $(FLOW_DIR)/5_* $(FLOW_DIR)/6_* \
	    $(FLOW_DIR)/7_* $(FLOW_DIR)/equivalence

# Address unit and request queue bench, all slots but one pinned and alternating hits and misses
ADDRESS_UNIT_SOURCE ?= rtl/address_unit.sv
BENCH_SEED ?= 1
.PHONY: address-unit-bench
address-unit-bench:
	mkdir -p $(SIMULATION_DIR)
	timeout 1200 $(SIMULATOR) --seed $(BENCH_SEED) address_unit_tb tb/address_unit_bench.f $(ADDRESS_UNIT_SOURCE) \
	    +seed=$(BENCH_SEED) 2>&1 | tee $(SIMULATION_DIR)/address_unit_bench.log
	tail -n 1 $(SIMULATION_DIR)/address_unit_bench.log | grep -qx "BENCH PASS"

# SRAM read cycle on the final layout (design review R8)
.PHONY: report-sram-read
report-sram-read: $(FINAL_DEF)
	FLOW_INPUT=$(FLOW_DIR)/6_final.odb SDC_FILE=$(FUNC_SDC) \
	    $(ROUTER) scripts/report_sram_read.tcl > $(FLOW_DIR)/sram_read.log 2>&1 || (tail -20 $(FLOW_DIR)/sram_read.log; exit 1)
	grep "^sram_read:" $(FLOW_DIR)/sram_read.log

# Benches on one mutated RTL file each, which must fail
# Each target copies the file, applies one change with perl and succeeds only when the bench fails on its own
# check, so a build failure or a crash does not count.
BENCH_BROKEN_DIR = $(SIMULATION_DIR)/broken
.PHONY: address-unit-lru-broken tile-cache-wait-broken bench-apb-reset-broken bench-lru-broken bench-wait-broken \
    slot-order-release-1-0

# Changes shared by the unit and top-level targets
LRU_CHANGE = 's/\(!candidate\[j\] \|\| older\[pair\(i, j\)\]\)/(((i == 18 \&\& j == 22) ? candidate[j] : !candidate[j]) || older[pair(i, j)])/'
WAIT_CHANGE = 's/lane_wait\[p\](?! <=)/(lane_wait[p] & ~4\x27(p == 0 ? 2 : 0))/g'

# Show that the address unit bench fails when slot 18 is taken even though an older free slot 22 is free
address-unit-lru-broken:
	mkdir -p $(BENCH_BROKEN_DIR)/lru
	perl -pe $(LRU_CHANGE) rtl/address_unit.sv > $(BENCH_BROKEN_DIR)/lru/address_unit.sv
	test "$$(grep -c 'i == 18 && j == 22' $(BENCH_BROKEN_DIR)/lru/address_unit.sv)" = 1
	if $(MAKE) --no-print-directory address-unit-bench ADDRESS_UNIT_SOURCE=$(BENCH_BROKEN_DIR)/lru/address_unit.sv \
	    SIMULATION_DIR=$(BENCH_BROKEN_DIR)/lru > $(BENCH_BROKEN_DIR)/lru/make.log 2>&1; then \
	    echo "the address unit bench passed a broken LRU choice"; exit 1; fi
	tail -n 1 $(BENCH_BROKEN_DIR)/lru/address_unit_bench.log | grep -qx "BENCH FAIL"
	grep -m 3 "least recently used free slot" $(BENCH_BROKEN_DIR)/lru/address_unit_bench.log
	echo "lru_slot_18_over_22: failed as expected"

# Show that the tile cache bench fails when bit 1 of the wait count of lane 0 is stuck at 0
tile-cache-wait-broken:
	mkdir -p $(BENCH_BROKEN_DIR)/wait
	perl -pe $(WAIT_CHANGE) rtl/fill_engine.sv > $(BENCH_BROKEN_DIR)/wait/fill_engine.sv
	test "$$(grep -c 'p == 0 ? 2 : 0' $(BENCH_BROKEN_DIR)/wait/fill_engine.sv)" = 3
	if BENCH_WORK=$(BENCH_BROKEN_DIR)/wait FILL_ENGINE_SOURCE=$(BENCH_BROKEN_DIR)/wait/fill_engine.sv \
	    VERILATE="$(VERILATE)" bash scripts/run_bench.sh tile_cache; then \
	    echo "the tile cache bench passed a broken write-wait pause"; exit 1; fi
	grep "ERROR.*pause, lane 0" $(BENCH_BROKEN_DIR)/wait/logs/tile_cache.log
	echo "lane_0_wait_bit_1_stuck: failed as expected"

# Show that the top-level bench fails when an error completion after a core reset returns the held read data
BROKEN_RTL_FILES = $(filter-out rtl/apb_bridge.sv,$(RTL_FILES)) $(BENCH_BROKEN_DIR)/apb/apb_bridge.sv
bench-apb-reset-broken:
	mkdir -p $(BENCH_BROKEN_DIR)/apb
	perl -0pe 's/^\s*apb_prdata <= (?:\x270|ack_rdata);\n//mg; s/(\n(\s*)case \(state\))/\n$$2if (ack_apb)\n$$2  apb_prdata <= ack_rdata;\n$$2else if (core_reset_apb)\n$$2  apb_prdata <= \x270;$$1/' \
	    rtl/apb_bridge.sv > $(BENCH_BROKEN_DIR)/apb/apb_bridge.sv
	test "$$(grep -c 'apb_prdata <=' $(BENCH_BROKEN_DIR)/apb/apb_bridge.sv)" = 2
	if BENCH_WORK=$(BENCH_BROKEN_DIR)/apb BENCH_RTL="$(BROKEN_RTL_FILES)" VERILATE="$(VERILATE)" \
	    bash scripts/run_bench.sh reset_core; then \
	    echo "the top-level bench passed a broken APB error completion"; exit 1; fi
	grep -m 3 "APB error completion" $(BENCH_BROKEN_DIR)/apb/logs/test_reset_core-seed_1.log
	echo "apb_error_data_after_core_reset: failed as expected"

# Show that the top-level bench fails on the change of address-unit-lru-broken, in the slot of a fill
LRU_BROKEN_RTL_FILES = $(filter-out rtl/address_unit.sv,$(RTL_FILES)) \
    $(BENCH_BROKEN_DIR)/bench_lru/address_unit.sv
bench-lru-broken:
	mkdir -p $(BENCH_BROKEN_DIR)/bench_lru
	perl -pe $(LRU_CHANGE) rtl/address_unit.sv > $(BENCH_BROKEN_DIR)/bench_lru/address_unit.sv
	test "$$(grep -c 'i == 18 && j == 22' $(BENCH_BROKEN_DIR)/bench_lru/address_unit.sv)" = 1
	if BENCH_WORK=$(BENCH_BROKEN_DIR)/bench_lru BENCH_RTL="$(LRU_BROKEN_RTL_FILES)" VERILATE="$(VERILATE)" \
	    bash scripts/run_bench.sh; then \
	    echo "the top-level bench passed a broken LRU choice"; exit 1; fi
	cat $(BENCH_BROKEN_DIR)/bench_lru/logs/test_*.log | grep -m 3 "ERROR fill slot .*least recently used slot"
	echo "bench_lru_slot_18_over_22: failed as expected"

# Show that the top-level bench fails on the change of tile-cache-wait-broken, in the pause of the read issue
WAIT_BROKEN_RTL_FILES = $(filter-out rtl/fill_engine.sv,$(RTL_FILES)) \
    $(BENCH_BROKEN_DIR)/bench_wait/fill_engine.sv
bench-wait-broken:
	mkdir -p $(BENCH_BROKEN_DIR)/bench_wait
	perl -pe $(WAIT_CHANGE) rtl/fill_engine.sv > $(BENCH_BROKEN_DIR)/bench_wait/fill_engine.sv
	test "$$(grep -c 'p == 0 ? 2 : 0' $(BENCH_BROKEN_DIR)/bench_wait/fill_engine.sv)" = 3
	if BENCH_WORK=$(BENCH_BROKEN_DIR)/bench_wait BENCH_RTL="$(WAIT_BROKEN_RTL_FILES)" VERILATE="$(VERILATE)" \
	    bash scripts/run_bench.sh; then \
	    echo "the top-level bench passed a broken write-wait pause"; exit 1; fi
	cat $(BENCH_BROKEN_DIR)/bench_wait/logs/test_*.log | grep -m 3 "ERROR.*pause of the read issue, lane 0"
	echo "bench_lane_0_wait_bit_1_stuck: failed as expected"

# Show that the benches fail on release 1.0's address unit, which orders a window's slots by allocation
# The unit is taken from the release 1.0 commit.
RELEASE_1_0 := 3c183f4
RELEASE_1_0_ADDRESS_UNIT = $(BENCH_BROKEN_DIR)/release_1_0/address_unit.sv
RELEASE_1_0_RTL_FILES = $(filter-out rtl/address_unit.sv,$(RTL_FILES)) $(RELEASE_1_0_ADDRESS_UNIT)
slot-order-release-1-0:
	mkdir -p $(BENCH_BROKEN_DIR)/release_1_0
	git show $(RELEASE_1_0):rtl/address_unit.sv > $(RELEASE_1_0_ADDRESS_UNIT)
	if $(MAKE) --no-print-directory address-unit-bench ADDRESS_UNIT_SOURCE=$(RELEASE_1_0_ADDRESS_UNIT) \
	    SIMULATION_DIR=$(BENCH_BROKEN_DIR)/release_1_0 > $(BENCH_BROKEN_DIR)/release_1_0/make.log 2>&1; then \
	    echo "the address unit bench passed release 1.0's slot order"; exit 1; fi
	grep -m 1 "ERROR .*lru two misses" $(BENCH_BROKEN_DIR)/release_1_0/address_unit_bench.log
	if BENCH_WORK=$(BENCH_BROKEN_DIR)/release_1_0/bench BENCH_RTL="$(RELEASE_1_0_RTL_FILES)" VERILATE="$(VERILATE)" \
	    bash scripts/run_bench.sh workload; then \
	    echo "the top-level bench passed release 1.0's slot order"; exit 1; fi
	grep -m 1 "ERROR fill slot" $(BENCH_BROKEN_DIR)/release_1_0/bench/logs/test_workload-seed_1.log
	echo "release_1_0_slot_order: failed as expected"

# Back-pressure of the output stream and of the fill engine's AXI ports
# The stream bench runs the vectors of chroma, random and axi_error at the ports with out_ready toggling, held
# low for hundreds of cycles or random, and with the fabric's axi_arready and axi_rvalid toggling or held low.
# The tile cache bench runs its fills under the same AXI stalls (make tile-cache-bench).
STREAM_STALL_DIR ?= build/stream_stall
STALL_RUN = VERILATE="$(VERILATE)" bash scripts/run_stall_bench.sh
.PHONY: stream-stall-bench
stream-stall-bench:
	BENCH_WORK=$(STREAM_STALL_DIR) $(STALL_RUN)

# Mutants of the output packer and the fill engine that lose, repeat or move a beat under stall
# Each target copies one file of STALL_RTL_DIR, changes it with perl, checks by the number of lines that differ
# that the change applied, and succeeds only when the bench fails on the check named. Each perl expression
# carries the change for the units without port slices and, where it differs, for the units with the skid
# buffer and the registered axi_arvalid; only one of them matches a given file.
STALL_RTL_DIR ?= rtl
STALL_BROKEN_DIR = $(BENCH_BROKEN_DIR)/stall
stall_mutant = $(STALL_BROKEN_DIR)/$(2)/$(1)
stall_rtl = $(filter-out $(STALL_RTL_DIR)/$(1),$(sort $(wildcard $(STALL_RTL_DIR)/*.sv))) $(call stall_mutant,$(1),$(2))
stall_changed = lines=$$(diff $(STALL_RTL_DIR)/$(1) $(call stall_mutant,$(1),$(2)) | grep -c '^[<>]'); \
    case " $(3) " in *" $$lines "*) ;; *) echo "$(2): the change does not apply to $(STALL_RTL_DIR)/$(1)"; exit 1;; esac
stall_tile_cache_run = BENCH_WORK=$(STALL_BROKEN_DIR)/$(1) FILL_ENGINE_SOURCE=$(call stall_mutant,fill_engine.sv,$(1)) \
    TILE_CACHE_SOURCE=$(STALL_RTL_DIR)/tile_cache.sv $(BENCH_RUN) tile_cache
.PHONY: backpressure-broken stall-drop-broken stall-data-broken stall-repeat-broken fill-arvalid-hold-broken \
    fill-rready-ignored-broken fill-rid-skew-broken
backpressure-broken: stall-drop-broken stall-data-broken stall-repeat-broken fill-arvalid-hold-broken \
    fill-rready-ignored-broken fill-rid-skew-broken

# Show that the stream bench fails when out_valid falls without out_ready, which loses the beat
stall-drop-broken:
	mkdir -p $(STALL_BROKEN_DIR)/drop
	perl -pe 's/end else if \(out_ready\) begin/end else begin/; s/: out_valid \|\| beat_load;/: beat_load;/' \
	    $(STALL_RTL_DIR)/output_packer.sv > $(call stall_mutant,output_packer.sv,drop)
	$(call stall_changed,output_packer.sv,drop,2)
	if BENCH_WORK=$(STALL_BROKEN_DIR)/drop BENCH_RTL="$(call stall_rtl,output_packer.sv,drop)" $(STALL_RUN) toggle; then \
	    echo "the stream bench passed out_valid falling while out_ready was low"; exit 1; fi
	grep -m 2 "ERROR .*out_valid fell while out_ready was low" $(STALL_BROKEN_DIR)/drop/logs/test_toggle-seed_1.log
	grep -m 2 "ERROR .*beats lost" $(STALL_BROKEN_DIR)/drop/logs/test_toggle-seed_1.log
	echo "out_valid_not_held: failed as expected"

# Show that the stream bench fails when the output register loads while out_ready is low
stall-data-broken:
	mkdir -p $(STALL_BROKEN_DIR)/data
	perl -0pe 's/(u_gate_beat \(\n.*\n\s*\.enable\()beat_load\)/$${1}row_full[read_row])/; s/if \(out_ready \|\| !out_valid\) begin/if (1\x27b1) begin/' \
	    $(STALL_RTL_DIR)/output_packer.sv > $(call stall_mutant,output_packer.sv,data)
	$(call stall_changed,output_packer.sv,data,2)
	if BENCH_WORK=$(STALL_BROKEN_DIR)/data BENCH_RTL="$(call stall_rtl,output_packer.sv,data)" $(STALL_RUN) long_low; then \
	    echo "the stream bench passed out_data changing while out_ready was low"; exit 1; fi
	grep -m 3 "ERROR .*out_data changed while out_ready was low" $(STALL_BROKEN_DIR)/data/logs/test_long_low-seed_1.log
	echo "out_data_not_held: failed as expected"

# Show that the stream bench fails when a beat taken after a stall is shown again
# Without slices the beat stays in the output register, with them in the skid entry.
stall-repeat-broken:
	mkdir -p $(STALL_BROKEN_DIR)/repeat
	perl -pe 's/^(\s*)(assign beat_load = row_full\[read_row\] && \(!out_valid \|\| )out_ready\);/$${1}logic stall_seen;\n\n$${1}always_ff \@(posedge clk) stall_seen <= out_valid && !out_ready;\n\n$${1}$${2}(out_ready && !stall_seen));/; s/end else if \(out_ready\) begin/end else if (out_ready && !stall_seen) begin/; s/skid_valid <= !out_ready && out_valid && \(skid_valid \|\| beat_load\);/skid_valid <= out_valid && (skid_valid || beat_load && !out_ready);/' \
	    $(STALL_RTL_DIR)/output_packer.sv > $(call stall_mutant,output_packer.sv,repeat)
	$(call stall_changed,output_packer.sv,repeat,8 2)
	if BENCH_WORK=$(STALL_BROKEN_DIR)/repeat BENCH_RTL="$(call stall_rtl,output_packer.sv,repeat)" $(STALL_RUN) toggle; then \
	    echo "the stream bench passed a beat repeated after a stall"; exit 1; fi
	grep -m 3 "ERROR .*repeats beat" $(STALL_BROKEN_DIR)/repeat/logs/test_toggle-seed_1.log
	echo "beat_repeated_after_stall: failed as expected"

# Show that the tile cache bench fails when axi_arvalid or its address moves on before axi_arready
fill-arvalid-hold-broken:
	mkdir -p $(STALL_BROKEN_DIR)/arvalid_hold
	perl -pe 's/assign address_free = !axi_arvalid \|\| axi_arready;/assign address_free = 1\x27b1;/; s/axi_arvalid <= axi_arvalid \? !axi_arready : burst_load;/axi_arvalid <= axi_arvalid ? 1\x27b0 : burst_load;/; s/(axi_arvalid <= axi_arready \? address_skid_valid \|\| burst_take : )axi_arvalid \|\| burst_take;/$${1}burst_take;/' \
	    $(STALL_RTL_DIR)/fill_engine.sv > $(call stall_mutant,fill_engine.sv,arvalid_hold)
	$(call stall_changed,fill_engine.sv,arvalid_hold,2)
	if $(call stall_tile_cache_run,arvalid_hold); then \
	    echo "the tile cache bench passed an address withdrawn before axi_arready"; exit 1; fi
	grep -m 2 "ERROR .*fill engine AR: .* changed or withdrawn before axi_arready" $(STALL_BROKEN_DIR)/arvalid_hold/logs/tile_cache.log
	grep -m 2 "ERROR .*fill engine AR: .* axi_araddr [0-9a-f]*, expected" $(STALL_BROKEN_DIR)/arvalid_hold/logs/tile_cache.log
	echo "arvalid_not_held: failed as expected"

# Show that the tile cache bench fails when the fill engine takes a beat while axi_rready is low
fill-rready-ignored-broken:
	mkdir -p $(STALL_BROKEN_DIR)/rready_ignored
	perl -pe 's/assign beat_accept = axi_rvalid && axi_rready;/assign beat_accept = axi_rvalid;/; s/beat_valid <= axi_rvalid && axi_rready;/beat_valid <= axi_rvalid;/' \
	    $(STALL_RTL_DIR)/fill_engine.sv > $(call stall_mutant,fill_engine.sv,rready_ignored)
	$(call stall_changed,fill_engine.sv,rready_ignored,2)
	if $(call stall_tile_cache_run,rready_ignored); then \
	    echo "the tile cache bench passed beats taken while axi_rready was low"; exit 1; fi
	grep -m 3 "ERROR .*fill engine lane [01]: bank [0-9]* address [0-9]* written with" \
	    $(STALL_BROKEN_DIR)/rready_ignored/logs/tile_cache.log
	echo "beat_taken_without_rready: failed as expected"

# Show that the tile cache bench fails when a beat takes the read ID of the cycle before it
# Back-to-back beats of one ID still land, so only gaps and interleaved IDs show the fault.
fill-rid-skew-broken:
	mkdir -p $(STALL_BROKEN_DIR)/rid_skew
	perl -0pe 's/(\n([ ]*)always_ff \@\(posedge beat_gclk\) begin\n\s*beat_id <= )axi_rid;/\n$${2}logic [4:0] rid_before;\n\n$${2}always_ff \@(posedge clk) rid_before <= axi_rid;\n$${1}rid_before;/' \
	    $(STALL_RTL_DIR)/fill_engine.sv > $(call stall_mutant,fill_engine.sv,rid_skew)
	$(call stall_changed,fill_engine.sv,rid_skew,6)
	if $(call stall_tile_cache_run,rid_skew); then \
	    echo "the tile cache bench passed beats written under the ID of the cycle before"; exit 1; fi
	grep -m 3 "ERROR .*fill engine lane [01]: bank [0-9]* address [0-9]* written with .*, expected slot" \
	    $(STALL_BROKEN_DIR)/rid_skew/logs/tile_cache.log
	echo "read_id_a_cycle_early: failed as expected"

# axi_arvalid during a port reset
# The bench drops rst_n at seven points of a cycle while the first burst waits with axi_arready low, and checks
# axi_arvalid at every edge of the reset and the fill engine's register at the release, with CORDIC_ITERATIONS
# at 12 and at 16.
RESET_BENCH_DIR ?= build/reset_bench
RESET_RUN = VERILATE="$(VERILATE)" bash scripts/run_reset_bench.sh
reset_mutant = $(RESET_BENCH_DIR)_$(2)/$(1)
reset_rtl = $(filter-out rtl/$(1),$(sort $(wildcard rtl/*.sv))) $(call reset_mutant,$(1),$(2))
reset_changed = test "$$(diff rtl/$(1) $(call reset_mutant,$(1),$(2)) | grep -c '^[<>]')" = 2 \
    || { echo "$(2): the change does not apply to rtl/$(1)"; exit 1; }
.PHONY: reset-arvalid-bench reset-arvalid-release-5-0 reset-arvalid-broken reset-arvalid-gate-broken \
    reset-arvalid-register-broken
reset-arvalid-bench:
	BENCH_WORK=$(RESET_BENCH_DIR) $(RESET_RUN)

# Show that the bench fails on release 5.0's RTL, whose axi_arvalid waits for the synchronized reset
reset-arvalid-release-5-0:
	rm -rf $(RESET_BENCH_DIR)_release_5_0
	mkdir -p $(RESET_BENCH_DIR)_release_5_0
	git archive $(RELEASE_5_0) rtl | tar -x -C $(RESET_BENCH_DIR)_release_5_0
	if BENCH_WORK=$(RESET_BENCH_DIR)_release_5_0 BENCH_RTL="$$(ls $(RESET_BENCH_DIR)_release_5_0/rtl/*.sv)" \
	    $(RESET_RUN); then \
	    echo "the reset bench passed release 5.0's axi_arvalid"; exit 1; fi
	for n in 12 16; do \
	    log=$(RESET_BENCH_DIR)_release_5_0/logs/cordic_$$n.log; \
	    grep -m 1 "ERROR .*axi_arvalid 1 1 ps after rst_n fell" $$log || exit 1; \
	    grep -m 3 "ERROR .*axi_arvalid 1 at rising edge [0-9]* with rst_n low" $$log || exit 1; \
	    test "$$(grep -c 'ERROR .*axi_arvalid 1 at rising edge 1 with rst_n low' $$log)" = 7 \
	        || { echo "not every offset failed at its first edge"; exit 1; }; done
	echo "release_5_0_arvalid_in_reset: failed as expected"

# Mutants of the reset of axi_arvalid, at the port and at the fill engine's register
reset-arvalid-broken: reset-arvalid-gate-broken reset-arvalid-register-broken

# Show that the bench fails when axi_arvalid is gated by the synchronized reset instead of rst_n
reset-arvalid-gate-broken:
	mkdir -p $(RESET_BENCH_DIR)_gate
	perl -pe 's/= arvalid_registered && rst_n;/= arvalid_registered \&\& !rst;/' \
	    rtl/parnaiba_erc.sv > $(call reset_mutant,parnaiba_erc.sv,gate)
	$(call reset_changed,parnaiba_erc.sv,gate)
	if BENCH_WORK=$(RESET_BENCH_DIR)_gate BENCH_RTL="$(call reset_rtl,parnaiba_erc.sv,gate)" $(RESET_RUN) 12; then \
	    echo "the reset bench passed axi_arvalid gated by the synchronized reset"; exit 1; fi
	grep -m 3 "ERROR .*axi_arvalid 1 at rising edge [12] with rst_n low" $(RESET_BENCH_DIR)_gate/logs/cordic_12.log
	test "$$(grep -c 'ERROR .*axi_arvalid 1 at rising edge 1 with rst_n low' $(RESET_BENCH_DIR)_gate/logs/cordic_12.log)" = 7 \
	    || { echo "not every offset failed at its first edge"; exit 1; }
	echo "arvalid_gated_late: failed as expected"

# Show that the release check fails when the fill engine's axi_arvalid register keeps its value in reset
reset-arvalid-register-broken:
	mkdir -p $(RESET_BENCH_DIR)_register
	perl -0pe 's/(if \(rst\) begin\n\s*axi_arvalid <= )1\x27b0;/$${1}axi_arvalid;/' \
	    rtl/fill_engine.sv > $(call reset_mutant,fill_engine.sv,register)
	$(call reset_changed,fill_engine.sv,register)
	if BENCH_WORK=$(RESET_BENCH_DIR)_register BENCH_RTL="$(call reset_rtl,fill_engine.sv,register)" $(RESET_RUN) 12; then \
	    echo "the reset bench passed an arvalid register that keeps its value in reset"; exit 1; fi
	grep -m 3 "ERROR .*u_fill_engine.axi_arvalid 1 at edge 1 after the release of rst_n" \
	    $(RESET_BENCH_DIR)_register/logs/cordic_12.log
	echo "arvalid_register_not_reset: failed as expected"

# Verification gaps: every ordered slot pair at a miss, the set-wins rule of the W1C bits and the PASS_COUNT wrap
# The slot_pairs run is in the bench's run list. Give the broken targets a SIMULATION_DIR of your own.
STATUS_RUN = VERILATE="$(VERILATE)" bash scripts/run_status_bench.sh
.PHONY: slot-pairs slot-pairs-broken bench-cases-check bench-slot-pairs-broken status-bench status-pass-count \
    status-clear-wins-broken pass-count-saturate-broken status-pass-count-broken

# Count the slot pairs of every run; fails unless all 992 meet at a miss with both slots free
slot-pairs:
	python3 model/slot_pairs.py

# Show that the count fails on the locked cases alone
slot-pairs-broken:
	mkdir -p $(SIMULATION_DIR)
	if python3 model/slot_pairs.py tests/cases > $(SIMULATION_DIR)/slot_pairs_locked.log; then \
	    echo "the pair count passed the locked cases alone"; exit 1; fi
	grep "^slot-pairs: [0-9]* of 992" $(SIMULATION_DIR)/slot_pairs_locked.log
	grep "^slot-pairs: FAIL [0-9]* pairs never met" $(SIMULATION_DIR)/slot_pairs_locked.log
	echo "slot_pairs_locked_cases: failed as expected"

bench-cases-check:
	python3 model/make_bench_cases.py --check

# Show that the slot_pairs run catches a fault in the comparison of slots 16 and 9, which no locked run brings
# together at a miss; the target reports how many of the other runs pass the fault
SLOT_PAIRS_CHANGE = 's/\(!candidate\[j\] \|\| older\[pair\(i, j\)\]\)/(!candidate[j] || older[pair(i, j)] || (i == 9 \&\& j == 16))/'
SLOT_PAIRS_LOG = test_lru-seed_8-vectors_slot_pairs.hex-fills_slot_pairs_fills.hex.log
bench-slot-pairs-broken:
	mkdir -p $(BENCH_BROKEN_DIR)/slot_pairs
	perl -pe $(SLOT_PAIRS_CHANGE) rtl/address_unit.sv > $(BENCH_BROKEN_DIR)/slot_pairs/address_unit.sv
	test "$$(grep -c 'i == 9 && j == 16' $(BENCH_BROKEN_DIR)/slot_pairs/address_unit.sv)" = 1
	if BENCH_WORK=$(BENCH_BROKEN_DIR)/slot_pairs BENCH_RTL="$(call broken_rtl,address_unit.sv,slot_pairs)" \
	    $(BENCH_RUN) test=; then \
	    echo "the top-level bench passed a broken LRU choice"; exit 1; fi
	grep -m 3 "ERROR fill slot .*least recently used slot" $(BENCH_BROKEN_DIR)/slot_pairs/logs/$(SLOT_PAIRS_LOG)
	cd $(BENCH_BROKEN_DIR)/slot_pairs/logs && for log in test_*.log; do \
	    [ $$log = $(SLOT_PAIRS_LOG) ] || grep -v '^- ' $$log | tail -n 1; done | sort | uniq -c
	echo "slot_pairs_16_over_9: failed as expected"

# STATUS benches: the DONE and AXI_ERROR sweeps at the ports and the config_regs bench
status-bench:
	BENCH_WORK=$(SIMULATION_DIR)/status $(STATUS_RUN) done axi_error unit

# PASS_COUNT through its wrap at the ports, 65,540 passes (about 17 minutes)
status-pass-count:
	BENCH_WORK=$(SIMULATION_DIR)/status $(STATUS_RUN) pass_count

# Show that the STATUS benches fail when a write of 1 wins over a set of DONE or AXI_ERROR in the same cycle
CLEAR_WINS_CHANGE = 's/done <= pass_end_seen \|\| \(done && !clear_done\)/done <= (pass_end_seen || done) \&\& !clear_done/; s/(axi_error_flag) <= axi_error_seen \|\| \(axi_error_flag && !clear_axi_error\)/$$1 <= (axi_error_seen || axi_error_flag) \&\& !clear_axi_error/'
status-clear-wins-broken:
	mkdir -p $(BENCH_BROKEN_DIR)/clear_wins
	perl -pe $(CLEAR_WINS_CHANGE) rtl/config_regs.sv > $(BENCH_BROKEN_DIR)/clear_wins/config_regs.sv
	test "$$(grep -c ') && !clear_\(done\|axi_error\);' $(BENCH_BROKEN_DIR)/clear_wins/config_regs.sv)" = 2
	if BENCH_WORK=$(BENCH_BROKEN_DIR)/clear_wins BENCH_RTL="$(call broken_rtl,config_regs.sv,clear_wins)" \
	    $(STATUS_RUN) done axi_error unit; then \
	    echo "the STATUS benches passed a clear that wins over a set"; exit 1; fi
	grep -m 1 "ERROR .*STATUS.DONE set and clear in the same cycle" $(BENCH_BROKEN_DIR)/clear_wins/logs/done.log
	grep -m 1 "ERROR .*STATUS.AXI_ERROR set and clear in the same cycle" $(BENCH_BROKEN_DIR)/clear_wins/logs/axi_error.log
	test "$$(grep -c 'ERROR .*STATUS.\(DONE\|AXI_ERROR\) set and clear in the same cycle: the clear won' \
	    $(BENCH_BROKEN_DIR)/clear_wins/logs/unit.log)" = 2
	echo "status_clear_wins: failed as expected"

# Show that the config_regs bench fails on a PASS_COUNT that stops at 65,535
PASS_COUNT_CHANGE = 's/pass_count <= pass_count \+ 16\x27d1;/pass_count <= pass_count + 16\x27(pass_count != 16\x27hffff);/'
pass-count-saturate-broken:
	mkdir -p $(BENCH_BROKEN_DIR)/count_saturates
	perl -pe $(PASS_COUNT_CHANGE) rtl/config_regs.sv > $(BENCH_BROKEN_DIR)/count_saturates/config_regs.sv
	test "$$(grep -c 'pass_count != 16.hffff' $(BENCH_BROKEN_DIR)/count_saturates/config_regs.sv)" = 1
	if BENCH_WORK=$(BENCH_BROKEN_DIR)/count_saturates \
	    BENCH_RTL="$(call broken_rtl,config_regs.sv,count_saturates)" $(STATUS_RUN) unit; then \
	    echo "the config_regs bench passed a saturating PASS_COUNT"; exit 1; fi
	grep -m 2 "ERROR .*STATUS ffff0004 after 6553[67] passes" $(BENCH_BROKEN_DIR)/count_saturates/logs/unit.log
	echo "pass_count_saturates: failed as expected"

# The same at the ports (about 17 minutes)
status-pass-count-broken:
	mkdir -p $(BENCH_BROKEN_DIR)/count_saturates_top
	perl -pe $(PASS_COUNT_CHANGE) rtl/config_regs.sv > $(BENCH_BROKEN_DIR)/count_saturates_top/config_regs.sv
	test "$$(grep -c 'pass_count != 16.hffff' $(BENCH_BROKEN_DIR)/count_saturates_top/config_regs.sv)" = 1
	if BENCH_WORK=$(BENCH_BROKEN_DIR)/count_saturates_top \
	    BENCH_RTL="$(call broken_rtl,config_regs.sv,count_saturates_top)" $(STATUS_RUN) pass_count; then \
	    echo "the pass_count run passed a saturating PASS_COUNT"; exit 1; fi
	grep -m 2 "ERROR .*STATUS ffff0004 after 6553[67] passes" $(BENCH_BROKEN_DIR)/count_saturates_top/logs/pass_count.log
	echo "pass_count_saturates_at_the_ports: failed as expected"
