# Releases 1.0 and 1.1, rebuilt from their RTL as patches against the tree's (eco/), as the base
# of the metal-only change of release 1.2 (metal.mk), whose own netlist comes from its patch too.
# The Makefile includes this file.

REL10 := build/rel10
ECO := build/eco
REL12 := build/rel12

# Both older releases repeat exactly only at the thread count of their sign-off.
RELEASE_THREADS := 8

.PHONY: release-1.0 release-1.1 release-patches release-patches-check

release-1.0: $(REL10)/release.sha256
release-1.1: $(ECO)/release.sha256

# Each release's RTL is a patch against the tree's rtl/, written from the release commits in git's
# history (scripts/release_patches.py), and empty where the tree equals the release. Once the
# tree's RTL changes, make release-patches writes them anew, and release-patches-check fails
# while a committed one is not what it writes.
release-patches:
	python3 scripts/release_patches.py eco

release-patches-check:
	python3 scripts/release_patches.py eco --check

# What the tree's synthesis reads besides the RTL; a release's copy takes them as they are.
RELEASE_TREE_FILES := constraints/func.sdc tools/synth.tcl
TREE_RTL_FILES := $(shell find rtl -type f 2>/dev/null | LC_ALL=C sort)

# Release $(1)'s sources in $(2)/src: a copy of the tree's rtl/ with eco/release-$(1).rtl.patch
# applied, and the tree's constraints and synthesis script beside it.
define release_sources
$(2)/src.inputs: $(TREE_RTL_FILES) eco/release-$(1).rtl.patch $(RELEASE_TREE_FILES) FORCE
	$$(hash_inputs)

$(2)/src/.patched: $(2)/src.inputs
	rm -rf $(2)/src
	mkdir -p $(2)/src/constraints $(2)/src/tools
	cp -r rtl $(2)/src/
	cp constraints/func.sdc $(2)/src/constraints/
	cp tools/synth.tcl $(2)/src/tools/
	if grep -q '^@@' eco/release-$(1).rtl.patch; then \
	  patch -p1 -s -F0 --no-backup-if-mismatch -d $(2)/src < eco/release-$(1).rtl.patch || \
	  { echo "eco/release-$(1).rtl.patch does not apply to the tree's rtl/: make release-patches"; exit 1; }; \
	fi
	touch $$@

# the netlist is made again only when the copy's contents change
$(2)/synth.inputs: $(2)/src/.patched FORCE
	@mkdir -p $$(@D)
	{ echo "LANES=2"; (cd $(2)/src && sha256sum rtl/*.sv $(RELEASE_TREE_FILES)); } > $$@.new; \
	  if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# The tree's synthesis of release $(1)'s sources writes $(2)/synth.v and its stages, and the
# netlist must equal the one that the release was laid out from (eco/release-netlists.sha256), or
# it is set aside and the chain stops.
define release_synthesis
$(call release_sources,$(1),$(2))

$(2)/synth.v: $(2)/synth.inputs eco/release-netlists.sha256
	$$(call synthesize_tree,$(2),$(2)/src)
	grep -F " $$@" eco/release-netlists.sha256 | sha256sum --check --quiet || \
	  { mv $$@ $$@.wrong; echo "synthesis of release $(1)'s sources is not its netlist ($$@.wrong)"; exit 1; }

$(2)/stages/hints.lec: $(2)/synth.v ;
endef

# A sub-make with BUILD set to one of these folders runs the layout flow there, and must not
# see their own rules for the same files.
ifneq ($(BUILD),$(REL10))
ifneq ($(BUILD),$(ECO))

# release 1.0: the tree's layout flow on release 1.0's synthesized netlist
$(eval $(call release_synthesis,1.0,$(REL10)))

$(REL10)/release.sha256: $(REL10)/synth.v eco/release-1.0.sha256 FORCE
	$(MAKE) BUILD=$(REL10) THREADS=$(RELEASE_THREADS) -o $(REL10)/synth.v $(REL10)/final.odb
	sha256sum --check --quiet eco/release-1.0.sha256 || \
	  { echo "the rebuilt layout is not release 1.0's"; exit 1; }
	cmp -s eco/release-1.0.sha256 $@ || cp eco/release-1.0.sha256 $@

# release 1.1: its ECO stages on release 1.0, with release 1.1's synthesized netlist
$(eval $(call release_synthesis,1.1,$(ECO)))

$(ECO)/eco_logic_changes.tcl: $(REL10)/release.sha256 $(ECO)/synth.v scripts/eco_patch.py \
		scripts/netlist_graph.py scripts/scan_chains.py
	python3 scripts/eco_patch.py --release $(REL10)/final.v --release-def $(REL10)/final.def \
	  --new $(ECO)/synth.v --tcl $@ --report $(ECO)/eco_logic_diff.txt
	rm -rf $(ECO)/lef
	cp -r $(REL10)/lef $(ECO)/lef

# ECO stages: stage name, previous product, further inputs
define eco_stage
$(ECO)/$(1).inputs: $(2) flow/$(1).tcl $(FLOW_COMMON) flow/eco_common.tcl $(S)/route.tcl $(3) FORCE
	$$(hash_inputs)

$(ECO)/$(1).odb: $(ECO)/$(1).inputs
	ECO_START=$(REL10)/final.odb $$(call layout_run_in,$(ECO),$(1))
endef

$(eval $(call eco_stage,eco_logic,$(ECO)/eco_logic_changes.tcl))
$(eval $(call eco_stage,eco_spares,$(ECO)/eco_logic.odb,$(S)/floorplan.tcl $(S)/eco.tcl))

# The repair writes eco_setup, the stage that the final stage reads.
$(ECO)/eco_repair.inputs: $(ECO)/eco_spares.odb flow/eco_repair.tcl $(FLOW_COMMON) flow/eco_common.tcl \
		$(S)/route.tcl $(S)/eco.tcl FORCE
	$(hash_inputs)

$(ECO)/eco_setup.odb: $(ECO)/eco_repair.inputs
	$(call layout_run_in,$(ECO),eco_repair)

$(ECO)/final.inputs: $(ECO)/eco_setup.odb flow/final.tcl $(FLOW_COMMON) $(S)/floorplan.tcl $(S)/route.tcl \
		FORCE
	$(hash_inputs)

$(ECO)/final.odb: $(ECO)/final.inputs
	$(call layout_run_in,$(ECO),final)

$(ECO)/eco_logic.odb $(ECO)/eco_spares.odb $(ECO)/eco_setup.odb $(ECO)/final.odb: \
	THREADS = $(RELEASE_THREADS)

$(ECO)/final.gds: $(ECO)/release.sha256 flow/merge_gds.py
	$(merge_gds) $(ECO)/final.def $@

$(ECO)/release.sha256: $(ECO)/final.odb eco/release-1.1.sha256
	sha256sum --check --quiet eco/release-1.1.sha256 || \
	  { echo "the rebuilt layout is not release 1.1's"; exit 1; }
	cp eco/release-1.1.sha256 $@

endif
endif
