# Releases 1.0 and 1.1, rebuilt from their synthesized netlists in eco/, as the base of the
# metal-only change of release 1.2 (metal.mk). The Makefile includes this file.

REL10 := build/rel10
ECO := build/eco

# Both older releases repeat exactly only at the thread count of their sign-off.
RELEASE_THREADS := 8

.PHONY: release-1.0 release-1.1 release-netlists release-patches release-patches-check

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

# a committed netlist, unpacked and held to its checksum
define unpack_netlist
	@mkdir -p $(@D)
	xz -dc $< > $@.new
	grep -F " $@" eco/release-netlists.sha256 | sed 's|$@|$@.new|' | sha256sum --check --quiet || \
	  { echo "$< does not unpack to the committed netlist"; exit 1; }
	mv $@.new $@
endef

# A sub-make with BUILD set to one of these folders runs the layout flow there, and must not
# see their own rules for the same files.
ifneq ($(BUILD),$(REL10))
ifneq ($(BUILD),$(ECO))

# release 1.0: the tree's layout flow on release 1.0's synthesized netlist
$(REL10)/synth.v: eco/release-1.0.synth.v.xz eco/release-netlists.sha256
	$(unpack_netlist)

$(REL10)/release.sha256: $(REL10)/synth.v eco/release-1.0.sha256 FORCE
	$(MAKE) BUILD=$(REL10) THREADS=$(RELEASE_THREADS) -o $(REL10)/synth.v $(REL10)/final.odb
	sha256sum --check --quiet eco/release-1.0.sha256 || \
	  { echo "the rebuilt layout is not release 1.0's"; exit 1; }
	cmp -s eco/release-1.0.sha256 $@ || cp eco/release-1.0.sha256 $@

# release 1.1: its ECO stages on release 1.0, with release 1.1's synthesized netlist
$(ECO)/synth.v: eco/release-1.1.synth.v.xz eco/release-netlists.sha256
	$(unpack_netlist)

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

# The committed netlists from the release commits, which git must hold: synthesis of release
# 1.0's tree, and of release 1.1's tree with its patches applied.
RELEASE_1_0_COMMIT := d3cb611
RELEASE_1_1_COMMIT := 3242daa
RELEASE_WORK := build/release-netlists

release-netlists:
	rm -rf $(RELEASE_WORK)
	git worktree add --detach $(RELEASE_WORK)/1.0 $(RELEASE_1_0_COMMIT)
	git worktree add --detach $(RELEASE_WORK)/1.1 $(RELEASE_1_1_COMMIT)
	$(MAKE) -C $(RELEASE_WORK)/1.0 synth
	$(MAKE) -C $(RELEASE_WORK)/1.1 eco-src build/eco/synth.v
	xz -9 -c $(RELEASE_WORK)/1.0/build/flow/synth.v > eco/release-1.0.synth.v.xz
	xz -9 -c $(RELEASE_WORK)/1.1/build/eco/synth.v > eco/release-1.1.synth.v.xz
	git worktree remove --force $(RELEASE_WORK)/1.0
	git worktree remove --force $(RELEASE_WORK)/1.1
