# prach, RTL to GDS
# The design file gives the defines that synthesis and the equivalence check read: none for the
# block and its grade (two lanes), PRACH_LANES=1 for the one-lane derivative (derivative.mk).
DESIGN_FILE ?= design.json
DEFINES := $(shell python3 scripts/design_defines.py $(DESIGN_FILE))
ifneq ($(.SHELLSTATUS),0)
$(error cannot read the defines of $(DESIGN_FILE))
endif
THREADS ?= 4
BUILD ?= build/flow
# Release 1.2's constraints by default; a speed grade (grade.mk) names its own, and GRADE adds its
# flow settings (flow/settings/grade_$(GRADE).tcl) and the final hold stage.
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc
GRADE ?=
# a grade takes its pins from this release layout
PINS_FROM ?=
GRADE_SETTINGS := $(if $(GRADE),flow/settings/grade_$(GRADE).tcl)
HOLD_INPUT := $(if $(GRADE),eco_spares,detail_route)
FINAL_INPUT := $(if $(GRADE),eco_hold_final,eco_setup)
# The threshold voltages of the cells (flow/settings/common.tcl): LVT and SLVT unless given, as
# the 1.5 GHz recovery gives RVT too (lp.mk).
FLOW_VTS ?=
ifneq ($(FLOW_VTS),)
export FLOW_VTS
endif
FLOW_ENV = FLOW_SDC_FUNC=$(SDC_FUNC) FLOW_SDC_SHIFT=$(SDC_SHIFT) FLOW_FINAL_INPUT=$(FINAL_INPUT)$(if $(FLOW_VTS), \
	FLOW_VTS="$(FLOW_VTS)")$(if $(GRADE), \
	FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS) FLOW_SPARES_INPUT=detail_route FLOW_HOLD_INPUT=$(HOLD_INPUT))$(if \
	$(PINS_FROM), FLOW_PINS_FROM=$(PINS_FROM))

include tools/tools.mk

RTL := rtl/prach_pkg.sv $(filter-out rtl/prach_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON := flow/settings/common.tcl flow/load.tcl $(SDC_FUNC) $(SDC_SHIFT) $(GRADE_SETTINGS)

.PHONY: synth floorplan place flow cts route eco finish views picture readme-picture equivalence equivalence-selftest \
	clean-flow FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/grid.odb
place: $(BUILD)/detail_place.odb
flow: place picture
cts: $(BUILD)/cts.odb
route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco_setup.odb
finish: $(BUILD)/final.gds
views: $(BUILD)/views.done
picture: $(BUILD)/detail_place.png

# A stage runs again only when the hash of its inputs changes, so a touched file or a
# rebuilt but unchanged netlist does not restart the layout.
hash_inputs = @mkdir -p $(@D); \
	{ echo "DEFINES=$(DEFINES)"; $(if $(FLOW_VTS),echo "FLOW_VTS=$(FLOW_VTS)";) sha256sum $(filter-out FORCE,$^); } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.inputs: $(RTL) $(SDC_FUNC) tools/synth.tcl FORCE
	$(hash_inputs)

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call synthesize,$(BUILD))

# stage name, previous product, further inputs
define layout
$(BUILD)/$(1).inputs: $(2) flow/$(1).tcl $(FLOW_COMMON) $(3) FORCE
	$$(hash_inputs)

$(BUILD)/$(1).odb: $(BUILD)/$(1).inputs
	$$(call layout_stage,$(1))
endef

S := flow/settings
$(eval $(call layout,floorplan,$(BUILD)/synth.v,flow/pins.tcl $(S)/floorplan.tcl $(PINS_FROM)))
$(eval $(call layout,grid,$(BUILD)/floorplan.odb,$(S)/floorplan.tcl $(S)/grid.tcl))
$(eval $(call layout,scan_insert,$(BUILD)/grid.odb))
$(eval $(call layout,global_place,$(BUILD)/scan_insert.odb,flow/pins.tcl $(S)/floorplan.tcl $(S)/place.tcl \
	$(PINS_FROM)))
$(eval $(call layout,scan_stitch,$(BUILD)/global_place.odb,$(S)/place.tcl))
$(eval $(call layout,detail_place,$(BUILD)/scan_stitch.odb,$(S)/place.tcl))
$(eval $(call layout,cts,$(BUILD)/detail_place.odb,$(S)/cts.tcl flow/scan_leaf_order.tcl))
$(eval $(call layout,global_route,$(BUILD)/cts.odb,$(S)/route.tcl tools/repair_scope.tcl))
$(eval $(call layout,detail_route,$(BUILD)/global_route.odb,$(S)/route.tcl))
# A grade places release 1.1's spare clusters on its routed design ahead of the ECO stages.
$(eval $(call layout,eco_spares,$(BUILD)/detail_route.odb,flow/eco_common.tcl $(S)/floorplan.tcl \
	$(S)/route.tcl $(S)/eco.tcl))
$(eval $(call layout,eco_hold,$(BUILD)/$(HOLD_INPUT).odb,flow/eco_common.tcl $(S)/route.tcl))
$(eval $(call layout,eco_setup,$(BUILD)/eco_hold.odb,flow/eco_common.tcl $(S)/route.tcl))
# A grade repairs hold at FF once more after the setup ECO, and its final stage starts there.
$(eval $(call layout,eco_hold_final,$(BUILD)/eco_setup.odb,flow/eco_common.tcl $(S)/route.tcl))
# The 1.5 GHz recovery gives the slack left after the last hold ECO to power and area, and its
# final stage starts there (lp.mk).
$(eval $(call layout,recover,$(BUILD)/eco_hold_final.odb,flow/eco_common.tcl flow/vt_recover.tcl \
	tools/repair_scope.tcl $(S)/route.tcl))
$(eval $(call layout,final,$(BUILD)/$(FINAL_INPUT).odb,$(S)/floorplan.tcl $(S)/route.tcl))

$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	$(call picture,$*)

# the README's picture of the routed block, 800 px wide
readme-picture: $(BUILD)/final.png
	convert $< -resize 800x -colors 128 PNG8:doc/images/prach_layout.png

$(BUILD)/final.gds: $(BUILD)/final.odb flow/merge_gds.py
	$(merge_gds) $(BUILD)/final.def $@

# The GDS is the finish stage's, copied so that the views folder holds the whole hand-off.
$(BUILD)/views.done: $(BUILD)/final.odb $(BUILD)/final.gds flow/views.tcl flow/abstract_bands.py \
		$(FLOW_COMMON) flow/settings/floorplan.tcl flow/settings/route.tcl
	for corner in SS TT FF; do VIEW_CORNER=$$corner $(call layout_run,views,views_$$corner) || exit 1; done
	python3 flow/abstract_bands.py $(BUILD)/prach_abstract.lef $(BUILD)/final.def $(BUILD)/views/prach.lef
	cp $(BUILD)/final.gds $(BUILD)/views/prach.gds
	touch $@

# The routed netlist and the synthesis stages are named by path only, so that the check
# starts no flow stage.
EQUIVALENCE ?= build/equivalence

equivalence: $(BUILD)/final.v $(BUILD)/stages/hints.lec
	$(call equivalence_check,$(BUILD)/final.v,$(BUILD)/stages,$(EQUIVALENCE)/final)

equivalence-selftest: $(BUILD)/final.v $(BUILD)/stages/hints.lec
	$(call equivalence_check,$(BUILD)/final.v,$(BUILD)/stages,$(EQUIVALENCE)/selftest,swap)

clean-flow:
	rm -rf $(BUILD)

include checks.mk
include eco.mk
include grade.mk
include metal.mk
include derivative.mk
include lp.mk
# last, since its prerequisites name the release folders that eco.mk and metal.mk set
include ci.mk
