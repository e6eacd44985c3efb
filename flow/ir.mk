IR := $(BUILD)/ir
IR_SCALE := 1.25
IR_LIMIT_PCT := 3.0
IR_SCOPE := ir_workload/bench/dut
IR_LAYOUT_TOML := signoff/$(TOP).bumps.toml
IR_LIMITS_TOML := signoff/$(TOP).limits.toml
IR_BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
	$(DESIGN_JSON))
IR_BENCH = $(filter %_pkg.sv,$(RTL_FILES)) $(IR_BENCH_FILES) scripts/ir_workload.sv

.PHONY: ir ir_refuse

# WORKLOAD ACTIVITY
$(IR)/activity.vcd: $(BUILD)/finish/$(TOP).odb $(BUILD)/checks/cells_L.v $(BUILD)/checks/cells_SL.v $(MACRO_MODELS) \
	$(IR_BENCH) flow/ir.mk
	mkdir -p $(@D)
	$(call netlist_files,$(IR)/workload.f,$(BUILD)/finish/$(TOP).v,$(IR_BENCH))
	$(call simulate,$(IR)/workload.f,ir_workload,+test=workload +vcd=$@,$(IR)/workload.log)
	grep '^WINDOW .* errors 0$$' $(IR)/workload.log

# SOURCES AND MACRO POWER
$(IR)/inputs.txt: $(IR_LAYOUT_TOML) $(IR_LIMITS_TOML) scripts/ir_sources
	mkdir -p $(@D)
	scripts/ir_sources --layout $(IR_LAYOUT_TOML) --limits $(IR_LIMITS_TOML) > $@

# POWER AND DROP
# $(1) layout stem, $(2) inputs, $(3) output folder
ir_analysis = LAYOUT=$(1) IR_INPUTS=$(2) IR_OUT=$(3) IR_VCD=$(IR)/activity.vcd IR_SIMULATION_LOG=$(IR)/workload.log \
	IR_SCOPE=$(IR_SCOPE) IR_SCALE=$(IR_SCALE) IR_LIMIT_PCT=$(IR_LIMIT_PCT) $(call layout,scripts/ir_report.tcl,$(3)/ir.log)

$(IR)/summary.txt: $(IR)/activity.vcd $(IR)/inputs.txt $(BUILD)/finish/$(TOP).odb scripts/ir_report.tcl \
	$(BACKEND_INPUTS)
	$(call ir_analysis,$(BUILD)/finish/$(TOP),$(IR)/inputs.txt,$(IR))

# MAPS AND VERDICT
# The maps and the summary go to runs/ir also when a rail is over the limit, so that the miss is recorded.
ir: $(IR)/summary.txt scripts/ir_map.py
	rm -f $(IR)/drop_*.png
	while read rail type supply title; do \
		python3 scripts/ir_map.py --voltages $(IR)/$$rail.voltage.csv --outline $(IR)/outline.txt --rail $$rail \
			--supply $$supply $$(test $$type = GROUND && echo --ground) --title "$$title" \
			--output $(IR)/drop_$$rail.png || exit 1; \
	done < $(IR)/rails.txt
	mkdir -p runs/ir
	cp $(IR)/summary.txt $(IR)/drop_*.png runs/ir/
	grep 'WARNING PSM' $(IR)/ir.log || true
	cat $(IR)/summary.txt
	grep -q '^ir: PASS' $(IR)/summary.txt

# A rail without bumps must stop the analysis.
ir_refuse: $(IR)/activity.vcd $(BUILD)/finish/$(TOP).odb scripts/ir_sources scripts/ir_report.tcl
	mkdir -p $(IR)/refuse
	sed -f tests/cases/ir_no_vss_bumps.sed $(IR_LAYOUT_TOML) > $(IR)/refuse/bumps.toml
	scripts/ir_sources --layout $(IR)/refuse/bumps.toml --limits $(IR_LIMITS_TOML) > $(IR)/refuse/inputs.txt
	if ($(call ir_analysis,$(BUILD)/finish/$(TOP),$(IR)/refuse/inputs.txt,$(IR)/refuse)); then \
		echo "ir_report passed a layout without VSS bumps"; exit 1; fi
	grep 'ir: VSS has no sources' $(IR)/refuse/ir.log

# POWER BY GROUP
# The workload's power at TT split by cell group, clock depth, unit and register clock, with each gate's enabled share.
.PHONY: power_groups power_groups_refuse
power_report = LAYOUT=$(BUILD)/finish/$(TOP) POWER_VCD=$(IR)/activity.vcd POWER_SCOPE=$(1) REPORT=$(2) \
	$(call layout,scripts/power_groups.tcl,$(3))

$(IR)/power_groups.rpt: $(IR)/activity.vcd $(BUILD)/finish/$(TOP).odb scripts/power_groups.tcl $(BACKEND_INPUTS)
	$(call power_report,$(IR_SCOPE),$@,$(IR)/power_groups.log)

power_groups: $(IR)/power_groups.rpt
	sed -n '/^By cell group/,/^By unit/p' $<

# A dump read under the wrong scope annotates no pin, which must stop the report.
power_groups_refuse: $(IR)/activity.vcd $(BUILD)/finish/$(TOP).odb scripts/power_groups.tcl
	mkdir -p $(IR)/refuse
	if ($(call power_report,ir_workload/bench,$(IR)/refuse/power_groups.rpt,$(IR)/refuse/power_groups.log)); then \
		echo "power_groups passed a dump without the design's activity"; exit 1; fi
	grep 'power_groups: the workload gives activity to' $(IR)/refuse/power_groups.log
