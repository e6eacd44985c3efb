BACKEND_INPUTS := $(LAYOUT_INPUTS) flow/corners.tcl flow/extract.tcl flow/backend.mk
VIEW_CORNERS := slow typical fast

.PHONY: cts route finish views eco checks checks_refuse

# LAYOUT STAGES
# $(1) stage, $(2) database it starts from
define backend_stage
$(BUILD)/$(1)/inputs.sha: $(2) flow/$(1).tcl $(BACKEND_INPUTS) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.sha
	$$(call layout,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log)
endef

# The finish stage starts from the ECO stage's database, or from the routed one with FINISH_FROM=route.
FINISH_FROM ?= eco
export FINISH_FROM

$(eval $(call backend_stage,cts,$(BUILD)/detail_place/$(TOP).odb))
$(BUILD)/cts/inputs.sha: flow/scan_order.tcl flow/clock_trunk.tcl flow/clock_taps.tcl
$(eval $(call backend_stage,route,$(BUILD)/cts/$(TOP).odb))
$(eval $(call backend_stage,eco,$(BUILD)/route/$(TOP).odb))
$(BUILD)/eco/inputs.sha: flow/clock_taps.tcl flow/clock_trim.tcl
$(eval $(call backend_stage,finish,$(BUILD)/$(FINISH_FROM)/$(TOP).odb))

cts: $(BUILD)/cts/$(TOP).odb
finish: $(BUILD)/finish/$(TOP).odb
route: finish
	cat $(BUILD)/finish/timing.txt
eco: $(BUILD)/eco/$(TOP).odb

# VIEWS
# Each corner's Liberty is written in a session of its own, so that no corner's delays leak into another's view. The
# slow session also writes the views that do not depend on the corner.
VIEW_MODES := func shift capture mbist
VIEW_PYTHON := $(or $(PYTHON_EXE),python3)

$(BUILD)/views/inputs.sha: $(BUILD)/finish/$(TOP).odb flow/views.tcl $(BACKEND_INPUTS) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^))

$(BUILD)/views/$(TOP)_%.lib: $(BUILD)/views/inputs.sha
	CORNER=$* $(call layout,flow/views.tcl,$(BUILD)/views/views_$*.log)

views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(TOP)_$(corner).lib)

# VIEW CHECK
.PHONY: check_views check_views_refuse
check_views_args = --top $(TOP) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) \
	--layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --settings flow/settings.tcl

check_views: views scripts/check_views
	BUILD=$(BUILD) $(VIEW_PYTHON) scripts/check_views --views $(BUILD)/views $(check_views_args)

# A pin moved to another edge in the abstract must fail the check. The other views are links to the real ones.
VIEWS_REFUSE := $(BUILD)/views/refuse

check_views_refuse: views scripts/check_views tests/cases/views_pin_moved.sed
	rm -rf $(VIEWS_REFUSE)
	mkdir -p $(VIEWS_REFUSE)
	ln -s $(abspath $(wildcard $(BUILD)/views/$(TOP).* $(BUILD)/views/$(TOP)_*)) $(VIEWS_REFUSE)/
	rm $(VIEWS_REFUSE)/$(TOP).lef
	sed -f tests/cases/views_pin_moved.sed $(BUILD)/views/$(TOP).lef > $(VIEWS_REFUSE)/$(TOP).lef
	if BUILD=$(BUILD) $(VIEW_PYTHON) scripts/check_views --views $(VIEWS_REFUSE) $(check_views_args) \
		> $(VIEWS_REFUSE)/check_views.txt 2>&1; then echo "check_views passed a moved pin"; exit 1; fi
	grep 'FAIL .*east_last on the east edge, west in the abstract' $(VIEWS_REFUSE)/check_views.txt

# CELL MODELS
CELL_MODEL_FILES := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
	SIMPLE_RVT_TT_201020,$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
MACRO_MODELS := $(wildcard rtl/models/*.sv)

$(BUILD)/checks/cells_%.v: $(CELL_MODEL_FILES) scripts/cell_models
	mkdir -p $(@D)
	scripts/cell_models $* $@ $(CELL_MODEL_FILES)

# $(1) file list, $(2) netlist, $(3) testbench
netlist_files = printf '%s\n' $(BUILD)/checks/cells_L.v $(BUILD)/checks/cells_SL.v $(MACRO_MODELS) $(2) $(3) > $(1)

# CHECKS
# $(1) layout stem, $(2) report, $(3) script, $(4) log; a script that needs a corner reads CORNER from the caller.
check_layout = LAYOUT=$(1) REPORT=$(2) $(call layout,$(3),$(4))

# The checks read the finished layout, or another one named by CHECK_LAYOUT, with their reports in CHECKS.
CHECK_LAYOUT ?= $(BUILD)/finish/$(TOP)
CHECKS ?= $(BUILD)/checks

checks: check_slvt check_clock_tree check_scan_shift check_reset_state

.PHONY: check_slvt check_clock_tree check_scan_shift check_reset_state
check_slvt: $(CHECK_LAYOUT).odb
	scripts/cell_counts --settings flow/settings.tcl --def $(CHECK_LAYOUT).def

check_clock_tree: $(CHECK_LAYOUT).odb
	mkdir -p $(CHECKS)
	status=0; for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
		run=$(CHECKS)/clock_tree_$${corner}_$$mode; \
		(CORNER=$$corner MODE=$$mode $(call check_layout,$(CHECK_LAYOUT),$$run.rpt,scripts/clock_tree.tcl,$$run.log)) \
			|| status=1; \
		grep '^clock_tree:' $$run.log; \
		grep -q "^clock_tree: PASS at $$corner in $$mode" $$run.log || status=1; \
	done; done; exit $$status

$(CHECKS)/chains.txt: $(CHECK_LAYOUT).odb scripts/scan_chains.tcl
	mkdir -p $(@D)
	$(call check_layout,$(CHECK_LAYOUT),$@,scripts/scan_chains.tcl,$(CHECKS)/scan_chains.log)
	grep 'scan flops on' $(CHECKS)/scan_chains.log

check_scan_shift: $(CHECKS)/chains.txt $(BUILD)/checks/cells_L.v $(BUILD)/checks/cells_SL.v
	$(call netlist_files,$(CHECKS)/scan_shift.f,$(CHECK_LAYOUT).v,tb/scan_shift_tb.sv)
	$(call simulate,$(CHECKS)/scan_shift.f,scan_shift_tb,+chains=$(CHECKS)/chains.txt,$(CHECKS)/scan_shift.log)

check_reset_state: $(CHECK_LAYOUT).odb $(BUILD)/checks/cells_L.v $(BUILD)/checks/cells_SL.v
	mkdir -p $(CHECKS)
	$(call netlist_files,$(CHECKS)/reset_state.f,$(CHECK_LAYOUT).v,tb/reset_state_tb.sv)
	$(call simulate,$(CHECKS)/reset_state.f,reset_state_tb,,$(CHECKS)/reset_state.log)

# HOLD CELLS BY END
.PHONY: hold_ends
hold_ends: $(BUILD)/finish/$(TOP).odb scripts/hold_ends.tcl
	mkdir -p $(BUILD)/checks
	$(call check_layout,$(BUILD)/finish/$(TOP),$(BUILD)/checks/hold_ends.txt,scripts/hold_ends.tcl,$(BUILD)/checks/hold_ends.log)
	cat $(BUILD)/checks/hold_ends.txt

# CLOCK TREE BY STAGE
# The clk tree on the database of each step from the tree's build to the finish, each on the wires of its step.
CLOCK_STEPS := cts/steps/build:placement cts/steps/balance:placement cts/$(TOP):placement \
	route/steps/global:global_routing route/steps/detailed:routed route/steps/balance:routed route/$(TOP):routed \
	eco/$(TOP):routed finish/$(TOP):spef
CLOCK_STAGES := $(BUILD)/checks/clock_stages

.PHONY: clock_stages clock_stages_refuse
clock_stages: $(BUILD)/finish/$(TOP).odb scripts/clock_stage.tcl scripts/clock_stages.py
	rm -rf $(CLOCK_STAGES)
	mkdir -p $(CLOCK_STAGES)
	status=0; reports=; pids=; for step in $(CLOCK_STEPS); do \
		layout=$${step%%:*}; name=$$(echo $${layout} | tr / _ | sed 's/_steps_/_/; s/_$(TOP)$$//'); \
		reports="$$reports $(CLOCK_STAGES)/$$name.txt"; \
		(STAGE=$$name WIRES=$${step##*:} $(call check_layout,$(BUILD)/$$layout,$(CLOCK_STAGES)/$$name.txt,\
			scripts/clock_stage.tcl,$(CLOCK_STAGES)/$$name.log)) & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; test $$status = 0 && \
	python3 scripts/clock_stages.py $$reports --path-stages cts_build cts route_global route_detailed finish \
		> $(CLOCK_STAGES)/table.txt
	head -20 $(CLOCK_STAGES)/table.txt

# A stage report cut short must stop the tables.
clock_stages_refuse: clock_stages tests/cases/clock_stage_cut_short.sed
	sed -f tests/cases/clock_stage_cut_short.sed $(CLOCK_STAGES)/route.txt > $(CLOCK_STAGES)/cut_short.txt
	if python3 scripts/clock_stages.py $(CLOCK_STAGES)/cts.txt $(CLOCK_STAGES)/cut_short.txt \
		> $(CLOCK_STAGES)/refuse.txt 2>&1; then echo "clock_stages passed a report cut short"; exit 1; fi
	grep 'clock_stages: .*cut_short.txt is cut short' $(CLOCK_STAGES)/refuse.txt

# NEGATIVE CASES
# Each check must fail on an input that is known to be wrong, and say why.
REFUSE := $(BUILD)/checks/refuse

checks_refuse: $(BUILD)/finish/$(TOP).odb $(BUILD)/detail_place/$(TOP).odb $(BUILD)/checks/chains.txt $(BUILD)/checks/cells_L.v \
	$(BUILD)/checks/cells_SL.v
	mkdir -p $(REFUSE)
	sed -f tests/cases/slvt_everywhere.sed $(BUILD)/finish/$(TOP).def > $(REFUSE)/slvt.def
	if scripts/cell_counts --settings flow/settings.tcl --def $(REFUSE)/slvt.def > $(REFUSE)/slvt.txt 2>&1; then \
		echo "cell_counts passed an all-SLVT layout"; exit 1; fi
	grep 'SLVT share .* is over' $(REFUSE)/slvt.txt
	cp $(BUILD)/finish/$(TOP).spef $(REFUSE)/slow_leaf.spef
	LAYOUT=$(BUILD)/finish/$(TOP) REPORT=$(REFUSE)/slow_leaf.odb \
		$(call layout,tests/cases/slow_clock_leaf.tcl,$(REFUSE)/slow_leaf_make.log)
	if (CORNER=slow MODE=func $(call check_layout,$(REFUSE)/slow_leaf,$(REFUSE)/clock_tree.rpt,scripts/clock_tree.tcl,\
		$(REFUSE)/clock_tree.log)); then echo "clock_tree passed a slowed leaf"; exit 1; fi
	grep 'clock_tree: FAIL at slow, skew' $(REFUSE)/clock_tree.log
	cp $(BUILD)/finish/$(TOP).spef $(REFUSE)/weak_buffer.spef
	LAYOUT=$(BUILD)/finish/$(TOP) REPORT=$(REFUSE)/weak_buffer.odb \
		$(call layout,tests/cases/weak_clock_buffer.tcl,$(REFUSE)/weak_buffer_make.log)
	if (CORNER=fast MODE=shift $(call check_layout,$(REFUSE)/weak_buffer,$(REFUSE)/clock_slew.rpt,scripts/clock_tree.tcl,\
		$(REFUSE)/clock_slew.log)); then echo "clock_tree passed a weak clock buffer"; exit 1; fi
	grep 'clock_tree: FAIL at fast in shift, clock slew' $(REFUSE)/clock_slew.log
	grep "^slew clk  *$$(sed -n 's/ is now .*//p' $(REFUSE)/weak_buffer_make.log)/Y .* over$$" $(REFUSE)/clock_slew.rpt
	awk -f tests/cases/scan_chain_longer.awk $(BUILD)/checks/chains.txt > $(REFUSE)/chains.txt
	if ($(call simulate,$(BUILD)/checks/scan_shift.f,scan_shift_tb,+chains=$(REFUSE)/chains.txt,\
		$(REFUSE)/scan_shift.log)); then echo "scan_shift passed a wrong chain length"; exit 1; fi
	grep 'scan_shift: FAIL' $(REFUSE)/scan_shift.log
	sed -f tests/cases/east_valid_undriven.sed $(BUILD)/finish/$(TOP).v > $(REFUSE)/undriven.v
	$(call netlist_files,$(REFUSE)/reset_state.f,$(REFUSE)/undriven.v,tb/reset_state_tb.sv)
	if ($(call simulate,$(REFUSE)/reset_state.f,reset_state_tb,,$(REFUSE)/reset_state.log)); then \
		echo "reset_state passed an undriven east_valid"; exit 1; fi
	grep 'reset_state: FAIL' $(REFUSE)/reset_state.log
	if (LAYOUT=$(BUILD)/detail_place/$(TOP) $(call layout,tests/cases/scan_chain_cut.tcl,$(REFUSE)/scan_order.log)); then \
		echo "scan_order passed a cut chain"; exit 1; fi
	grep 'scan_order: chain .* reaches 0 scan inputs' $(REFUSE)/scan_order.log
