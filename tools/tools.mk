# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# SYNTHESIS
# $(1) output folder, $(2) file list, $(3) constraints
synthesize = THREADS=$(THREADS) TOP=$(TOP) MACROS="$(MACROS)" SYNTH_OUT=$(1) SYNTH_FILES=$(2) SYNTH_SDC="$(3)" \
	$(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }; \
	$(call refuse_lines,$(1)/synth.log,$(SYNTHESIS_FAULTS))

# A constraint line that synthesis could not run is only a warning there.
SYNTHESIS_FAULTS := \[SDC-00(2|3|6)\]

# LAYOUT
# The stages after routing call OpenROAD for their parasitics, as sign-off does.
# $(1) stage script, $(2) log
layout = BUILD=$(BUILD) THREADS=$(THREADS) SDC="$(SDC)" OPENROAD=$(OPENROAD) $(LAYPNR) -exit $(1) > $(2) 2>&1 \
	|| { grep -v '^\[INFO' $(2) | tail -20; exit 1; }; \
	$(call refuse_lines,$(2),$(LAYOUT_FAULTS))

# A constraint that matches nothing is only a warning in the timer, so the stage fails on it here.
LAYOUT_FAULTS := \[(WARNING|ERROR) STA-[0-9]+\].*(not found|does nothing|matches nothing)|\[ERROR

# PICTURES
# The heat maps are drawn only in the GUI, which runs off screen; the script ends with exit.
# $(1) script, $(2) log
picture = BUILD=$(BUILD) THREADS=$(THREADS) SDC="$(SDC)" QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }

# EQUIVALENCE
# The checker refuses inputs in its working folder and paths through links, so it runs in the real folder with the
# reference, the netlist and the synthesis stages one level below. An x of the reference is taken strictly: the netlist
# must agree whatever value it holds (golden_x: free).
# $(1) real work folder, $(2) netlist without scan outputs, $(3) file list, $(4) synthesis stages
prove_equal = rm -rf $(1)/in && mkdir -p $(1)/in && cp $(2) $(1)/in/net.v && cp -r $(4) $(1)/in/stages && \
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(LIBERTY)) \
		--remove-port scan_out --threads $(THREADS) -o $(1)/in/ref.v -f $(3) > $(1)/ref.log 2>&1 \
		|| { tail -20 $(1)/ref.log; exit 1; }; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIBERTY),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'jtag_tck']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; } > $(1)/job.yaml && \
	cd $(1) && $(EQCHECK) --config job.yaml > check.log 2>&1; status=$$?; \
	tail -3 $(1)/check.log; exit $$status

space := $(subst ,, )
comma := ,

# LIBRARIES
# Slow corner views, read by the equivalence check alike for every Vt.
LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY := $(foreach vt,LVT SLVT,$(addprefix $(LIBERTY_DIR)/asap7sc7p5t_,\
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
	$(foreach macro,$(MACROS),$(LIBERTY_DIR)/$(macro).lib)

# LOG CHECKS
refuse_lines = if grep -E '$(2)' $(1); then echo "$(1): the lines above stop the flow"; exit 1; fi

# SIMULATION
POPPY ?= poppy

# Without a thread count the simulator takes every core of the machine.
# $(1) file list, $(2) testbench top, $(3) plusargs, $(4) log
simulate = $(POPPY) sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads $(THREADS) --build-threads $(THREADS) \
	$(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }; tail -2 $(4)

# A failed assertion, $error or $fatal, and a source the simulator could not read.
SIMULATION_FAULTS := ^(ERROR|FATAL): |: error:
