TOP := ide_bridge
BUILD := build
THREADS := 4
SDC := constraints/ide_bridge.sdc
DESIGN_JSON := design.json
MACROS := fakeregfile_64x64 fakeram7_128x64 fakeram7_64x256
SIGNOFF_CONFIG := signoff/ide_bridge.toml

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: signoff picture model all synth place floorplan pdn taps scan_swap global_place spares scan_stitch detail_place \
	congestion equivalence \
	early check_floorplan check_floorplan_refuses bench ci clean FORCE

all: place

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# Each stage reruns when the content of its inputs changes, not their dates.
stamp = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).$$$$ && { cmp -s $(1).$$$$ $(1) || mv $(1).$$$$ $(1); } && rm -f $(1).$$$$

# SYNTHESIS
$(BUILD)/synth/inputs.sha: $(DESIGN_JSON) $(SDC) tools/synth.tcl tools/tools.mk scripts/cell_counts flow/settings.tcl FORCE
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing"; exit 1; }
	@$(call stamp,$@,$(filter-out FORCE,$^) $(RTL_FILES))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	rm -rf $(BUILD)/synth/stages
	printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/files.f
	$(call synthesize,$(BUILD)/synth,$(BUILD)/synth/files.f,$(SDC))
	scripts/cell_counts --settings flow/settings.tcl --netlist $@ > $(BUILD)/synth/cell_counts.txt
	cat $(BUILD)/synth/cell_counts.txt

synth: $(BUILD)/synth/$(TOP).v

# LAYOUT
LAYOUT_INPUTS := flow/common.tcl flow/settings.tcl $(SDC) tools/tools.mk tools/steps.tcl

define layout_stage
$(BUILD)/$(1)/inputs.sha: $(2) flow/$(1).tcl $(LAYOUT_INPUTS) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.sha
	@echo "layout stage $(1)"
	@$$(call layout,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log)

$(1): $(BUILD)/$(1)/$(TOP).odb
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/$(TOP).v))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan/$(TOP).odb))
$(eval $(call layout_stage,taps,$(BUILD)/pdn/$(TOP).odb))
$(eval $(call layout_stage,scan_swap,$(BUILD)/taps/$(TOP).odb))
$(eval $(call layout_stage,global_place,$(BUILD)/scan_swap/$(TOP).odb))
$(eval $(call layout_stage,spares,$(BUILD)/global_place/$(TOP).odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/spares/$(TOP).odb))
$(eval $(call layout_stage,detail_place,$(BUILD)/scan_stitch/$(TOP).odb))
$(eval $(call layout_stage,global_route,$(BUILD)/detail_place/$(TOP).odb))
$(eval $(call layout_stage,check_netlist,$(BUILD)/detail_place/$(TOP).odb))

place: detail_place
	scripts/cell_counts --settings flow/settings.tcl --def $(BUILD)/detail_place/$(TOP).def \
		> $(BUILD)/detail_place/cell_counts.txt
	cat $(BUILD)/detail_place/cell_counts.txt $(BUILD)/detail_place/timing.txt

# Clock tree, routing, finish and views
include flow/backend.mk
include flow/ir.mk

# CONGESTION
$(BUILD)/global_route/congestion.png: $(BUILD)/global_route/$(TOP).odb flow/congestion_image.tcl flow/common.tcl flow/settings.tcl
	$(call picture,flow/congestion_image.tcl,$(BUILD)/global_route/congestion_image.log)

congestion: $(BUILD)/global_route/congestion.png

# LAYOUT PICTURE
# The picture step ends well even when its script fails, so the picture itself is looked for.
$(BUILD)/finish/layout.png: $(BUILD)/finish/$(TOP).odb flow/layout_image.tcl flow/common.tcl flow/settings.tcl
	rm -f $@
	$(call picture,flow/layout_image.tcl,$(BUILD)/finish/layout_image.log)
	test -s $@ || { tail -5 $(BUILD)/finish/layout_image.log; echo "$@ was not drawn"; exit 1; }

$(BUILD)/finish/clock_tree.png: $(BUILD)/finish/$(TOP).odb flow/clock_image.tcl flow/common.tcl flow/settings.tcl
	rm -f $@
	$(call picture,flow/clock_image.tcl,$(BUILD)/finish/clock_image.log)
	test -s $@ || { tail -5 $(BUILD)/finish/clock_image.log; echo "$@ was not drawn"; exit 1; }

picture: $(BUILD)/finish/layout.png $(BUILD)/finish/clock_tree.png

# EQUIVALENCE
equivalence: $(BUILD)/check_netlist/$(TOP).odb
	$(call prove_equal,$(realpath $(BUILD))/equivalence,$(BUILD)/check_netlist/$(TOP).v,$(BUILD)/synth/files.f,\
		$(BUILD)/synth/stages)

# CHECKS
early: detail_place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/detail_place/$(TOP).def --out $(BUILD)/signoff_early

check_floorplan: detail_place
	scripts/check_floorplan --settings flow/settings.tcl --floorplan $(BUILD)/floorplan/$(TOP).def \
		--placed $(BUILD)/detail_place/$(TOP).def --layout signoff/ide_bridge.bumps.toml \
		--limits signoff/ide_bridge.limits.toml

# A pin moved to the wrong edge must fail the check.
check_floorplan_refuses: detail_place
	sed -f tests/cases/east_pin_on_west_edge.sed $(BUILD)/detail_place/$(TOP).def > $(BUILD)/detail_place/moved_pin.def
	! scripts/check_floorplan --settings flow/settings.tcl --floorplan $(BUILD)/floorplan/$(TOP).def \
		--placed $(BUILD)/detail_place/moved_pin.def --layout signoff/ide_bridge.bumps.toml \
		--limits signoff/ide_bridge.limits.toml > $(BUILD)/detail_place/moved_pin.txt
	grep 'east_first .* left edge' $(BUILD)/detail_place/moved_pin.txt

# A spare cluster left out, or a spare input left open, must fail the check.
.PHONY: check_spares_refuses
check_spares_refuses: detail_place tests/cases/spare_cluster_missing.sed tests/cases/spare_input_open.sed
	for case in spare_cluster_missing spare_input_open; do \
		sed -f tests/cases/$$case.sed $(BUILD)/detail_place/$(TOP).def > $(BUILD)/detail_place/$$case.def; \
		! cmp -s $(BUILD)/detail_place/$(TOP).def $(BUILD)/detail_place/$$case.def || exit 1; \
		if scripts/check_floorplan --settings flow/settings.tcl --floorplan $(BUILD)/floorplan/$(TOP).def \
			--placed $(BUILD)/detail_place/$$case.def --layout signoff/ide_bridge.bumps.toml \
			--limits signoff/ide_bridge.limits.toml > $(BUILD)/detail_place/$$case.txt; then \
			echo "check_floorplan passed $$case"; exit 1; fi; \
	done
	grep 'no spare cluster at (45.02, 47.51)' $(BUILD)/detail_place/spare_cluster_missing.txt
	grep 'spare_07_nand2_1 input B is open, not tied low by spare_07_low' $(BUILD)/detail_place/spare_input_open.txt

# An outline other than the settings' must fail the check.
.PHONY: check_outline_refuses
check_outline_refuses: detail_place tests/cases/outline_one_row_taller.sed
	sed -f tests/cases/outline_one_row_taller.sed $(BUILD)/floorplan/$(TOP).def > $(BUILD)/floorplan/taller.def
	! cmp -s $(BUILD)/floorplan/$(TOP).def $(BUILD)/floorplan/taller.def
	! scripts/check_floorplan --settings flow/settings.tcl --floorplan $(BUILD)/floorplan/taller.def \
		--placed $(BUILD)/detail_place/$(TOP).def --layout signoff/ide_bridge.bumps.toml \
		--limits signoff/ide_bridge.limits.toml > $(BUILD)/floorplan/taller.txt
	grep 'FAIL  floorplan: die at (0.000, 0.000, 230.580, 115.290) um, setting die_area' $(BUILD)/floorplan/taller.txt
	grep 'FAIL  floorplan: core at (2.160, 2.160, 228.420, 113.130) um, setting core_area' $(BUILD)/floorplan/taller.txt

# A source point of sign-off's layout file that the grid did not build must fail the check.
.PHONY: check_sources_refuses
check_sources_refuses: detail_place tests/cases/bump_point_moved.sed
	sed -f tests/cases/bump_point_moved.sed signoff/ide_bridge.bumps.toml > $(BUILD)/pdn/moved_point.toml
	! cmp -s signoff/ide_bridge.bumps.toml $(BUILD)/pdn/moved_point.toml
	! scripts/check_floorplan --settings flow/settings.tcl --floorplan $(BUILD)/floorplan/$(TOP).def \
		--placed $(BUILD)/detail_place/$(TOP).def --layout $(BUILD)/pdn/moved_point.toml \
		--limits signoff/ide_bridge.limits.toml --sources $(BUILD)/pdn/sources.toml > $(BUILD)/pdn/moved_point.txt
	grep 'VDD M9 (113.458, 32.510) only in $(BUILD)/pdn/moved_point.toml' $(BUILD)/pdn/moved_point.txt
	grep 'FAIL  VDD: 2 source points differ between the two' $(BUILD)/pdn/moved_point.txt

# The bench, its coverage and its mutants take most of CI, so sign-off gets more threads than a layout stage beside it.
SIGNOFF_THREADS := 8

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

# FOUR-STATE BENCH
# Every run of the bench on the RTL, with registers x until their reset acts. A run passes only with the bench's own
# pass line and no failed assertion or error. The clock gate wrapper holds a kit cell, so the cell models are compiled
# first.
.PHONY: bench_four_state bench_four_state_refuse
BENCH_TOP = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(DESIGN_JSON))
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
	$(DESIGN_JSON))
FOUR_STATE := $(BUILD)/bench_four_state

# $(1) folder, $(2) RTL files
four_state_runs = rm -rf $(1) && mkdir -p $(1) && \
	printf '%s\n' $(BUILD)/checks/cells_L.v $(2) $(MACRO_MODELS) $(BENCH_FILES) > $(1)/files.f && \
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON) \
		> $(1)/runs.txt && test -s $(1)/runs.txt || exit 1; \
	status=0; clean=0; total=0; \
	while read -r plusargs; do \
		total=$$((total + 1)); \
		name=$$(echo "$$plusargs" | sed -n 's/^+test=\([a-z_]*\).*/\1/p'); \
		log=$(1)/$$(echo "$$plusargs" | sed 's/^+test=//; s/ +/_/g; s/=/_/g').log; \
		if ( $(call simulate,$(1)/files.f,$(BENCH_TOP),$$plusargs,$$log) ) \
			&& ( $(call refuse_lines,$$log,$(SIMULATION_FAULTS)) ) \
			&& ( $(call refuse_lines,$$log,^(ERROR|BENCH FAIL)) ) \
			&& grep -q "^$$name: [0-9]* transfers" $$log \
			&& test "$$(grep -c '^BENCH ' $$log)" = 1 && grep -qx 'BENCH PASS' $$log; then \
			clean=$$((clean + 1)); echo "four-state $$plusargs: clean"; \
		else \
			status=1; echo "four-state $$plusargs: FAIL, see $$log"; \
		fi; \
	done < $(1)/runs.txt; \
	echo "four-state runs: $$clean of $$total clean"; exit $$status

bench_four_state: $(BUILD)/checks/cells_L.v
	$(call four_state_runs,$(FOUR_STATE),$(RTL_FILES))

# A packer that keeps a buffer's ready bits into its next line sees the keystream arrive twice, which a_result_once must
# report.
FOUR_STATE_REFUSE := $(BUILD)/bench_four_state_refuse

bench_four_state_refuse: $(BUILD)/checks/cells_L.v tests/cases/packer_ready_kept.sed
	rm -rf $(FOUR_STATE_REFUSE)/rtl
	mkdir -p $(FOUR_STATE_REFUSE)
	cp -r rtl $(FOUR_STATE_REFUSE)/rtl
	sed -f tests/cases/packer_ready_kept.sed rtl/egress_packer.sv > $(FOUR_STATE_REFUSE)/rtl/egress_packer.sv
	! cmp -s rtl/egress_packer.sv $(FOUR_STATE_REFUSE)/rtl/egress_packer.sv
	if ($(call four_state_runs,$(FOUR_STATE_REFUSE)/runs,$(addprefix $(FOUR_STATE_REFUSE)/,$(RTL_FILES)))) \
		> $(FOUR_STATE_REFUSE)/refuse.txt 2>&1; then echo "bench_four_state passed a packer that keeps its ready bits"; exit 1; fi
	tail -1 $(FOUR_STATE_REFUSE)/refuse.txt
	grep -l 'u_packer\.g_buffer_check\[[01]\]\.a_result_once' $(FOUR_STATE_REFUSE)/runs/*.log

ci: bench bench_four_state bench_four_state_refuse place equivalence early check_floorplan \
	check_floorplan_refuses check_spares_refuses check_outline_refuses check_sources_refuses

# SIGN-OFF
# The whole run from the routed layout, with the project's own scripts; over an hour, outside CI. Every script runs
# even when an earlier one fails, and the target fails if any of them or the sign-off run does. The run's figures go to
# runs/signoff.csv.
OWN_CHECKS := checks checks_refuse clock_stages clock_stages_refuse hold_ends check_views check_views_refuse ir ir_refuse \
	power_groups power_groups_refuse picture

signoff: route views
	status=0; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff_full || status=1; \
	exit $$status

# PROTOCOL MODELS
# Outside CI: the two ordering models and their broken variants take about ten minutes.
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model run negative

clean:
	rm -rf $(addprefix $(BUILD)/,synth floorplan pdn taps scan_swap global_place spares scan_stitch detail_place \
		global_route check_netlist equivalence signoff_early signoff_bench cts route eco finish views checks)

FORCE:
