# The one-lane derivative (prach_1lane): the tree's RTL with PRACH_LANES=1 from its design file,
# at the block's 667 ps, in its own outline and folder. The Makefile includes this file.

DERIVATIVE_BUILD := build/1lane
DERIVATIVE_DESIGN := design_1lane.json
DERIVATIVE_MAKE = $(MAKE) BUILD=$(DERIVATIVE_BUILD) DESIGN_FILE=$(DERIVATIVE_DESIGN) GRADE=1lane \
	GRADE_SETTINGS=flow/settings/derivative_1lane.tcl

.PHONY: derivative-synth derivative-floorplan derivative-place derivative-cts derivative-route \
	derivative-finish derivative-views derivative-picture derivative-readme-picture \
	derivative-equivalence derivative-equivalence-selftest derivative-unit-timing \
	derivative-power-sources derivative-power-sources-check derivative-bench derivative-reset-sim derivative-checks \
	derivative-checks-selftest derivative-floorplan-selftest derivative-hold-buffers derivative-hold-hops

# any flow target in the derivative's folder
derivative-synth derivative-floorplan derivative-place derivative-cts derivative-route \
derivative-finish derivative-views: derivative-%:
	$(DERIVATIVE_MAKE) $*

derivative-equivalence derivative-equivalence-selftest: derivative-%:
	$(DERIVATIVE_MAKE) EQUIVALENCE=build/equivalence-1lane $*

derivative-picture:
	$(DERIVATIVE_MAKE) $(DERIVATIVE_BUILD)/final.png

derivative-readme-picture: derivative-picture
	convert $(DERIVATIVE_BUILD)/final.png -resize 800x -colors 128 PNG8:doc/images/prach_1lane_layout.png

# the synthesized netlist by unit at 667 ps: endpoints within 80 ps at SS, ideal clocks and no wires
derivative-unit-timing: derivative-synth
	NETLIST=$(DERIVATIVE_BUILD)/synth.v SDC=constraints/func.sdc SLACK_MAX=80 \
	  OUT=$(DERIVATIVE_BUILD)/unit_timing.txt scripts/layout_check.sh $(DERIVATIVE_BUILD)/unit_timing.log \
	  $(check_layout) scripts/unit_timing.tcl

# the chip's bumps on the derivative's own M9 straps, as stated and shifted by half a pitch; the
# M9 mesh is final once the grid stands, so the grid stage's DEF serves, and the check writes
# both again and compares them with the committed files
derivative-power-sources: $(DERIVATIVE_BUILD)/grid.def scripts/power_sources.py
	python3 scripts/power_sources.py $< signoff/power_sources_1lane.toml
	python3 scripts/power_sources.py --shifted $< signoff/power_sources_1lane_shifted.toml

derivative-power-sources-check: $(DERIVATIVE_BUILD)/grid.def scripts/power_sources.py
	@mkdir -p build/checks-1lane
	python3 scripts/power_sources.py $< build/checks-1lane/power_sources_1lane.toml
	python3 scripts/power_sources.py --shifted $< build/checks-1lane/power_sources_1lane_shifted.toml
	for name in power_sources_1lane power_sources_1lane_shifted; do \
	  cmp -s build/checks-1lane/$$name.toml signoff/$$name.toml || \
	  { echo "signoff/$$name.toml is not what the derivative's grid gives: make derivative-power-sources"; \
	    exit 1; }; done

# the top-level testbench with the derivative's defines, and the four-state reset simulation
derivative-bench:
	DESIGN_FILE=$(DERIVATIVE_DESIGN) BUILD_DIR=build/tb-1lane scripts/run_bench.sh

derivative-reset-sim:
	$(MAKE) reset-sim CHECKS=build/checks-1lane RESET_DESIGN=$(DERIVATIVE_DESIGN)

# the derivative's own checks, with its ingest pin group: 51 pins within 10 um, inside the span of
# the floorplan settings (ingest_pin_span), beside the ingest registers; the reset simulation runs
# on its routed netlist too
INGEST_GROUP := --ingest-group 10 --ingest-span 26 48
DERIVATIVE_CHECK_VARS = BUILD=$(DERIVATIVE_BUILD) SIGNOFF_OUT=build/signoff/prach_1lane \
	CHECKS=build/checks-1lane REPORTS=build/reports-1lane UNSCANNED=spare_ UNCLOCKED=spare_ \
	CHECK_MISSES=tests/misses_1lane FLOORPLAN_FLAGS="$(INGEST_GROUP)" RESET_DESIGN=$(DERIVATIVE_DESIGN) \
	RESET_NETLIST=$(DERIVATIVE_BUILD)/final.v \
	CELLS_FLAGS="--limits signoff/prach_1lane.limits.toml --planned 51000"

derivative-checks:
	$(MAKE) -k -f checks.mk $(DERIVATIVE_CHECK_VARS) checks

derivative-checks-selftest:
	$(MAKE) -f checks.mk $(DERIVATIVE_CHECK_VARS) checks-selftest

# the ingest group rule on its bad input, on the placed design alone (CI stops at placement)
derivative-floorplan-selftest: $(DERIVATIVE_BUILD)/detail_place.def
	@mkdir -p build/checks-1lane/selftest
	scripts/apply_case.sh tests/cases/floorplan_spread_ingest_pin.sed $< build/checks-1lane/selftest/spread_ingest_pin.def
	CHECK_MISSES=tests/misses_1lane scripts/expect_failure.sh 'FAIL  ingest pin group' python3 scripts/check_floorplan.py \
	  --def build/checks-1lane/selftest/spread_ingest_pin.def --floorplan-def $(DERIVATIVE_BUILD)/floorplan.def \
	  --netlist $(DERIVATIVE_BUILD)/synth.v $(INGEST_GROUP)
	scripts/apply_case.sh tests/cases/floorplan_moved_ingest_group.sed $< build/checks-1lane/selftest/moved_ingest_group.def
	CHECK_MISSES=tests/misses_1lane scripts/expect_failure.sh 'FAIL  ingest pins inside the span' python3 scripts/check_floorplan.py \
	  --def build/checks-1lane/selftest/moved_ingest_group.def --floorplan-def $(DERIVATIVE_BUILD)/floorplan.def \
	  --netlist $(DERIVATIVE_BUILD)/synth.v $(INGEST_GROUP)

derivative-hold-buffers:
	@mkdir -p build/reports-1lane
	python3 scripts/hold_buffers.py $(DERIVATIVE_BUILD)/final.def --out build/reports-1lane/hold_buffers.txt

# where the hold buffers sit: every chain timed at FF and SS in both modes, and sorted by hop,
# unit and cause (run H1)
HOLD_HOPS := build/reports-1lane/hold_hops
derivative-hold-hops: $(DERIVATIVE_BUILD)/final.def $(DERIVATIVE_BUILD)/final.spef
	@mkdir -p $(HOLD_HOPS)
	python3 scripts/hold_buffers.py $(DERIVATIVE_BUILD)/final.def --out $(HOLD_HOPS)/hold_buffers.txt
	for corner in FF SS; do for mode in func shift; do \
	  HOLD_DEF=$(DERIVATIVE_BUILD)/final.def HOLD_SPEF=$(DERIVATIVE_BUILD)/final.spef HOLD_CORNER=$$corner \
	  HOLD_SDC=constraints/$$mode.sdc HOLD_OUT=$(HOLD_HOPS)/$${mode}_$$corner.tsv scripts/layout_check.sh \
	  $(HOLD_HOPS)/$${mode}_$$corner.log $(check_layout) scripts/hold_hops.tcl || exit 1; done; done
	python3 scripts/hold_hops.py $(HOLD_HOPS)/func_FF.tsv --buffers-report $(HOLD_HOPS)/hold_buffers.txt \
	  --also func_SS=$(HOLD_HOPS)/func_SS.tsv --also shift_FF=$(HOLD_HOPS)/shift_FF.tsv \
	  --also shift_SS=$(HOLD_HOPS)/shift_SS.tsv \
	  $(foreach stage,cts global_route eco_hold eco_hold_final,--stage $(stage)=$(DERIVATIVE_BUILD)/$(stage).def) \
	  --out $(HOLD_HOPS)/hold_hops.txt
