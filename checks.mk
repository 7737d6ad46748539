# The project's own checks on the layout flow's outputs. The Makefile includes this file, or
# it runs alone: make -f checks.mk checks. Flow outputs are named by path only, so that no
# check starts a flow stage.
BUILD ?= build/flow
CHECKS ?= build/checks
REPORTS ?= build/reports
ifndef check_layout
include tools/tools.mk
endif

NETLIST ?= $(BUILD)/synth.v
FLOORPLAN_DEF ?= $(BUILD)/floorplan.def
PLACED_DEF ?= $(BUILD)/detail_place.def
CTS_DEF ?= $(BUILD)/cts.def
ROUTED_DEF ?= $(BUILD)/final.def
STAGE_DEFS ?= $(PLACED_DEF) $(CTS_DEF) $(ROUTED_DEF)
SCAN_DEF ?= $(ROUTED_DEF)

# hand-off views and the final database, netlist and parasitics that they are held to
VIEWS ?= $(BUILD)/views
VIEW_CORNERS ?= SS TT FF
FINAL_DB ?= $(BUILD)/final.odb
FINAL_NETLIST ?= $(BUILD)/final.v
FINAL_SPEF ?= $(BUILD)/final.spef

# The clock check reads the final database with its extracted parasitics once the flow has
# written them, and the database after the clock tree before that.
FLOW_SPEF := $(wildcard $(BUILD)/final.spef)
CLOCK_DEF ?= $(if $(FLOW_SPEF),$(ROUTED_DEF),$(CTS_DEF))
CLOCK_SPEF ?= $(FLOW_SPEF)

# The loop is timed on sign-off's netlist and parasitics after a whole sign-off run, else on
# the flow's final parasitics, else on the database after the clock tree with estimates.
SIGNOFF_OUT ?= build/signoff/prach
SIGNOFF_SPEF := $(wildcard $(SIGNOFF_OUT)/parasitics/SS.spef)
ifneq ($(SIGNOFF_SPEF),)
LOOP_DESIGN ?= CHECK_NETLIST=$(SIGNOFF_OUT)/layout/final.v
LOOP_SPEF ?= CHECK_SPEF_SS=$(SIGNOFF_OUT)/parasitics/SS.spef CHECK_SPEF_FF=$(SIGNOFF_OUT)/parasitics/FF.spef
LOOP_INPUT ?= $(SIGNOFF_OUT)/layout/final.v
else ifneq ($(FLOW_SPEF),)
LOOP_DESIGN ?= CHECK_DEF=$(ROUTED_DEF)
LOOP_SPEF ?= CHECK_SPEF_SS=$(FLOW_SPEF) CHECK_SPEF_FF=$(FLOW_SPEF)
LOOP_INPUT ?= $(ROUTED_DEF)
else
LOOP_DESIGN ?= CHECK_DEF=$(CTS_DEF)
LOOP_SPEF ?=
LOOP_INPUT ?= $(CTS_DEF)
endif

.PHONY: checks check-floorplan check-cells check-bands-routed check-clocks loop-timing \
	scan-shift-sim reset-sim check-views checks-selftest check-hold-buffers

# A configuration that bars its hold buffers (the 1.5 GHz recovery) gives the bar, and a layout
# that breaks it as the self-test's bad input.
HOLD_BUFFERS_MAX ?=
HOLD_BUFFERS_BAD_DEF ?=

checks: check-floorplan check-cells check-bands-routed check-clocks loop-timing scan-shift-sim \
	reset-sim check-views $(if $(HOLD_BUFFERS_MAX),check-hold-buffers)

# Release 1.1 judges its routed layout here, whose spare flops stay out of the chains.
FLOORPLAN_CHECK_DEF ?= $(PLACED_DEF)
# the RTL whose synchronizers the scan check leaves out (release 1.2's copy for its layout)
CHECK_RTL ?= rtl
UNSCANNED ?=
UNCLOCKED ?=
# the derivative's ingest pin group (--ingest-group UM --ingest-span LOW HIGH), and its cell limits
FLOORPLAN_FLAGS ?=
CELLS_FLAGS ?=

check-floorplan: $(FLOORPLAN_CHECK_DEF) $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_CHECK_DEF) --floorplan-def $(FLOORPLAN_DEF) \
	  --netlist $(NETLIST) --rtl $(CHECK_RTL) $(if $(UNSCANNED),--unscanned $(UNSCANNED)) $(FLOORPLAN_FLAGS)

check-cells: $(STAGE_DEFS)
	python3 scripts/check_cells.py --netlist $(NETLIST) $(CELLS_FLAGS) $(STAGE_DEFS)

# the hold buffers of the routed layout by cause, against the configuration's bar
check-hold-buffers: $(ROUTED_DEF)
	@mkdir -p $(REPORTS)
	python3 scripts/hold_buffers.py $(ROUTED_DEF) --out $(REPORTS)/hold_buffers.txt --max $(HOLD_BUFFERS_MAX)

check-bands-routed: $(ROUTED_DEF)
	python3 scripts/check_bands_routed.py $(ROUTED_DEF)

check-clocks: $(CLOCK_DEF) $(CLOCK_SPEF)
	CHECK_DEF=$(CLOCK_DEF) CHECK_SPEF=$(CLOCK_SPEF) CHECK_UNCLOCKED=$(UNCLOCKED) \
	  scripts/layout_check.sh $(CHECKS)/clocks.log \
	  $(check_layout) scripts/check_clocks.tcl

loop-timing: $(LOOP_INPUT)
	$(LOOP_DESIGN) $(LOOP_SPEF) LOOP_REPORT=$(REPORTS)/excision_loop.rpt \
	  scripts/layout_check.sh $(CHECKS)/loop_timing.log $(check_layout) scripts/loop_timing.tcl

scan-shift-sim: $(SCAN_DEF)
	CHECK_DEF=$(SCAN_DEF) CHECK_NETLIST=$(CHECKS)/scan/netlist.v scripts/layout_check.sh \
	  $(CHECKS)/scan/netlist.log $(check_layout) scripts/write_netlist.tcl
	python3 scripts/scan_shift_sim.py --def $(SCAN_DEF) --netlist $(CHECKS)/scan/netlist.v \
	  --out $(CHECKS)/scan --simulate "$(call check_simulate,$(CHECKS)/scan/files.f,scan_shift_tb,1)"

# a changed copy of the RTL stands in for rtl/ where RESET_RTL names it, and RESET_DESIGN names
# a design file whose list of sources stands in for design.json's (release 1.2's copy)
RESET_RTL ?=
RESET_DESIGN ?=

# the core clock period of the simulation (release 1.2's unless a grade names its own)
RESET_PERIOD_NS ?= 0.666

# A release's netlist (its routed final.v) runs the same cases where RESET_NETLIST names it.
RESET_NETLIST ?=

RESET_TESTBENCHES := --testbench tests/reset_tb.sv --testbench tests/reset_request_tb.sv

# resets from power-up, then from a register port that powers up holding a write request, with
# the resets in three orders; $(1) is the output folder
reset_runs = \
	--simulate "four_state=$(call check_simulate,$(1)/files.f,reset_tb,1)" \
	--simulate "random_start_1=$(call check_simulate,$(1)/files.f,reset_tb,1,prach)" \
	--simulate "random_start_2=$(call check_simulate,$(1)/files.f,reset_tb,2,prach)" \
	--simulate "random_start_3=$(call check_simulate,$(1)/files.f,reset_tb,3,prach)" \
	--simulate "request_together=$(call check_simulate,$(1)/files.f,reset_request_tb,1) +order=together" \
	--simulate "request_reg_first=$(call check_simulate,$(1)/files.f,reset_request_tb,1) +order=reg_first" \
	--simulate "request_core_first=$(call check_simulate,$(1)/files.f,reset_request_tb,1) +order=core_first" \
	--simulate "request_together_random=$(call check_simulate,$(1)/files.f,reset_request_tb,1,prach) +order=together +acknowledge_low" \
	--simulate "request_reg_first_random=$(call check_simulate,$(1)/files.f,reset_request_tb,2,prach) +order=reg_first +acknowledge_low" \
	--simulate "request_core_first_random=$(call check_simulate,$(1)/files.f,reset_request_tb,3,prach) +order=core_first +acknowledge_low"

reset-sim:
	verdict=0; python3 scripts/reset_sim.py --out $(CHECKS)/reset $(if $(RESET_RTL),--rtl $(RESET_RTL)) \
	  $(if $(RESET_DESIGN),--design $(RESET_DESIGN)) --define CORE_PERIOD_NS=$(RESET_PERIOD_NS) \
	  $(RESET_TESTBENCHES) $(call reset_runs,$(CHECKS)/reset) || verdict=1; \
	$(if $(RESET_NETLIST),python3 scripts/reset_sim.py --out $(CHECKS)/reset_netlist --netlist $(RESET_NETLIST) \
	  --define CORE_PERIOD_NS=$(RESET_PERIOD_NS) $(RESET_TESTBENCHES) \
	  $(call reset_runs,$(CHECKS)/reset_netlist) || verdict=1;) exit $$verdict

# flat port timing at each corner from the views' own constraints, then the views against it
port_timing = CHECK_CORNER=$(1) CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=$(2) PORT_REPORT=$(3) \
	scripts/layout_check.sh $(basename $(3)).log $(check_layout) scripts/port_timing.tcl
# A grade names its constraints (FLOW_SDC_FUNC, FLOW_SDC_SHIFT), which the layout checks read
# too, and the release whose LEF its own must equal (REFERENCE_LEF).
ifdef FLOW_SDC_FUNC
export FLOW_SDC_FUNC FLOW_SDC_SHIFT
endif
# a grade lists its own known misses
ifdef CHECK_MISSES
export CHECK_MISSES
endif
REFERENCE_LEF ?=
check_views = python3 scripts/check_views.py --views $(VIEWS) --def $(ROUTED_DEF) --netlist $(FINAL_NETLIST) \
	--sdc-func $(or $(FLOW_SDC_FUNC),constraints/func.sdc) --sdc-shift $(or $(FLOW_SDC_SHIFT),constraints/shift.sdc)$(if \
	$(REFERENCE_LEF), --reference-lef $(REFERENCE_LEF))

check-views: $(VIEWS)/prach.lef $(ROUTED_DEF) $(FINAL_SPEF)
	for corner in $(VIEW_CORNERS); do \
	  $(call port_timing,$$corner,$(VIEWS)/prach_undriven_$$corner.sdc,$(CHECKS)/views/port_timing_$$corner.txt) \
	  || exit 1; done
	$(check_views) --corners $(VIEW_CORNERS) --port-timing '$(CHECKS)/views/port_timing_{corner}.txt' \
	  --table $(REPORTS)/view_arcs.txt

# Each check on its bad input of tests/cases, which it must fail on the named item
SELFTEST := $(CHECKS)/selftest
EXPECT_FAILURE := scripts/expect_failure.sh

checks-selftest: $(PLACED_DEF) $(FLOORPLAN_DEF) $(CTS_DEF) $(SCAN_DEF) $(ROUTED_DEF) $(VIEWS)/prach.lef \
		$(FINAL_SPEF)
	CHECK_MISSES=tests/cases/misses_passing.txt $(EXPECT_FAILURE) 'FAIL  core aspect' \
	  python3 scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(FLOORPLAN_DEF) --netlist $(NETLIST)
	scripts/apply_case.sh tests/cases/floorplan_rotated_macro.sed $(PLACED_DEF) $(SELFTEST)/rotated_macro.def
	$(EXPECT_FAILURE) 'FAIL  macro orientation' python3 scripts/check_floorplan.py \
	  --def $(SELFTEST)/rotated_macro.def --floorplan-def $(FLOORPLAN_DEF) --netlist $(NETLIST)
	scripts/apply_case.sh tests/cases/floorplan_moved_pin.sed $(PLACED_DEF) $(SELFTEST)/moved_pin.def
	$(EXPECT_FAILURE) 'FAIL  ingest pins' python3 scripts/check_floorplan.py \
	  --def $(SELFTEST)/moved_pin.def --floorplan-def $(FLOORPLAN_DEF) --netlist $(NETLIST)
	$(if $(FLOORPLAN_FLAGS),scripts/apply_case.sh tests/cases/floorplan_spread_ingest_pin.sed $(PLACED_DEF) \
	  $(SELFTEST)/spread_ingest_pin.def)
	$(if $(FLOORPLAN_FLAGS),$(EXPECT_FAILURE) 'FAIL  ingest pin group' python3 scripts/check_floorplan.py \
	  --def $(SELFTEST)/spread_ingest_pin.def --floorplan-def $(FLOORPLAN_DEF) --netlist $(NETLIST) \
	  $(FLOORPLAN_FLAGS))
	$(if $(FLOORPLAN_FLAGS),scripts/apply_case.sh tests/cases/floorplan_moved_ingest_group.sed $(PLACED_DEF) \
	  $(SELFTEST)/moved_ingest_group.def)
	$(if $(FLOORPLAN_FLAGS),$(EXPECT_FAILURE) 'FAIL  ingest pins inside the span' python3 scripts/check_floorplan.py \
	  --def $(SELFTEST)/moved_ingest_group.def --floorplan-def $(FLOORPLAN_DEF) --netlist $(NETLIST) \
	  $(FLOORPLAN_FLAGS))
	scripts/apply_case.sh tests/cases/cells_all_slvt.sed $(PLACED_DEF) $(SELFTEST)/all_slvt.def
	$(EXPECT_FAILURE) 'FAIL  SLVT share all_slvt.def' python3 scripts/check_cells.py \
	  --netlist $(NETLIST) $(SELFTEST)/all_slvt.def
	scripts/apply_case.sh tests/cases/bands_m7_wire.sed $(ROUTED_DEF) $(SELFTEST)/m7_wire.def
	$(EXPECT_FAILURE) 'FAIL  signal metal on M7 in the bands' python3 scripts/check_bands_routed.py \
	  $(SELFTEST)/m7_wire.def
	scripts/apply_case.sh tests/cases/clocks_unhung_macro.sed $(CTS_DEF) $(SELFTEST)/unhung_macro.def
	$(EXPECT_FAILURE) 'FAIL  every sink has a propagated clock' env CHECK_DEF=$(SELFTEST)/unhung_macro.def \
	  $(check_layout) scripts/check_clocks.tcl
	$(EXPECT_FAILURE) 'FAIL  excision_loop setup SS' env CHECK_DEF=$(CTS_DEF) \
	  CHECK_SDC=tests/cases/loop_tight_uncertainty.sdc LOOP_REPORT=$(SELFTEST)/excision_loop.rpt \
	  $(check_layout) scripts/loop_timing.tcl
	CHECK_DEF=$(SCAN_DEF) CHECK_NETLIST=$(SELFTEST)/scan/good.v scripts/layout_check.sh \
	  $(SELFTEST)/scan/netlist.log $(check_layout) scripts/write_netlist.tcl
	scripts/apply_case.sh tests/cases/scan_flop_off_enable.sed $(SELFTEST)/scan/good.v $(SELFTEST)/scan/netlist.v
	$(EXPECT_FAILURE) 'FAIL  scan shift' python3 scripts/scan_shift_sim.py --def $(SCAN_DEF) \
	  --netlist $(SELFTEST)/scan/netlist.v --out $(SELFTEST)/scan \
	  --simulate "$(call check_simulate,$(SELFTEST)/scan/files.f,scan_shift_tb,1)"
	@mkdir -p $(SELFTEST)/rtl
	cp rtl/*.sv $(SELFTEST)/rtl/
	scripts/apply_case.sh tests/cases/reset_report_valid.sed rtl/report_output.sv $(SELFTEST)/rtl/report_output.sv
	$(EXPECT_FAILURE) 'FAIL  reset four_state' python3 scripts/reset_sim.py --out $(SELFTEST)/reset \
	  --rtl $(SELFTEST)/rtl \
	  --simulate "four_state=$(call check_simulate,$(SELFTEST)/reset/files.f,reset_tb,1)"
	cp rtl/report_output.sv $(SELFTEST)/rtl/
	scripts/apply_case.sh tests/cases/reset_port_unclear.sed rtl/prach.sv $(SELFTEST)/rtl/prach.sv
	@# without the configuration's listed misses: release 1.2 lists this run as a miss, which would
	@# print MISS where the bad input must fail
	env -u CHECK_MISSES $(EXPECT_FAILURE) 'FAIL  reset request_together' python3 scripts/reset_sim.py --out $(SELFTEST)/reset_request \
	  --rtl $(SELFTEST)/rtl $(RESET_TESTBENCHES) \
	  --simulate "request_together=$(call check_simulate,$(SELFTEST)/reset_request/files.f,reset_request_tb,1) +order=together"
	$(call port_timing,SS,$(VIEWS)/prach_undriven_SS.sdc,$(SELFTEST)/views/good/port_timing_SS.txt)
	scripts/apply_case.sh tests/cases/views_band_blocked.sed $(VIEWS)/prach.lef $(SELFTEST)/views/band_blocked.lef
	$(EXPECT_FAILURE) 'FAIL  M7 bands free in the LEF' $(check_views) --corners SS \
	  --port-timing '$(SELFTEST)/views/good/port_timing_{corner}.txt' --lef $(SELFTEST)/views/band_blocked.lef
	scripts/apply_case.sh tests/cases/views_m8_open.sed $(VIEWS)/prach.lef $(SELFTEST)/views/m8_open.lef
	$(EXPECT_FAILURE) 'FAIL  LEF M8 obstructions over the GDS' $(check_views) --corners SS \
	  --port-timing '$(SELFTEST)/views/good/port_timing_{corner}.txt' --lef $(SELFTEST)/views/m8_open.lef
	$(if $(REFERENCE_LEF),scripts/apply_case.sh tests/cases/views_reference_moved_pin.sed $(REFERENCE_LEF) \
	  $(SELFTEST)/views/reference_moved_pin.lef)
	$(if $(REFERENCE_LEF),$(EXPECT_FAILURE) 'FAIL  LEF pins against the reference' $(check_views) --corners SS \
	  --port-timing '$(SELFTEST)/views/good/port_timing_{corner}.txt' \
	  --reference-lef $(SELFTEST)/views/reference_moved_pin.lef)
	scripts/apply_case.sh tests/cases/views_driven_clock.sed $(VIEWS)/prach_undriven_SS.sdc \
	  $(SELFTEST)/views/driven_clock.sdc
	$(call port_timing,SS,$(SELFTEST)/views/driven_clock.sdc,$(SELFTEST)/views/driven/port_timing_SS.txt)
	$(EXPECT_FAILURE) 'FAIL  port arcs SS ingest' $(check_views) --corners SS \
	  --port-timing '$(SELFTEST)/views/driven/port_timing_{corner}.txt'
	$(if $(HOLD_BUFFERS_MAX),$(EXPECT_FAILURE) 'FAIL  hold buffers' python3 scripts/hold_buffers.py \
	  $(HOLD_BUFFERS_BAD_DEF) --max $(HOLD_BUFFERS_MAX))
