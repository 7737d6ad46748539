# Release 1.5.1, the power and area recovery of the 1.5 GHz block (prach_lp): the tree's RTL with
# release 1.2's report output and SDF stages (eco/release-1.5.1.rtl.patch), synthesized in
# build/rel151 and laid out afresh at 667 ps in release 1.2's outline, pins and top grid, in its
# own folder. The Makefile includes this file.

LP_BUILD := build/lp
LP_SRC := build/rel151
LP_REPORTS := build/reports-lp

# ---------------------------------------------------------------------------------------
# What the recovery is measured against: release 1.2's routed layout read by cause (run L0)

# hold buffers by cause and by hop at FF and SS in both modes: DEF $(1), parasitics $(2), output
# folder $(3), stage DEFs as NAME=DEF for the stage that added each buffer $(4)
define hold_hops_report
	@mkdir -p $(3)
	python3 scripts/hold_buffers.py $(1) --out $(3)/hold_buffers.txt
	for corner in FF SS; do for mode in func shift; do \
	  HOLD_DEF=$(1) HOLD_SPEF=$(2) HOLD_CORNER=$$corner HOLD_SDC=constraints/$$mode.sdc \
	  HOLD_OUT=$(3)/$${mode}_$$corner.tsv scripts/layout_check.sh $(3)/$${mode}_$$corner.log \
	  $(check_layout) scripts/hold_hops.tcl || exit 1; done; done
	python3 scripts/hold_hops.py $(3)/func_FF.tsv --buffers-report $(3)/hold_buffers.txt \
	  --also func_SS=$(3)/func_SS.tsv --also shift_FF=$(3)/shift_FF.tsv --also shift_SS=$(3)/shift_SS.tsv \
	  $(foreach stage,$(4),--stage $(stage)) --out $(3)/hold_hops.txt
endef

# The baseline's power is the sign-off's instance power of release 1.2 on the workload, from
# make signoff-1.2 (its power check); another run's table can be named.
LP_BASE_POWER ?= build/signoff/prach_metal/power/instances.tsv
LP_BASE := $(LP_REPORTS)/baseline

.PHONY: lp-baseline lp-baseline-hops

lp-baseline: lp-baseline-hops
	python3 scripts/cell_groups.py $(METAL)/final.def --power $(LP_BASE_POWER) --out $(LP_BASE)/cell_groups.txt
	python3 scripts/power_breakdown.py $(LP_BASE_POWER) $(METAL)/final.v 2 > $(LP_BASE)/power_units.txt

# release 1.0's stages and the final layouts of releases 1.0 and 1.1, since release 1.2's hold
# buffers are release 1.0's and its two ECOs'
lp-baseline-hops: $(METAL)/final.def $(METAL)/final.spef
	$(call hold_hops_report,$(METAL)/final.def,$(METAL)/final.spef,$(LP_BASE),$(foreach \
	  stage,cts global_route eco_hold final,$(stage)=$(REL10)/$(stage).def) release_1.1=$(ECO)/final.def \
	  release_1.2=$(METAL)/final.def)

# ---------------------------------------------------------------------------------------
# The layout

# RVT joins the layout's libraries; synthesis gives the netlist LVT and SLVT only.
LP_VTS := L SL R
LP_PINS := $(REL10)/final.def
LP_MAKE = $(MAKE) BUILD=$(LP_BUILD) GRADE=lp GRADE_SETTINGS=flow/settings/recovery_lp.tcl \
	FLOW_VTS="$(LP_VTS)" PINS_FROM=$(LP_PINS) FINAL_INPUT=recover

.PHONY: lp-synth lp-floorplan lp-place lp-cts lp-route lp-eco lp-recover lp-finish lp-views \
	lp-picture lp-readme-picture

# the release's sources and their synthesis, made again only when the sources' contents change
$(eval $(call release_sources,1.5.1,$(LP_SRC)))

$(LP_SRC)/synth.v: $(LP_SRC)/synth.inputs
	$(call synthesize_tree,$(LP_SRC),$(LP_SRC)/src)

$(LP_SRC)/stages/hints.lec: $(LP_SRC)/synth.v ;

# the design file's list of sources (design_lp.json)
LP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_lp.json"))["files"]))')

ifneq ($(BUILD),$(LP_BUILD))
# the netlist copied so that the layout's folder holds its start; the copy is made again only
# when it differs
$(LP_BUILD)/synth.v: $(LP_SRC)/synth.v
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@
endif

lp-synth: $(LP_BUILD)/synth.v

# any flow target in the recovery's folder, on release 1.0's pins (which release 1.2 keeps); the
# views are the hand-off: LEF, Liberty at SS, TT and FF (each corner in a session of its own),
# GDS, netlist and constraints
LP_FLOW = $(LP_MAKE) -o $(LP_BUILD)/synth.v -o $(REL10)/release.sha256 -o $(LP_PINS)
lp-floorplan lp-place lp-cts lp-route lp-finish lp-views: lp-%: $(LP_BUILD)/synth.v $(REL10)/release.sha256
	$(LP_FLOW) $*

lp-eco: $(LP_BUILD)/synth.v $(REL10)/release.sha256
	$(LP_FLOW) $(LP_BUILD)/eco_hold_final.odb

lp-recover: $(LP_BUILD)/synth.v $(REL10)/release.sha256
	$(LP_FLOW) $(LP_BUILD)/recover.odb

lp-picture: $(LP_BUILD)/synth.v $(REL10)/release.sha256
	$(LP_FLOW) $(LP_BUILD)/final.png

# the README's picture of release 1.5, 800 px wide
lp-readme-picture: lp-picture
	convert $(LP_BUILD)/final.png -resize 800x -colors 128 PNG8:doc/images/prach_lp_layout.png

# ---------------------------------------------------------------------------------------
# Proofs and the own checks

.PHONY: lp-equivalence lp-equivalence-selftest lp-checks lp-checks-selftest lp-hold-buffers lp-hold-hops \
	lp-cell-groups lp-hold-error

# the routed netlist against the release's RTL, with its synthesis stages as hints
lp-equivalence: $(LP_SRC)/stages/hints.lec
	test -s $(LP_BUILD)/final.v
	FLOW_VTS="$(LP_VTS)" $(call equivalence_check,$(LP_BUILD)/final.v,$(LP_SRC)/stages,build/equivalence-lp/final,,,$(LP_RTL))

lp-equivalence-selftest: $(LP_SRC)/stages/hints.lec
	test -s $(LP_BUILD)/final.v
	FLOW_VTS="$(LP_VTS)" $(call equivalence_check,$(LP_BUILD)/final.v,$(LP_SRC)/stages,build/equivalence-lp/selftest,swap,,$(LP_RTL))

# The own checks: the release's RTL for the reset simulation and the synchronizers, release 1.2's
# LEF as the reference of the views, no listed miss (tests/misses_lp: the netlist starts at 61.06%
# of release 1.2's core, inside the bar that release 1.2's netlist missed), and the hold-buffer bar of the specification, with
# release 1.2's layout as the bad input of its self-test. RVT is among the cell libraries.
LP_CHECK_VARS = BUILD=$(LP_BUILD) SIGNOFF_OUT=build/signoff/prach_lp CHECKS=build/checks-lp \
	REPORTS=$(LP_REPORTS) RESET_DESIGN=design_lp.json RESET_NETLIST=$(LP_BUILD)/final.v CHECK_MISSES=tests/misses_lp CHECK_RTL=$(LP_SRC)/src/rtl UNSCANNED=spare_ \
	UNCLOCKED=spare_ REFERENCE_LEF=$(METAL)/views/prach.lef HOLD_BUFFERS_MAX=3000 \
	HOLD_BUFFERS_BAD_DEF=$(METAL)/final.def

lp-checks:
	FLOW_VTS="$(LP_VTS)" $(MAKE) -k -f checks.mk $(LP_CHECK_VARS) checks

lp-checks-selftest:
	FLOW_VTS="$(LP_VTS)" $(MAKE) -f checks.mk $(LP_CHECK_VARS) checks-selftest

# hold buffers of the routed layout by cause, and by hop at FF and SS in both modes (run H1's
# method), with the stage that added each
LP_HOPS := $(LP_REPORTS)/hold_hops
lp-hold-buffers:
	@mkdir -p $(LP_REPORTS)
	python3 scripts/hold_buffers.py $(LP_BUILD)/final.def --out $(LP_REPORTS)/hold_buffers.txt --max 3000

# the bar on its bad input: release 1.2's layout, whose 8,558 hold buffers break it
.PHONY: lp-hold-buffers-selftest
lp-hold-buffers-selftest: $(METAL)/final.def
	scripts/expect_failure.sh 'FAIL  hold buffers' python3 scripts/hold_buffers.py $(METAL)/final.def --max 3000

lp-hold-hops: $(LP_BUILD)/final.def $(LP_BUILD)/final.spef
	FLOW_VTS="$(LP_VTS)" $(MAKE) lp-hold-hops-run

.PHONY: lp-hold-hops-run
lp-hold-hops-run:
	$(call hold_hops_report,$(LP_BUILD)/final.def,$(LP_BUILD)/final.spef,$(LP_HOPS),$(foreach \
	  stage,cts global_route eco_hold eco_hold_final recover,$(stage)=$(LP_BUILD)/$(stage).def))

# cell area by group and threshold voltage, and with the sign-off's instance power of the
# workload, power by group, leakage by threshold voltage and power by unit
LP_POWER ?= build/signoff/prach_lp/power/instances.tsv
lp-cell-groups: $(LP_BUILD)/final.def
	@mkdir -p $(LP_REPORTS)
	python3 scripts/cell_groups.py $(LP_BUILD)/final.def $(if $(wildcard $(LP_POWER)),--power $(LP_POWER)) \
	  --out $(LP_REPORTS)/cell_groups.txt
	$(if $(wildcard $(LP_POWER)),python3 scripts/power_breakdown.py $(LP_POWER) $(LP_BUILD)/final.v 2 \
	  > $(LP_REPORTS)/power_units.txt)

# every cell change from one stage to the next by class: threshold-voltage swaps, smaller and
# larger cells, added and removed
LP_STAGES := floorplan scan_insert global_place scan_stitch detail_place cts global_route detail_route \
	eco_spares eco_hold eco_setup eco_hold_final recover
.PHONY: lp-swap-classes
lp-swap-classes:
	@mkdir -p $(LP_REPORTS)
	python3 scripts/swap_classes.py $(foreach stage,$(LP_STAGES),$(LP_BUILD)/$(stage).def) \
	  --out $(LP_REPORTS)/swap_classes.txt

# How far the flow's estimates of hold slack lie from the extraction on the routed layout before
# any ECO, at FF in both modes: the error from which the specification derives the hold margins
# of the repairs before routing.
LP_ERROR := $(LP_REPORTS)/hold_error
lp-hold-error: $(LP_BUILD)/detail_route.odb
	@mkdir -p $(LP_ERROR)
	for mode in func shift; do \
	  FLOW_VTS="$(LP_VTS)" ERROR_DB=$(LP_BUILD)/detail_route.odb ERROR_CORNER=FF ERROR_SDC=constraints/$$mode.sdc \
	  ERROR_OUT=$(LP_ERROR)/$$mode.tsv scripts/layout_check.sh $(LP_ERROR)/$$mode.log $(check_layout) \
	  scripts/hold_estimate_error.tcl || exit 1; done
	python3 scripts/hold_estimate_error.py $(LP_ERROR)/func.tsv $(LP_ERROR)/shift.tsv --out $(LP_ERROR)/summary.txt

# ---------------------------------------------------------------------------------------
# Release 1.5.1 from an empty build folder: release 1.2's layout, held to its final DEF's and
# netlist's checksums (and release 1.0's on the way), and its views first (the frozen start, the
# reference LEF and the bad input of the hold-buffer self-test), then release 1.5.1's layout to GDS,
# views and picture, the equivalence check, the whole sign-off, the drop with the shifted bump
# array, and the own checks, which run whatever the sign-off says.
LP_CONFIG := signoff/prach_lp.toml
.PHONY: signoff-lp
signoff-lp:
	rm -rf build/flow $(REL10) $(ECO) $(REL12) $(METAL) $(LP_SRC) $(LP_BUILD)
	$(MAKE) THREADS=8 release-1.2 metal-finish metal-views
	$(MAKE) THREADS=8 lp-finish lp-views lp-picture
	$(MAKE) lp-equivalence
	verdict=0; signoff run $(LP_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/prach_lp || verdict=$$?; \
	  signoff run $(LP_CONFIG) -D bumps=_shifted --only power,ir --out build/signoff/prach_lp_shifted \
	  || verdict=1; $(MAKE) lp-checks || verdict=1; $(MAKE) lp-hold-buffers || verdict=1; exit $$verdict
