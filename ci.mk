# Continuous integration and sign-off targets. The Makefile includes this file.

# The 1.6 GHz grade is the default sign-off; release 1.2 keeps its own (make signoff-1.2).
SIGNOFF_CONFIG := signoff/prach_1g6.toml
RELEASE_CONFIG := signoff/prach_metal.toml
# release 1.4, the one-lane derivative
DERIVATIVE_CONFIG := signoff/prach_1lane.toml
# make signoff SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
CI_CHECKS := placement,macros,grid,routing,slack,sdc,constrained,exceptions,frozen

.PHONY: ci ci-bench ci-flow ci-early ci-layout ci-checks ci-equivalence signoff signoff-1.2 signoff-1lane \
	bench

bench:
	scripts/run_bench.sh

# the unit testbenches in Verilator: the control units, the front end, the model, the lane, the
# power stage's Booth coders and squarer, the report path under a core reset, and configuration
# writes at a held first beat and across a first beat's acceptance
UNIT_BENCHES := control front model lane booth report_reset held_start write_window
.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))

unit: $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	tests/unit/run_$*.sh

# sources only: the lock, the design description, the bench, coverage and mutants, on the tree's
# RTL at the grade's period, on release 1.5.1's RTL, which its design file names in its patched
# copy, and on the derivative's one lane
ci-bench: $(LP_SRC)/src/.patched
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-bench-1g6
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-bench-lp
	signoff run $(DERIVATIVE_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-bench-1lane

# releases 1.0 and 1.1 rebuilt from their RTL patches, release 1.2's metal-only change on them,
# its GDS and hand-off views; then the grade to GDS and its views, the derivative through
# placement, and release 1.5.1 to GDS
ci-flow:
	$(MAKE) THREADS=8 metal-finish metal-views
	$(MAKE) THREADS=8 grade-finish grade-views
	$(MAKE) THREADS=8 derivative-place
	$(MAKE) THREADS=8 lp-finish

# constraints and taps on the placed designs: the grade's, and release 1.2's, which is release
# 1.1's and stays as it is
ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(GRADE_BUILD)/detail_place.def --out build/signoff-early-1g6
	signoff run $(RELEASE_CONFIG) --early $(ECO)/final.def --out build/signoff-early
	signoff run $(DERIVATIVE_CONFIG) --early $(DERIVATIVE_BUILD)/detail_place.def --out build/signoff-early-1lane
	signoff run $(LP_CONFIG) --early $(LP_BUILD)/detail_place.def --out build/signoff-early-lp

# legality, supplies, routing and slack of every routed design; what fails must be pending
ci-layout: ci-flow
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff-ci-1g6
	signoff run $(RELEASE_CONFIG) --only $(CI_CHECKS) --out build/signoff-ci
	signoff run $(LP_CONFIG) --only $(CI_CHECKS) --out build/signoff-ci-lp

ci-checks: ci-flow
	$(MAKE) -f checks.mk $(GRADE_CHECK_VARS) check-floorplan check-cells check-views checks-selftest
	$(MAKE) -f checks.mk $(METAL_CHECK_VARS) check-floorplan check-cells check-views checks-selftest
	$(MAKE) -f checks.mk $(DERIVATIVE_CHECK_VARS) check-floorplan
	$(MAKE) derivative-floorplan-selftest derivative-power-sources-check
	FLOW_VTS="$(LP_VTS)" $(MAKE) -f checks.mk $(LP_CHECK_VARS) check-floorplan
	$(MAKE) lp-hold-buffers-selftest
	$(MAKE) grade-constraints-check release-patches-check

ci-equivalence: ci-flow
	$(MAKE) grade-equivalence grade-equivalence-selftest
	$(MAKE) metal-equivalence metal-equivalence-selftest
	$(MAKE) lp-equivalence lp-equivalence-selftest

ci: ci-bench unit ci-early ci-layout ci-equivalence ci-checks

# The grade from a clean build folder: release 1.2's layout and views first (the frozen start
# and the reference LEF), then the grade, its whole sign-off, the drop with the shifted bump
# array, and the own checks, which run whatever the sign-off says.
signoff:
	rm -rf build/flow $(REL10) $(ECO) $(REL12) $(METAL) $(GRADE_BUILD)
	$(MAKE) THREADS=8 metal-finish metal-views
	$(MAKE) THREADS=8 grade-finish grade-views grade-picture
	$(MAKE) grade-equivalence
	verdict=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/prach_1g6 || verdict=$$?; \
	  signoff run $(SIGNOFF_CONFIG) -D bumps=_shifted --only power,ir --out build/signoff/prach_1g6_shifted \
	  || verdict=1; $(MAKE) grade-checks || verdict=1; exit $$verdict

# release 1.2 from a clean build folder, its whole sign-off and its own checks
signoff-1.2:
	rm -rf build/flow $(REL10) $(ECO) $(REL12) $(METAL)
	$(MAKE) THREADS=8 metal-finish metal-views metal-picture
	$(MAKE) metal-equivalence
	verdict=0; signoff run $(RELEASE_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/prach_metal || verdict=$$?; \
	  $(MAKE) metal-checks || verdict=1; $(MAKE) metal-drc-windows || verdict=1; exit $$verdict

# the chip's bump points on the M9 straps, for the drop analysis
power-sources: $(REL10)/release.sha256 scripts/power_sources.py
	python3 scripts/power_sources.py $(REL10)/final.def signoff/power_sources.toml
	python3 scripts/power_sources.py --shifted $(REL10)/final.def signoff/power_sources_shifted.toml

# The derivative from a clean folder of its own: its layout to GDS and views, the equivalence
# check, its whole sign-off, the drop with the shifted bump array, and its own checks, which run
# whatever the sign-off says.
signoff-1lane:
	rm -rf $(DERIVATIVE_BUILD)
	$(MAKE) THREADS=8 derivative-finish derivative-views derivative-picture
	$(MAKE) derivative-equivalence
	verdict=0; $(MAKE) derivative-power-sources-check || verdict=1; \
	  signoff run $(DERIVATIVE_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/prach_1lane || verdict=$$?; \
	  signoff run $(DERIVATIVE_CONFIG) -D bumps=_shifted --only power,ir --out build/signoff/prach_1lane_shifted \
	  || verdict=1; $(MAKE) derivative-checks || verdict=1; exit $$verdict
