# Release 1.2: the held-pass status bit by metal alone, with release 1.1's spare cells, on release
# 1.1's routed database. The Makefile includes this file.

METAL := build/metal

.PHONY: release-1.2 metal-finish metal-views metal-picture metal-equivalence metal-frozen metal-checks \
	metal-checks-selftest metal-readme-pictures metal-drc-windows

ifneq ($(BUILD),$(METAL))

# Release 1.2's own synthesis: the tree's RTL with eco/release-1.2.rtl.patch (empty while the
# tree holds release 1.2's RTL), held to its netlist's checksum. Its netlist and stages stand for
# release 1.2 wherever the tree's synthesis stood before, so the chain keeps its RTL once the tree's
# moves on.
ifneq ($(BUILD),$(REL12))
$(eval $(call release_synthesis,1.2,$(REL12)))
endif

# release 1.2's RTL in the copy, in the order of design_1v2.json (sign-off reads the same list)
REL12_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_1v2.json"))["files"]))')

# The start is release 1.1's final database, held to its committed checksums.
$(METAL)/start.sha256: $(ECO)/release.sha256
	@mkdir -p $(@D)
	rm -rf $(METAL)/lef
	cp -r $(ECO)/lef $(METAL)/lef
	cp $< $@

# the difference against release 1.2's RTL, built from spare cells
$(METAL)/metal_changes.tcl: $(METAL)/start.sha256 $(REL12)/synth.v scripts/metal_patch.py \
		scripts/eco_patch.py scripts/netlist_graph.py scripts/scan_chains.py
	rm -rf $@.work
	python3 scripts/metal_patch.py --release $(ECO)/final.v --release-def $(ECO)/final.def \
	  --new $(REL12)/synth.v --tcl $@ --report $(METAL)/metal_diff.txt

$(METAL)/metal_logic.inputs: $(METAL)/metal_changes.tcl flow/metal_logic.tcl $(FLOW_COMMON) \
		flow/eco_common.tcl $(S)/route.tcl FORCE
	$(hash_inputs)

$(METAL)/metal_logic.odb: $(METAL)/metal_logic.inputs
	METAL_START=$(ECO)/final.odb $(call layout_run_in,$(METAL),metal_logic)

# the repair, by spare buffers and wiring only
$(METAL)/metal_repair.inputs: $(METAL)/metal_logic.odb flow/metal_repair.tcl $(FLOW_COMMON) \
		flow/eco_common.tcl $(S)/route.tcl $(S)/metal.tcl FORCE
	$(hash_inputs)

$(METAL)/metal_repair.odb: $(METAL)/metal_repair.inputs
	$(call layout_run_in,$(METAL),metal_repair)

# the final database, netlist and parasitics, with the start's fill
$(METAL)/final.inputs: $(METAL)/metal_repair.odb flow/final.tcl $(FLOW_COMMON) $(S)/floorplan.tcl \
		$(S)/route.tcl FORCE
	$(hash_inputs)

$(METAL)/final.odb: $(METAL)/final.inputs
	FINAL_FROM=metal_repair $(call layout_run_in,$(METAL),final)

$(METAL)/final.gds: $(METAL)/final.odb flow/merge_gds.py
	$(merge_gds) $(METAL)/final.def $@

# the masks that change, and the frozen table that keeps every other layer
$(METAL)/prach_metal.frozen.toml: $(METAL)/final.odb scripts/metal_frozen.py
	python3 scripts/metal_frozen.py $(ECO)/final.def $(METAL)/final.def $(METAL)/metal_changes.tcl \
	  $@ $(METAL)/metal_layers.txt

metal-finish: $(METAL)/final.gds $(METAL)/prach_metal.frozen.toml

# Release 1.2's final DEF and netlist against the released ones (eco/release-1.2.sha256, run S7),
# with its stages run at the thread count of its sign-off.
release-1.2: $(METAL)/release.sha256

$(METAL)/release.sha256: eco/release-1.2.sha256 FORCE
	$(MAKE) THREADS=$(RELEASE_THREADS) $(METAL)/final.odb
	sha256sum --check --quiet eco/release-1.2.sha256 || \
	  { echo "the rebuilt layout is not release 1.2's"; exit 1; }
	cmp -s eco/release-1.2.sha256 $@ || cp eco/release-1.2.sha256 $@

metal-frozen: $(METAL)/prach_metal.frozen.toml
	cp $< signoff/prach_metal.frozen.toml

# views and the picture by the release flow's rules, told that the final database is made
# The release rules take the final database as made, so the views are redone whenever the GDS is.
metal-views: $(METAL)/views.stamp

$(METAL)/views.stamp: $(METAL)/final.gds
	rm -f $(METAL)/views.done
	$(MAKE) BUILD=$(METAL) -o $(METAL)/final.odb -o $(METAL)/final.gds views
	touch $@

metal-picture: $(METAL)/final.gds
	$(MAKE) BUILD=$(METAL) -o $(METAL)/final.odb $(METAL)/final.png

# synthesis leaves its stages beside the netlist
$(BUILD)/stages/hints.lec: $(BUILD)/synth.v ;

# The routed netlist against release 1.2's RTL, with its synthesis stages as hints. A spare
# flop keeps its own name in the layout, so the check's copy gives it the name of the register
# that it holds, as the change's report lists them.
$(METAL)/register_names.txt: $(METAL)/metal_changes.tcl
	awk '$$1 == "added" && $$3 == "on" {print $$4, $$2}' $(METAL)/metal_diff.txt > $@
	test -s $@

metal-equivalence: $(METAL)/final.gds $(REL12)/stages/hints.lec $(METAL)/register_names.txt
	$(call equivalence_check,$(METAL)/final.v,$(REL12)/stages,build/equivalence/metal,,$(METAL)/register_names.txt,$(REL12_RTL))

metal-equivalence-selftest: $(METAL)/final.gds $(REL12)/stages/hints.lec $(METAL)/register_names.txt
	$(call equivalence_check,$(METAL)/final.v,$(REL12)/stages,build/equivalence/metal-selftest,swap,$(METAL)/register_names.txt,$(REL12_RTL))

# The own checks: placement and the tree are release 1.0's, the routed layout and its views
# release 1.2's, and so are the RTL that the reset check simulates and the synchronizers that the
# floorplan check reads. Spare flops whose clock pin is still tied stay out of the clock and scan
# checks; the one that the change takes is judged.
METAL_CHECK_VARS = BUILD=$(REL10) ROUTED_DEF=$(METAL)/final.def SCAN_DEF=$(METAL)/final.def FINAL_DB=$(METAL)/final.odb \
	FINAL_NETLIST=$(METAL)/final.v FINAL_SPEF=$(METAL)/final.spef FLOW_SPEF=$(METAL)/final.spef \
	CLOCK_DEF=$(METAL)/final.def CLOCK_SPEF=$(METAL)/final.spef VIEWS=$(METAL)/views \
	SIGNOFF_OUT=build/signoff/prach_metal CHECKS=build/checks-metal REPORTS=build/reports-metal \
	RESET_DESIGN=design_1v2.json CHECK_MISSES=tests/misses_1v2 CHECK_RTL=$(REL12)/src/rtl FLOORPLAN_CHECK_DEF=$(METAL)/final.def UNSCANNED=spare_ UNCLOCKED=spare_

metal-checks:
	$(MAKE) -k -f checks.mk $(METAL_CHECK_VARS) checks

metal-checks-selftest:
	$(MAKE) -f checks.mk $(METAL_CHECK_VARS) checks-selftest

# the spares that the change takes, over the layout, for the README
$(METAL)/metal.png: $(METAL)/final.odb flow/eco_picture.py
	cat $(METAL)/metal_changes.tcl $(METAL)/metal_repair_changes.tcl > $(METAL)/metal_all_changes.tcl
	$(PYTHON_EXE) flow/eco_picture.py $(METAL)/final.def $(METAL)/lef $@ $(METAL)/metal_all_changes.tcl

metal-readme-pictures: $(METAL)/metal.png
	$(MAKE) BUILD=$(METAL) -o $(METAL)/final.odb readme-picture
	convert $(METAL)/metal.png -resize 800x -colors 16 PNG8:doc/images/prach_metal.png

# The touched windows that no draw of the sign-off's drc reaches (runs/DRC.rst) go through the
# platform's deck here, release 1.2 against release 1.1.
DRC_UNREACHED ?= 3,8

metal-drc-windows: $(METAL)/final.gds $(ECO)/final.gds scripts/drc_window_diff.py
	printf '%s\n' $(DRC_UNREACHED) > $(METAL)/drc_unreached.txt
	$(PYTHON_EXE) scripts/drc_window_diff.py $(ECO)/final.gds $(METAL)/final.gds $(METAL)/final.def \
	  $(METAL)/drc_unreached.txt build/drc-windows-metal

# the DRC windows that the change touches, for the DRC draws (runs/DRC.rst)
$(METAL)/touched_windows.txt: $(METAL)/final.odb scripts/eco_windows.py
	python3 scripts/eco_windows.py $(ECO)/final.def $(METAL)/final.def $@

endif
