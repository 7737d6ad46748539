# The 1.6 GHz speed grade (prach_1g6): the tree's RTL at a 625 ps core clock, a fresh layout in
# its own folder. The Makefile includes this file.

GRADE_BUILD := build/1g6
# The pins are release 1.0's, which releases 1.1 and 1.2 keep (their frozen pins), so the grade's
# chain needs only release 1.0's layout.
GRADE_PINS := $(REL10)/final.def
GRADE_MAKE = $(MAKE) BUILD=$(GRADE_BUILD) GRADE=1g6 SDC_FUNC=constraints/func_1g6.sdc \
	SDC_SHIFT=constraints/shift_1g6.sdc PINS_FROM=$(GRADE_PINS)

.PHONY: grade-synth grade-place grade-cts grade-route grade-finish grade-constraints \
	grade-constraints-check

# any flow target in the grade's folder: make grade-synth, grade-place, ...
grade-synth:
	$(GRADE_MAKE) synth

grade-place grade-cts grade-route grade-finish: grade-%: $(REL10)/release.sha256
	$(GRADE_MAKE) -o $(REL10)/release.sha256 -o $(GRADE_PINS) $*

# The grade's constraints are release 1.2's with every figure of the core period at 625 ps.
grade-constraints:
	for mode in func shift; do \
	  python3 scripts/grade_constraints.py 625 constraints/$$mode.sdc constraints/$${mode}_1g6.sdc || exit 1; \
	done

grade-constraints-check:
	for mode in func shift; do \
	  python3 scripts/grade_constraints.py 625 constraints/$$mode.sdc constraints/$${mode}_1g6.sdc --check \
	    || exit 1; \
	done

# the top-level testbench, the four-state reset simulation and the control unit testbench with
# the core clock at 625 ps
.PHONY: grade-bench grade-reset-sim grade-unit-control grade-unit-timing

grade-bench:
	PERIOD_NS=0.625 scripts/run_bench.sh

grade-reset-sim:
	$(MAKE) reset-sim CHECKS=build/checks-1g6 RESET_PERIOD_NS=0.625

grade-unit-control:
	CORE_PERIOD_PS=625 BUILD_DIR=build/unit-1g6/control tests/unit/run_control.sh

# the synthesized netlist by unit: endpoints within 80 ps at SS, ideal clocks and no wires
grade-unit-timing: grade-synth
	NETLIST=$(GRADE_BUILD)/synth.v SDC=constraints/func_1g6.sdc SLACK_MAX=80 \
	  OUT=$(GRADE_BUILD)/unit_timing.txt scripts/layout_check.sh $(GRADE_BUILD)/unit_timing.log \
	  $(check_layout) scripts/unit_timing.tcl

# the grade's own checks: its constraints, its spares, its period, its routed netlist in the reset
# simulation, and release 1.2's LEF as the reference of its views
GRADE_CHECK_VARS = BUILD=$(GRADE_BUILD) FLOW_SDC_FUNC=constraints/func_1g6.sdc \
	FLOW_SDC_SHIFT=constraints/shift_1g6.sdc SIGNOFF_OUT=build/signoff/prach_1g6 CHECKS=build/checks-1g6 \
	REPORTS=build/reports-1g6 RESET_PERIOD_NS=0.625 RESET_NETLIST=$(GRADE_BUILD)/final.v \
	UNSCANNED=spare_ UNCLOCKED=spare_ \
	REFERENCE_LEF=$(METAL)/views/prach.lef CHECK_MISSES=tests/misses_1g6

.PHONY: grade-views grade-checks grade-checks-selftest grade-hold-buffers

grade-views: $(REL10)/release.sha256
	$(GRADE_MAKE) -o $(REL10)/release.sha256 -o $(GRADE_PINS) views

grade-checks:
	$(MAKE) -k -f checks.mk $(GRADE_CHECK_VARS) checks

grade-checks-selftest:
	$(MAKE) -f checks.mk $(GRADE_CHECK_VARS) checks-selftest

# hold buffers of the routed grade by cause
grade-hold-buffers:
	python3 scripts/hold_buffers.py $(GRADE_BUILD)/final.def --out build/reports-1g6/hold_buffers.txt

# the routed netlist against the tree's RTL, and the layout picture
.PHONY: grade-equivalence grade-equivalence-selftest grade-picture grade-readme-picture

grade-equivalence grade-equivalence-selftest: grade-%: $(REL10)/release.sha256
	$(GRADE_MAKE) -o $(REL10)/release.sha256 -o $(GRADE_PINS) EQUIVALENCE=build/equivalence-1g6 $*

grade-picture: $(REL10)/release.sha256
	$(GRADE_MAKE) -o $(REL10)/release.sha256 -o $(GRADE_PINS) $(GRADE_BUILD)/final.png

# the README's picture of the grade, 800 px wide
grade-readme-picture: grade-picture
	convert $(GRADE_BUILD)/final.png -resize 800x -colors 128 PNG8:doc/images/prach_1g6_layout.png
