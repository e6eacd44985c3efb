# METAL-ONLY ECO
# Release 1.6 is a functional change made in metal on release 1.5's finished layout. The base RTL and bench stay as
# released; the change is a set of patches that make applies to a copy.
METAL_ECO := $(BUILD)/metal_eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/design.patch
ECO_DESIGN := $(METAL_ECO)/src/design.json

.PHONY: eco_sources eco_synth eco_bench

$(ECO_DESIGN): $(DESIGN_JSON) $(RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES) flow/metal_eco.mk
	rm -rf $(METAL_ECO)/src
	mkdir -p $(METAL_ECO)/src
	cp -r rtl tb $(DESIGN_JSON) $(METAL_ECO)/src/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(METAL_ECO)/src < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
		folder, path = sys.argv[1], sys.argv[2]; design = json.load(open(path)); \
		design["files"] = [folder + "/" + name for name in design["files"]]; \
		design["bench"]["files"] = [folder + "/" + name for name in design["bench"]["files"]]; \
		design["model"] = folder + "/" + design["model"]; \
		json.dump(design, open(path, "w"), indent=2)' $(METAL_ECO)/src $@

eco_sources: $(ECO_DESIGN)

ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

$(METAL_ECO)/synth/$(TOP).v: $(ECO_DESIGN) $(SDC) tools/synth.tcl tools/tools.mk flow/settings.tcl
	rm -rf $(METAL_ECO)/synth
	mkdir -p $(METAL_ECO)/synth
	printf '%s\n' $(ECO_RTL_FILES) > $(METAL_ECO)/synth/files.f
	$(call synthesize,$(METAL_ECO)/synth,$(METAL_ECO)/synth/files.f,$(SDC))

eco_synth: $(METAL_ECO)/synth/$(TOP).v

ECO_CONFIG := signoff/ide_bridge_eco.toml

eco_bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(METAL_ECO)/signoff_bench

# START
# A copy of release 1.5's finished layout, which no later step writes.
$(METAL_ECO)/start/$(TOP).def: $(BUILD)/finish/$(TOP).odb
	rm -rf $(METAL_ECO)/start
	mkdir -p $(METAL_ECO)/start
	cp $(BUILD)/finish/$(TOP).odb $(BUILD)/finish/$(TOP).def $(BUILD)/finish/$(TOP).v $(METAL_ECO)/start/
	chmod a-w $(METAL_ECO)/start/*

# PATCH, EDIT AND ROUTE
# The changed registers come from the two synthesized netlists, and their new next state is mapped onto spare cells of
# the start layout. The changed nets are routed with every other net held as special wiring, and their wiring is
# spliced back. Where the router leaves a violation, the spares beside it are left out and the patch is mapped again,
# three rounds at most.
eco_patch = mkdir -p $(METAL_ECO)/patch && python3 scripts/eco_patch.py --base $(BUILD)/synth/$(TOP).v \
	--patched $(METAL_ECO)/synth/$(TOP).v --expect 'u_merger.drop_count*' --layout $(METAL_ECO)/start/$(TOP).v \
	--def $(METAL_ECO)/start/$(TOP).def --exclude $(METAL_ECO)/blocked.txt --out $(METAL_ECO)/patch \
	> $(METAL_ECO)/patch/eco_patch.log 2>&1 || { tail -20 $(METAL_ECO)/patch/eco_patch.log; exit 1; }

eco_edit = mkdir -p $(METAL_ECO)/edit && $(call layout,flow/metal_eco.tcl,$(METAL_ECO)/edit/metal_eco.log) && \
	python3 scripts/eco_patch.py --base $(BUILD)/synth/$(TOP).v --patched $(METAL_ECO)/synth/$(TOP).v \
		--layout $(METAL_ECO)/edit/$(TOP).v --verify > $(METAL_ECO)/edit/verify.log 2>&1 \
		|| { tail -20 $(METAL_ECO)/edit/verify.log; exit 1; }

eco_route = mkdir -p $(METAL_ECO)/route && python3 scripts/eco_held_def.py hold $(METAL_ECO)/edit/$(TOP).def \
	$(METAL_ECO)/patch/changed_nets.txt $(METAL_ECO)/route/scratch.def && \
	ECO_SCRATCH=$(METAL_ECO)/route/scratch.def ECO_ROUTED=$(METAL_ECO)/route/routed.def ECO_REPORTS=$(METAL_ECO)/route \
		$(call layout,flow/eco_route.tcl,$(METAL_ECO)/route/eco_route.log)

$(METAL_ECO)/route/$(TOP).def: $(METAL_ECO)/start/$(TOP).def $(METAL_ECO)/synth/$(TOP).v $(BUILD)/synth/$(TOP).v \
		scripts/eco_patch.py flow/metal_eco.tcl scripts/eco_held_def.py flow/eco_route.tcl $(LAYOUT_INPUTS)
	: > $(METAL_ECO)/blocked.txt
	for round in 1 2 3; do \
		rm -rf $(METAL_ECO)/patch $(METAL_ECO)/edit $(METAL_ECO)/route; \
		if ($(eco_patch)) && ($(eco_edit)) && ($(eco_route)); then \
			python3 scripts/eco_held_def.py splice $(METAL_ECO)/edit/$(TOP).def $(METAL_ECO)/route/routed.def \
				$(METAL_ECO)/patch/changed_nets.txt $@.part && mv $@.part $@ || exit 1; \
			tail -3 $(METAL_ECO)/patch/report.txt; exit 0; \
		fi; \
		test -s $(METAL_ECO)/route/drc.rpt || exit 1; \
		python3 scripts/eco_patch.py --blocked $(METAL_ECO)/route/drc.rpt --def $(METAL_ECO)/start/$(TOP).def \
			>> $(METAL_ECO)/blocked.txt || exit 1; \
		echo "metal eco round $$round: router violations by spares $$(tr '\n' ' ' < $(METAL_ECO)/blocked.txt)"; \
	done; exit 1

# FINISH
$(METAL_ECO)/finish/$(TOP).odb: $(METAL_ECO)/route/$(TOP).def flow/metal_eco_finish.tcl $(BACKEND_INPUTS)
	$(call layout,flow/metal_eco_finish.tcl,$(METAL_ECO)/finish.log)
	cat $(METAL_ECO)/finish/timing.txt

.PHONY: metal_eco
metal_eco: $(METAL_ECO)/finish/$(TOP).odb

# REFUSALS
# The start layout must fail the check of the edited one, and a changed net left unrouted must stop the splice.
.PHONY: metal_eco_refuse
metal_eco_refuse: $(METAL_ECO)/finish/$(TOP).odb tests/cases/eco_net_unrouted.sed
	rm -rf $(METAL_ECO)/refuse
	mkdir -p $(METAL_ECO)/refuse
	if python3 scripts/eco_patch.py --base $(BUILD)/synth/$(TOP).v --patched $(METAL_ECO)/synth/$(TOP).v \
		--layout $(METAL_ECO)/start/$(TOP).v --verify > $(METAL_ECO)/refuse/verify.log 2>&1; then \
		echo "eco_patch passed the unpatched layout"; exit 1; fi
	grep 'eco_patch: FAIL: the patched layout does not match the patched netlist' $(METAL_ECO)/refuse/verify.log
	sed -f tests/cases/eco_net_unrouted.sed $(METAL_ECO)/route/routed.def > $(METAL_ECO)/refuse/routed.def
	! cmp -s $(METAL_ECO)/route/routed.def $(METAL_ECO)/refuse/routed.def
	if python3 scripts/eco_held_def.py splice $(METAL_ECO)/edit/$(TOP).def $(METAL_ECO)/refuse/routed.def \
		$(METAL_ECO)/patch/changed_nets.txt $(METAL_ECO)/refuse/spliced.def > $(METAL_ECO)/refuse/splice.log 2>&1; then \
		echo "eco_held_def spliced an unrouted net"; exit 1; fi
	grep 'eco_u_merger_drop_count_0_next is not routed' $(METAL_ECO)/refuse/splice.log

# PICTURE
# The changed nets with the spares that the ECO took, and the free spares round them.
.PHONY: eco_picture
$(METAL_ECO)/finish/eco.png: $(METAL_ECO)/finish/$(TOP).odb flow/eco_image.tcl flow/common.tcl flow/settings.tcl
	rm -f $@
	$(call picture,flow/eco_image.tcl,$(METAL_ECO)/eco_image.log)
	test -s $@ || { tail -5 $(METAL_ECO)/eco_image.log; echo "$@ was not drawn"; exit 1; }

# The ECO layout's own layout and clock-tree pictures come from the base's scripts, run with the ECO's folder as the
# build, whose finish/ holds the ECO's DEF.
eco_layout_picture = $(subst BUILD=$(BUILD) ,BUILD=$(METAL_ECO) ,$(call picture,$(1),$(2)))
$(METAL_ECO)/finish/layout.png: $(METAL_ECO)/finish/$(TOP).odb flow/layout_image.tcl flow/common.tcl flow/settings.tcl
	rm -f $@
	$(call eco_layout_picture,flow/layout_image.tcl,$(METAL_ECO)/layout_image.log)
	test -s $@ || { tail -5 $(METAL_ECO)/layout_image.log; echo "$@ was not drawn"; exit 1; }

$(METAL_ECO)/finish/clock_tree.png: $(METAL_ECO)/finish/$(TOP).odb flow/clock_image.tcl flow/common.tcl \
		flow/settings.tcl
	rm -f $@
	$(call eco_layout_picture,flow/clock_image.tcl,$(METAL_ECO)/clock_image.log)
	test -s $@ || { tail -5 $(METAL_ECO)/clock_image.log; echo "$@ was not drawn"; exit 1; }

eco_picture: $(METAL_ECO)/finish/eco.png $(METAL_ECO)/finish/layout.png $(METAL_ECO)/finish/clock_tree.png
